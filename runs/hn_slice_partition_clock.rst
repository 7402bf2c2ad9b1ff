Partition clock delay at the top
================================

The top's tree treats each partition's clock pin as a sink and balances it
against the longest clock path of the partition's timing view. A partition's
registers sit near the middle of its shortest and longest paths, so the tree
clocked the partitions 20 to 69 ps ahead of the top's own registers at the
slow corner, and the paths that cross a partition boundary carried that
difference as skew.

Top to GDS on the partitions of fbc4275
---------------------------------------

The top went to GDS on the routed views of the bank and the filter of
fbc4275, on a die of 811.57 x 160.38 um. The global route after the tree left
233 tracks of overflow, detailed routing no violation, and the flow read
+36.4 ps of setup and +6.7 ps of hold after its repair. The own checks on
that layout passed flat timing, channels, SLVT share and spare cells, and
failed the clock levels::

  flat_timing pass: setup +5.5 ps at SS (u_filter/lookup_index_q[114]$_DFF_P_/QN -> u_filter/u_group2_word3.u_macro/addr_in[7]), hold +6.7 ps at FF (...)
  clock_levels fail: 1272 crossing paths with skew over the bound at SS, the worst -68.6 ps; SS: top 840.4 ps, u_bank0 -30.7 ps from it, crossing skew -68.6 ps over 13392 paths (gen_filter_lanes[0].u_wake_stage.gen_pipe.gen_stage[0].data_q[8]$_DFF_P_/QN -> u_bank0/wake_set_q[8]$_DFF_P_/D); FF: top 459.7 ps, u_bank3 -24.7 ps from it, crossing skew +42.2 ps over 13392 paths (...); bound 55.6 ps

The worst crossings run from the top's lane stages into the column-0 banks,
whose registers were clocked at 810 ps on average against 846 ps for the
lane stages.

The step
--------

From 2ac360c a step after the top's tree, ahead of its repair, puts delay
buffers on each partition's clock pin. At both corners it takes the mean
clock arrival at the top's own registers, and for each partition pin its
arrival plus the middle of its view's paths, and it adds up to a few buffers
beside the pin, each of the cell that brings the worse corner nearest. It
aims 10 ps early at SS and 3 ps at FF, which is how much later the routed top
put the partitions than the placed estimates did. The buffers are kept from
later repairs.

The step was judged by flat timing of copies of the top, before and after
it. The means are those of the crossing paths into the partitions and out of
them.

=============================  ======  ==========================  ==========================
Layout                         Corner  before                      after
=============================  ======  ==========================  ==========================
placed top of fbc4275, bank    SS      776 over, worst -65.4,      26 over, worst -73.8,
of its sign-off run                    means -27.1/+37.8           means -2.8/+12.5
\                              FF      worst +39.9,                worst -27.1,
                                       means -18.5/+22.6           means -6.6/+10.0
same placement, views of the   SS      none over, worst +54.9,     none over, worst +49.8,
resized bank                           means -3.3/+23.3            means +6.7/+14.4
\                              FF      worst -39.9,                worst +32.2,
                                       means -14.6/+16.5           means -6.3/+9.7
top placed on the resized      SS      3,657 over, worst +87.6,    199 over, worst -62.8,
bank and filter                        means -39.0/+49.4,          means -5.9/+17.0,
                                       filter -69.2 from the top   filter -24.4
\                              FF      758 over, worst -61.8,      none over, worst -47.4,
                                       means -33.1/+29.8           means -13.4/+10.5
=============================  ======  ==========================  ==========================

All figures are in ps. The flat setup and hold stayed at +5.5 ps and +6.6 ps
on the first layout. On the second, setup stayed at +5.5 ps and hold went
from +8.1 to +9.1 ps. On the third, flat setup fell from +10.9 to -43.1 ps
and hold from -6.2 to -27.0 ps.

That last result is the cost of the step. The flat run counts the port
budgets from the mean arrival at all registers, which lay 31 ps before the
top's own while the partitions were early, and the port paths had used that
margin. Timed against the top's registers alone at SS, the worst input path
(``chi_rsp_out_lcrdv`` into ``u_egress.u_cmp.link_credit_q``, mostly hold
buffers) was already at -20.4 ps before the step and is at -43.1 ps after
it. The remaining crossing misses run from the banks' status outputs into the
top's status-lane stages, which the tree clocks 50 to 90 ps ahead of the
top's mean. The filter keeps 24 ps at SS, because its view puts the middle of
its paths 17 ps above its registers' mean.

The top with the step
---------------------

The top went to GDS on the partitions of 7ad44f6 with the step, on a die of
825.93 x 166.32 um, first with the script as it stood before 2ac360c and then
at 2ac360c. Both runs gave the same figures to the last digit. The step put
two buffers on each partition's clock pin::

  partition clock: top registers at +901.0/+517.3 ps (slow/fast), partitions aimed 10/3 ps earlier
  partition clock: u_bank0/clk behind 2 delay buffers, -1.2/-1.8 ps early of the aim
  partition clock: u_bank1/clk behind 2 delay buffers, -1.4/-1.9 ps early of the aim
  partition clock: u_bank2/clk behind 2 delay buffers, -10.6/+10.1 ps early of the aim
  partition clock: u_bank3/clk behind 2 delay buffers, -10.8/+10.0 ps early of the aim
  partition clock: u_filter/clk behind 2 delay buffers, -0.9/+10.3 ps early of the aim

Every pin lands within 11 ps of its aim at both corners. The global route
after the tree left 221 tracks of overflow, one on each of 221 gcell edges,
and detailed routing no violation. On extracted wires the router read
+11.9 ps of setup and -37.2 ps of hold before its repair, which added 2,356
hold buffers. Its first round kept +2.7 ps of setup and +5.8 ps of hold, and
the three rounds after it were undone. The final report reads +1.9 ps and
+5.8 ps, with no total negative slack and 102,291 um2 of design area (76%).

=================================  ======================  ======================
Figure                             fbc4275, no step        2ac360c, with the step
=================================  ======================  ======================
die (um)                           811.57 x 160.38         825.93 x 166.32
global route overflow (tracks)     233                     221
detailed route violations          0                       0
setup, slow (ps)                   +36.4                   +1.9
hold, fast (ps)                    +6.7                    +5.8
design area (um2), utilization     97,403, 76%             102,291, 76%
=================================  ======================  ======================

Setup and hold are the flow's own figures on the top with the partitions'
timing views, not sign-off's and not flat. The drop from +36.4 to +1.9 ps
comes with the resized partitions and the step together, and these runs do
not part the two.

Checks on the top with the step
-------------------------------

The own checks on the routed top of 2ac360c, as they stand at 26d6b62, judge
crossing skew once for each pair of registers and time the flat slice
against the port reference of the top's own sign-off, so their counts are
not those of the check on the top of fbc4275. Channels, SLVT share (2.5%) and
spare cells (4.65%, the farthest cell 15.1 um from a spare flip-flop) pass::

  flat_timing fail: setup -43.1 ps at SS (chi_rsp_out_lcrdv -> u_egress.u_cmp.link_credit_q$_SDFF_PP0_/D, 47 endpoints miss), hold -30.8 ps at FF (spare_5_1_2_sdfh_0/QN -> scan_out[27], 5 endpoints miss)
  clock_levels fail: 47 crossing register pairs with skew over the bound at SS, the worst -62.8 ps; SS: top 888.9 ps, u_filter -24.4 ps from it, crossing skew -62.8 ps over 9412 register pairs (u_bank2/stat_entries[2]$_SDFFE_PP0P_/QN -> gen_status_lanes[2].u_status_stage.gen_pipe.gen_stage[0].data_q[2]$_DFF_P_/D); FF: top 508.8 ps, u_filter -18.1 ps from it, crossing skew -47.4 ps over 9412 register pairs (...); bound 55.6 ps

Each partition's mean insertion now lies within 24.4 ps of the top's at SS,
where the banks of column 0 stood 30.7 ps early on the top of fbc4275. Of the
47 register pairs over the bound, 38 run from the column-0 banks' snoop
outputs into the top's snoop merge of column 0 and 9 from the banks' status
outputs into the top's status lanes. Every failing flat path starts or ends
at a port of the top.

Sign-off's slack and clocks checks alone, run on the same layout, fail on the
same input path and on 11 port registers, the worst of them in the register
crossing::

  FAIL  slack        41 of 42 items passed, 326 s
          fail setup/func/SS: -0.040687 ns (at least 0), chi_rsp_out_lcrdv to u_egress.u_cmp.link_credit_q$_SDFF_PP0_/D; 46 of 15162 endpoints miss, by 0.535 ns in all
  FAIL  clocks       14 of 16 items passed, 710 s
          fail port_skew/func/SS/clk: 0.080896 ns (at most 0.05555), u_reg_crossing.u_request_sync.q$_DFF_P_/CLK at 0.8438, mean 0.9247; 11 of 340 port registers over
          fail port_skew/func/TT/clk: 0.062585 ns (at most 0.05555), u_reg_crossing.u_request_sync.q$_DFF_P_/CLK at 0.6159, mean 0.6785; 11 of 340 port registers over

Sign-off read -40.7 ps where the flow's final report read +1.9 ps. The flow
had chosen the register that sets the port budgets on placed wires, and on
routed wires that register ended 50 to 90 ps early of the mean, so its last
repair timed the CHI inputs about 40 ps better than sign-off does. From
ce82b4d the flow reads the top's constraints again on the extracted routed
wires before that repair. The hold at FF passes in sign-off at +3.8 ps.

Port budgets on routed wires
----------------------------

The top of 2ac360c was routed again from its global route with the flow of
ce82b4d. Detailed routing left no violation. After reading the constraints
again on extracted wires the router read +75.0 ps of setup and -46.6 ps of
hold, and its repair kept +59.8 ps and +5.8 ps after its first round, with
the three rounds after it undone. Sign-off's slack check now passes, and its
clocks check still fails on 11 port registers::

  PASS  slack        42 of 42 items passed, 274 s
  FAIL  clocks       14 of 16 items passed, 602 s
          fail port_skew/func/SS/clk: 0.080514 ns (at most 0.05555), u_reg_crossing.u_request_sync.q$_DFF_P_/CLK at 0.8437, mean 0.9242; 11 of 340 port registers over
          fail port_skew/func/TT/clk: 0.062298 ns (at most 0.05555), u_reg_crossing.u_request_sync.q$_DFF_P_/CLK at 0.6158, mean 0.6781; 11 of 340 port registers over
  figures: period_ns=1.111 setup_slack_ns=0.072193 hold_slack_ns=0.004943

==============================  ========================  ========================
Figure                          2ac360c                   ce82b4d
==============================  ========================  ========================
setup, slow, sign-off (ps)      -40.7 (46 endpoints)      +72.2
hold, fast, sign-off (ps)       +3.8                      +4.9
port skew, slow (ps)            80.9 (11 registers)       80.5 (11 registers)
setup, flow's final report      +1.9                      -7.8
hold, flow's final report       +5.8                      -17.1
design area (um2)               102,291                   102,276
==============================  ========================  ========================

The flow's final report of ce82b4d disagrees with sign-off. Its worst setup
path runs from ``reg_addr[4]`` on ``mgmt_clk`` and its worst hold path from
``chi_req_out_lcrdv`` into ``u_egress.u_mrd.link_credit_q``, both from ports,
while sign-off times every port path within its budget. The cause is not
settled. The worst of the 11 port registers over the skew bound is the
register crossing's request synchronizer, which the tree clocks 80.5 ps ahead
of the top's mean at the slow corner.

The own checks on this layout, at e223431, find the flat slice met and the
same crossings over the skew bound::

  flat_timing pass: setup +20.0 ps at SS (u_filter/lookup_index_q[47]$_DFF_P_/QN -> u_filter/u_group1_word2.u_macro/addr_in[4]), hold +5.8 ps at FF (...)
  clock_levels fail: 47 crossing register pairs with skew over the bound at SS, the worst -62.0 ps; SS: top 888.6 ps, u_filter -24.7 ps from it, crossing skew -62.0 ps over 9412 register pairs (u_bank2/stat_entries[2]$_SDFFE_PP0P_/QN -> gen_status_lanes[2].u_status_stage.gen_pipe.gen_stage[0].data_q[2]$_DFF_P_/D); FF: (...) crossing skew -47.4 ps; bound 55.6 ps

Not settled: the port skew of the 11 port registers, the
disagreement of the flow's final report with sign-off, the 47 snoop and
status crossings over the skew bound, and the top's whole sign-off.
