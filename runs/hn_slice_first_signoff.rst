Top's first whole sign-off
==========================

The top of ce82b4d, routed with its partitions' clock pins delayed and its
port budgets read on routed wires (*Partition clock delay at the top*), on
the bank and the filter of 7ad44f6, went through its first whole sign-off.
It started before the top's ignored and constant flit fields and its
clock-domain crossings were listed in its configuration at a45b8d9.

Five checks failed: structure, electrical, crossings, clocks and ir, which
are shown below, so the run cannot end in ``SIGNOFF PASS``. Its drc check
was still running on the die's windows when this record was written, and
its verdict line is not given here.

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
  0.255% and 0.459%, the split of 3% per rail is exceeded as well.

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
drc                                    not finished
=====================================  =================================

The surviving mutants hold a bank entry's park term at 1 in its replay
logic and invert one bit of the error clear in ``hn_regs``. The control
set's two survivors lie in a bank entry's phase compare and in bit 5 of the
grant margin less two, which *Verification plan* shows is always zero.

Not checked here: LVS traced the GDS to the cells' pins and the partitions
only to their pins, the partitions' power is what their Liberty and the
specification give, and the timing of the partitions is that of their
views, not flat.
