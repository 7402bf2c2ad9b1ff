Macro grid vias and M4.W.3 at the top
=====================================

The drc check of the top's first whole sign-off failed on one rule::

  fail rule/M4.W.3: 694 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (179.32, 76.02) in hn_slice, (179.54, 76.02) in hn_slice, (179.61, 75.25) in hn_slice and 691 more; stock blocks have none

None of these markers lies on a wire of the top. Every one is a vertical
edge of an M4 rectangle of 0.216 x 0.096 um inside a bank, over its payload
macro ``u_payload.u_macro`` (``fakeregfile_64x64``, at x = 174.8 to 183.2 um
in the west column and 346.7 to 355.1 um in the east one). The rectangles are
the bottom metal of ``via4_5_216_96_2_1_250_58``, which the bank's macro grid
drops wherever one of its own M5 stripes (0.216 um wide every 1.08 um, from
fbc4275) crosses one of the macro's M4 supply stripes, 96 nm tall. The power
grid fills the whole crossing with the via's metal. In silicon that rectangle
lies within the macro's stripe. In the GDS the macro's cell is empty, since
the flow lets the fake macros go without one, so the rectangle stands alone
and its vertical width is four times the 24 nm minimum.

The bank has 296 of these vias (144 on VDD, 152 on VSS), so the top has
1,184. A check of this rule alone on the signed-off top GDS finds 2,368
edges, two for each via, and nothing else. The 694 markers lie in the seven
windows over the macros of ``u_bank1``, ``u_bank2`` and ``u_bank3``, and all
of them fall on such vias:

==============  ====  ====
Partition       VDD   VSS
==============  ====  ====
``u_bank1``     144   144
``u_bank2``     24    44
``u_bank3``     182   156
==============  ====  ====

No checked window covered the macro of ``u_bank0``. The bank's own sign-off
passed with the same vias because it reads the macro as its LEF pins, under
which each rectangle merges into a stripe 8.17 um long. The filter has none
of these vias. Its macros are crossed only by the core's 0.12 um straps,
through ``VIA45_1_2_58_58``, whose M4 is 24 nm tall.

Fix
---

The macro grid's M4 to M5 connection in ``flow/pdn.tcl`` is limited to the
technology via ``VIA45`` in at most two columns
(``-fixed_vias VIA45 -max_columns 2``). Each crossing then gets
``VIA45_1_2_58_58``, the via that the core grid already uses 6,826 times in
the bank, with M4 of 0.104 x 0.024 um. Other ways were tried on the bank's
floorplan and rejected, because each left the crossing filled at 96 nm:
one row of the wide cut (``-max_rows 1``), the wide rule left out, and
``VIA45`` in three columns. ``-min_width_layers M4`` changed nothing.

The bank, the filter and the top were run again from synthesis with the fix,
at 349f1d3. The bank's DEF differs from the signed-off one only in those 296
vias and the definition of the wide via. The filter's DEF is unchanged, and
every input of the top's sign-off is the same file as in its first run
(equal SHA-256), the top's DEF, netlist and the partitions' views among
them, except the top's GDS, which differs only through the bank's.

=================================================  =====================  =====================
Figure                                             signed off             with the fix
=================================================  =====================  =====================
bank, vias with M4 of 0.216 x 0.096 um             296                    0
bank, ``VIA45_1_2_58_58`` on VDD and VSS           6,826                  7,122
M4.W.3 edges, bank GDS, rule alone                 592                    0
M4.W.3 edges, top GDS, whole die, rule alone       2,368                  0
M4.W.3, flow's deck, each of the 7 windows         2 (one via cell)       0
macro supply pins, drop VDD and VSS (estimate)     0.48 mV, 0.45 mV       0.78 mV, 0.73 mV
bank, worst drop VDD and VSS (estimate)            2.22 mV, 2.36 mV       2.22 mV, 2.36 mV
=================================================  =====================  =====================

The flow's ASAP7 deck ran on clips of the seven marked windows cut from
both top GDS files, hierarchically, so it counts a rule once for each cell.
Apart from M4.W.3, it reports one change: V4.M5.AUX.2 (a V4 cut narrower
than its M5) now appears in the cell of ``VIA45_1_2_58_58`` in three windows
where no core via had brought it before. The core grid's vias break that
rule throughout the bank and the top already.

Each crossing now has two standard cuts where it had two 0.216 um cuts,
which the technology counts as eight cuts each. The drop estimate comes
from the router's own grid analysis of both bank layouts, at 0.63 V on the
slow libraries and the routed parasitics, fed from the M6 straps. The macro
draws 5.0 mW there, against the 6.48 mW that sign-off charges it. The
macro's pins lose another 0.3 mV on each rail, and the bank's worst point,
away from the macro, does not move.

Not checked: sign-off's drc and ir checks were not run on the new layouts.
The bank's drop at the macro was 1.61 mV (0.255%) in sign-off. It is
expected to rise by 0.3 to 0.4 mV, which stays under the 0.5% limit, but that
figure is an estimate from another analysis. The bank's layout has changed,
so its whole sign-off must be run again, and the top's after it.
