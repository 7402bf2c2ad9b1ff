Clock levels across the partition boundaries
============================================

The own check of register pairs that cross a partition boundary failed on
the top of 764d208 at both corners, and worse than before the balance on the
global routes was added::

  clock_levels fail: 272 crossing register pairs with skew over the bound at SS, the worst -80.4 ps, 75 crossing register pairs with skew over the bound at FF, the worst +58.7 ps; SS: top 820.9 ps, u_filter -26.7 ps from it, crossing skew -80.4 ps over 9414 register pairs (gen_filter_lanes[1].u_update_stage.gen_pipe.gen_stage[0].data_q[28]$_DFF_P_/QN -> u_filter/update_line_q[46]$_DFF_P_/D); FF: (...) crossing skew +58.7 ps (u_bank3/snp_valid$_SDFF_PP0_/QN -> u_egress.u_snp.gen_column[1].u_merge.in_credit[0]$_DFF_P_/D); bound 55.6 ps

Cause
-----

Of the 272 pairs at SS, 269 run between the filter lanes of column 1 and
the filter or ``u_bank1``. Those lane stages were clocked 34 to 46 ps late
of the top registers' mean on extracted wires, while the filter stood 26.7 ps
and ``u_bank1`` 16.7 ps early of it. Two faults of the balance put them
there.

The balance walks the tree in the database, where a name such as
``gen_filter_lanes\[1\].u_update_stage...`` keeps the escapes of its
brackets, and looks the registers up by the timer's names, which have none.
Every register below such a name was left out of its subtree: the subtree
at ``clkbuf_4_1_0_clk`` counted 125 registers (register block, register
crossing, filter status stage) of the 617 register clock pins that it feeds.
The two delay buffers put ahead of it for the east region also delayed the
column-1 lane stages, the status lanes and the configuration stage, by some
40 ps against the top registers' mean at SS.

The estimate on the global routes takes the platform's wire values, which
put the trunk of the tree about 100 ps late at SS against the extracted
wires. A partition's registers, whose paths inside the partition come from
its timing view, then looked 29 ps earlier against the top's registers than
extraction shows, and the offsets of the top's own register groups from
their mean were off by up to 32 ps. Once the extraction rules are read
before the estimate, the partitions' means land within 3 ps of the flat run.
Most of the top's register groups land within 9 ps, but the column-1 lane
stages behind the two buffers still came out 21 ps later on extracted
wires::

  top of 764d208, SS, ps       extracted   global routes,   global routes,
                                            wire values      extraction rules
  clkbuf_3_0_0_clk/Y            299.0       406.7            308.0
  u_filter from the top mean    -26.7       -65.1            -25.5
  u_bank0 from the top mean     -16.6       -45.6            -17.8
  lane 1 update stage           +43.2       +12.1            +22.3

Fix
---

``flow/hn_slice/clock_balance.tcl`` now:

* reads the extraction rules (``RCX_RULES``) before it estimates the
  parasitics of the global routes, so that the estimate foretells the
  extraction;
* maps the database's names to the timer's when it gathers a subtree's
  registers;
* puts delay buffers in front of a partition's clock pin while the
  partition's mean (the pin's arrival plus the middle of its view's clock
  tree paths at the pin's slew) is early of the top registers' mean;
* aims every top register that launches into a partition or captures from
  one (found with ``get_fanin -startpoints_only`` from the partitions'
  inputs and ``get_fanout -endpoints_only`` from their outputs) at the mean
  of the partitions that it faces, and every other at the top registers'
  mean;
* gives a subtree delay only while the least early kind of its registers is
  early of its own aim by more than 12 ps at one corner and late by no more
  than 6 ps at the other, and looks for roots again on the new arrivals, up
  to three rounds;
* builds each chain of the cell that brings the worse corner nearest its
  aim, while that does better than the chain without it by more than 1 ps
  and leaves neither corner late by more than 12 ps.

The long branches stand earlier at SS than at FF, so a chain often ends
with SS a few picoseconds early and FF a few late. On this layout the
balance placed 36 buffers: one in front of ``u_filter/clk``, 35 in subtrees,
most of them at leaves and clock gates of the register block, the status
lanes and the filter lanes. The bank pins stayed as the tree had left them,
since each is early at one corner only (+8.9/+0.2 ps and +1.2/+9.5 ps).

Figures
-------

The top was rebuilt from its tree with the partitions and views of the
build it came from; only the global route and the stages after it ran
again. The middle column is an earlier form of the same change, whose
chains stopped once the less early corner came within 6 ps of its aim: it
placed 13 buffers and left the east region 22 ps early at SS.

=====================================  ================  ================  ================
Figure                                 764d208           13 buffers        36 buffers
=====================================  ================  ================  ================
crossing pairs over 55.6 ps, SS        272 of 9,414      0                 0
worst crossing skew, SS (ps)           -80.4             -48.8             +43.7
crossing pairs over 55.6 ps, FF        75                0                 0
worst crossing skew, FF (ps)           +58.7             -37.0             -38.1
partitions from the top's mean, SS     -12.3 to -26.7    -2.8 to -18.0     -4.4 to -9.8
top registers, spread at SS (ps)       785.3 to 867.4    761.1 to 846.4    791.4 to 849.6
flat setup, SS (ps)                    +13.8             +21.5             +23.5
flat hold, FF (ps)                     +3.9              +3.6              +4.9
router's repair, setup / hold (ps)     +22.3 / +4.6      +21.2 / +4.3      +33.9 / +8.8
detailed route violations              0                 0                 0
design area (um2)                      102,158           102,111           102,071
port skew, sign-off, SS/TT/FF (ps)     44.1/34.3/27.6    37.7/22.4/20.8    22.7/20.1/18.7
setup, sign-off, SS (ps)               +29.5             +44.1             +54.3
hold, sign-off, FF (ps)                +6.2              +2.7              +7.7
=====================================  ================  ================  ================

The sign-off figures in the first column are those of its slack and clocks
checks alone on the top of c3cf848, which carried the balance of 5eb95bd;
the layout of 764d208 had no such run. The other two columns are sign-off's
slack and clocks checks alone on the rebuilt tops; both pass::

  PASS  slack        42 of 42 items passed, 377 s
  PASS  clocks       16 of 16 items passed, 743 s
          port_skew/func/SS/clk: 0.022689 ns (at most 0.05555), u_egress.snp_word[51]$_DFF_P_/CLK at 0.8756, mean 0.8529; 0 of 340 port registers over
  figures: period_ns=1.111 setup_slack_ns=0.054329 hold_slack_ns=0.007664

The own checks on the rebuilt top::

  flat_timing pass: setup +23.5 ps at SS (u_bank3/g_group[2].g_entry[21].u_entry.group[0]$_DFF_P_/QN -> u_bank3/u_issue_arbiter.above[28]$_SDFFE_PP0P_/D), hold +4.9 ps at FF (...)
  clock_levels pass: SS: top 819.2 ps, u_filter -9.8 ps from it, crossing skew +43.7 ps over 9414 register pairs (u_bank1/mrd_line[29]$_DFF_P_/QN -> u_egress.u_mrd.gen_column[0].u_merge.gen_input[1].u_buffer.gen_entry[3].word[59]$_DFF_P_/D); FF: top 460.5 ps, u_bank3 -12.8 ps from it, crossing skew -38.1 ps over 9414 register pairs (...); bound 55.6 ps

Not checked
-----------

The whole sign-off of the rebuilt top was not run, nor the other own
checks (channels, SLVT share, spare cells). On the rebuilt top the estimate
on the global routes stands within 9.4 ps of extraction for 95% of the top's
registers at SS (16.1 ps at most), and the column-1 lane stages still come
out 13 ps later on extracted wires, where the margin of the crossing check
is 12 ps. A bank clock pin early at one corner only is left as it is.
