Closure of the top
==================

The top's first whole sign-off, on the layout of ce82b4d, failed six checks
(*Top's first whole sign-off*). Two of them, structure and crossings, failed
on lists that its configuration lacked, and pass since a45b8d9. This record
follows the other four classes to their causes, the fixes that went into the
flow, and the runs that showed them.

Power
-----

The static drop of 3.69% on VDD and 3.30% on VSS lay in the first 30 um of
the west edge, on the path below M6: the M1 rails, 0.09 um M3 straps that ran
up to 12.9 um to M6 straps 25.7 um apart, and the via stacks from M3 to M6.
The VDD rails also ran 6.75 um past their last strap to the edge. The M3
straps now stand every 5.4 um for each net, and a second M6 pair lies between
the channel heights in the west region (*Top grid at the west edge*).

Physical
--------

All 694 markers of M4.W.3 were vias of the bank's macro grid, whose M4
patches stand alone in the top's GDS because the fake macro's cell is empty.
No wire of the top was among them. The macro grid now draws two cuts of
VIA45 (*Macro grid vias and M4.W.3 at the top*).

Clock
-----

The routed tree clocked the east region (register block, register crossing,
status lanes) 65 ps before the top registers' mean, and the port register
skew read 80.5 ps at SS. The placed estimate after the tree put the same
registers within 5 ps of the mean::

  top of ce82b4d, arrival at SS, ps from the top registers' mean
                         placed estimate   global routes   extracted
  u_reg_crossing         +2.4              -82.7           -64.7
  u_regs                 -1.0              -84.4           -66.3
  u_filter_status_stage  -1.8              -84.7           -67.3
  u_ingress              0.0               -7.4            +6.5

The placed estimate gives every clock wire one delay per length. The router
lays the long branches of the top's tree on M6 and M7, where the extracted
wires carry 0.13 to 0.17 fF and about 15 ohm per um, while the estimate stays
where it was whatever clock wire values are set: the layer of M5, those of M6
and M7, and 0.1 kohm and 0.5 fF per um gave the same arrivals to the tenth of
a picosecond. The branch to the east region is the longest and the most wire
bound, so it comes out early once routed. The estimate on the global routes
knows each wire's layer and shows the gap.

After global routing, ``flow/hn_slice/clock_balance.tcl`` therefore reads
each register's arrival on the global routes and gives each subtree of the
top's tree whose registers are all early by more than 12 ps, at both corners,
delay buffers at its root, then routes the changed nets again. Its final form
(*Clock levels across the partition boundaries*) placed 36 buffers, one of
them in front of the filter's clock pin.

Electrical
----------

The 53 scan enable pins at 0.44 ns sat behind an HB1xp67 delay cell that
setup repair had put into the scan_en distribution as a rebuffer. Delay cells
are now left to hold repair alone, and ``flow/scan_enable_tree.tcl`` lays the
whole scan_en tree after global placement: leaves over 20 um tiles, branches
over 40 um columns and a trunk of one repeater a column. A first version left
the nets above the leaves to the repair, which at the top sees no slew on
them, since ``scan_en`` is held at 0 in the functional constraints: sign-off
read 26 leaf inputs at 0.57 ns. Left free instead, the tree was timed in one
clock cycle across the die and missed by 74 ps in the flow. The trunk laid by
the script passed.

Timing in the flow
------------------

The flow's final report now reads its port budgets from the routed tree, as
sign-off does (*Timing correlation of the routed top*).

Figures
-------

The middle column is sign-off's ir, clocks, electrical and slack checks alone
on the top of c3cf848's flow with the partitions of that run. The last is the
top's whole sign-off in ``make signoff`` at ef7a7af, on the partitions whose
own whole sign-offs passed at 764d208 (lock does not apply in a clone, which
holds no copy of the lock to compare)::

  SIGNOFF PASS hn_slice-a0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 4729 s
  drop/VDD 1.0456 % (at most 2.5), 6.59 mV at clkbuf_leaf_3_clk (68.526, 79.11)
  drop/VSS 1.7849 % (at most 2.5), 11.2 mV at clkbuf_leaf_29_clk (361.638, 58.86)
  port_skew/func/SS/clk 0.022689 ns (at most 0.05555); 0 of 340 port registers over
  SIGNOFF PASS hn_bank-a0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hn_filter-a0: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  own checks: 12 passed, 0 failed, 0 listed misses
  own sims: 6 passed, 0 failed, 0 listed misses

====================================  ================  ================  ================
Figure                                first sign-off    checks alone      final
====================================  ================  ================  ================
layout                                ce82b4d           c3cf848           ef7a7af
drop, VDD                             3.69%             1.07%             1.05%
drop, VSS                             3.30%             1.29%             1.78%
M4.W.3 markers                        694               not run           0 judged
port register skew at SS              80.5 ps           44.1 ps           22.7 ps
scan enable slew, worst               0.44 ns (53)      passes            passes
setup at SS                           +72.2 ps          +29.5 ps          +54.3 ps
hold at FF                            +4.9 ps           +6.2 ps           +7.7 ps
====================================  ================  ================  ================

Clock levels
------------

The own check of register pairs across a partition boundary failed before
the balance (47 pairs over 55.6 ps, worst 62.0 ps) and worse after its first
form (272 pairs, worst -80.4 ps at SS), which aimed every subtree at the top
registers' mean, read the global routes on the platform's wire values and
missed the registers whose names hold escaped brackets. Its final form reads
the extraction rules, aims each register that faces a partition at that
partition's mean, and delays the filter's clock pin as well; the check
passes with no pair over the bound (*Clock levels across the partition
boundaries*).

Not checked here
----------------

Sign-off's drc check ran its deck on the 283 windows of the die's 1,411
that it draws, and does not judge 165,489 markers of 17 rules that stock
blocks break too. Its levels check does not apply, because the partitions
stand at the top as views with their netlists, so the slice is timed across
the partitions by the own flat check alone (setup +23.5 ps at SS, hold
+4.9 ps at FF). The global route of the final top counts 1,459 over the
router's adjusted capacity (221 at ce82b4d), most of it from the denser M3
and M6 straps, and detailed routing ends with no violation.
