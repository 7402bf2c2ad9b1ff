Top's first whole sign-off
==========================

The top of ce82b4d, routed with its partitions' clock pins delayed and its
port budgets read on routed wires (*Partition clock delay at the top*), on
the bank and the filter of 7ad44f6, went through its first whole sign-off.
It started before the top's ignored and constant flit fields and its
clock-domain crossings were listed in its configuration at a45b8d9.

The run ended after 81 minutes, most of them in drc on 283 of the die's
1,411 windows::

  SIGNOFF FAIL hn_slice-a0 (not signed off): 22 passed; failed: structure, crossings, ir, drc, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack, corners, routing, LVS, equivalence, the RTL check, the bench, the
gate-level runs, coverage and the mutants pass. Setup is met by 72.2 ps at
the slow corner and hold by 4.9 ps at the fast corner, on the partitions'
timing views as given. The failures fall in four groups::

  FAIL  structure    4 of 6 items passed, 68 s
          fail constant_output: 60 constant outputs not listed under [[allow]] what = "constant_output": chi_req_out_flit[104], chi_req_out_flit[105], chi_req_out_flit[106], chi_req_out_flit[107], chi_req_out_flit[108] and 55 more
          fail unread_input: 88 unread inputs not listed under [[allow]] what = "unread_input": chi_req_in_flit[108], chi_req_in_flit[109], chi_req_in_flit[10], chi_req_in_flit[110], chi_req_in_flit[111] and 83 more
  FAIL  electrical   11 of 13 items passed, 202 s
          fail slew/func/SS: 53 pins over; worst u_egress.u_cmp.gen_column[1].u_merge.out_data[26]$_DFF_P_/SE 0.4398 ns (at most 0.32), load_slew26157/A 0.4398 ns (at most 0.32)
  FAIL  crossings    1 of 2 items passed, 208 s
          fail unlisted/func: 253 crossings with no [[crossing]] entry: mgmt_rst_n (asynchronous) to u_mgmt_reset.rst_sync_n (mgmt_clk), rst_n (asynchronous) to u_crossing_mgmt_reset.rst_sync_n (mgmt_clk), ...
  FAIL  clocks       14 of 16 items passed, 649 s
          fail port_skew/func/SS/clk: 0.080514 ns (at most 0.05555), u_reg_crossing.u_request_sync.q$_DFF_P_/CLK at 0.8437, mean 0.9242; 11 of 340 port registers over
  FAIL  ir           0 of 2 items passed, 905 s
          fail drop/VDD: 3.6881 % (at most 2.5), 23.2 mV at input79 (1.323, 69.93)
          fail drop/VSS: 3.2978 % (at most 2.5), 20.8 mV at clkbuf_leaf_23_clk (8.1, 64.26)
  FAIL  drc          3 of 4 items passed, 4829 s
          fail rule/M4.W.3: 694 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (179.32, 76.02) in hn_slice, (179.54, 76.02) in hn_slice, (179.61, 75.25) in hn_slice and 691 more; stock blocks have none

* Structure and crossings fail on lists that the configuration of this run
  lacked. The ignored and constant flit fields and the reset, synchronizer
  and qualified crossings between ``clk`` and ``mgmt_clk`` are listed, with
  their reasons, from a45b8d9.
* Electrical fails on 53 pins at the slow corner, the worst the scan enable
  of the completion merge of column 1 at 0.44 ns against 0.32 ns, in both
  modes.
* Clocks fail on 11 port registers more than 5% of the period from the
  mean, the worst the register crossing's request synchronizer, 80.5 ps
  early at the slow corner and 62.3 ps at the typical one.
* The static drop is 3.69% on VDD and 3.30% on VSS against the top's 2.5%.
  Both worst points lie in the west region, at an input buffer and a clock
  buffer within 9 um of the west edge. With the partitions'
  0.255% and 0.459%, the split of 3% per rail is exceeded as well. Per
  10 um of x, the worst VDD drop is 23.2, 18.4 and 14.9 mV over the first
  30 um and at most 8.9 mV (1.4%) elsewhere, so the west region, whose CHI
  registers switch at the sustained rate, draws more than its M3 straps
  (0.09 um every 10.8 um) and the M6 straps at the channels' heights carry.
* The drc check fails on one rule that stock blocks do not break: 694
  vertical M4 wires of twice the minimum width, starting at x = 179.3 um in
  the spine between the bank columns. Their cause is not yet found.

=====================================  =================================
Figure                                 top of ce82b4d
=====================================  =================================
die (um)                               825.93 x 166.32
setup, slow (ps)                       +72.2
hold, fast (ps)                        +4.9
port skew, slow (ps)                   80.5 (11 of 340 registers over)
drop, VDD and VSS                      3.69%, 3.30%
slew, slow                             53 pins over 0.32 ns
mutants, survivors                     pass, 2 of the whole set
drc                                    694 markers of M4.W.3
=====================================  =================================

The surviving mutants hold a bank entry's park term at 1 in its replay
logic and invert one bit of the error clear in ``hn_regs``. The control
set's two survivors lie in a bank entry's phase compare and in bit 5 of the
grant margin less two, which *Verification plan* shows is always zero.

Trials after the run
--------------------

A copy of the top with four more pairs of 0.234 um M3 straps over the west
region and a slew margin of 20% in placement's repair was checked by
sign-off's power, ir, electrical, slack and clocks alone. Neither change did
what it was for, so neither was kept:

=====================  ===================  ===================
Figure                 top of ce82b4d       trial
=====================  ===================  ===================
drop, VDD and VSS      3.69%, 3.30%         3.79%, 2.52%
slew, slow             53 pins, 0.440 ns    45 pins, 0.430 ns
setup and hold (ps)    +72.2, +4.9          +44.1, +4.0
port skew              fails, 80.5 ps       passes
=====================  ===================  ===================

The slew in both layouts comes from a weak delay cell (HB1xp67) that the
repair placed as a rebuffer in the scan enable tree, driving 10 to 15 scan
enable pins over up to 43 um. The port skew passed in the trial only because
its placement gave another tree, so it is not counted as a fix.

Not checked here: LVS traced the GDS to the cells' pins and the partitions
only to their pins, the partitions' power is what their Liberty and the
specification give, and the timing of the partitions is that of their
views, not flat.
