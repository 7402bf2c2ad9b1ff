Release 1.0
===========

Release 1.0 is commit 604b8f9. It was cloned into a new folder with its
``build`` folder linked to an empty one, and every level was built from the
committed files with ``THREADS=8``: the partitions and the top of A0, the A1
patches, the A1 top and the views. ``make release`` then ran ``signoff run
--release`` on each level, partitions first. The release bars are those of a
whole run, with nothing excused by ``signoff/pending``, the main figures
judged against ``runs/signoff.csv``, and the mutants and coverage taken from
the main bench alone.

The build from the empty folder gave the layouts that the earlier whole
sign-offs had read. The DEF files of the three A0 levels, of the two A1
partitions and of the A1 top compare equal byte for byte with the working
build's, and so do the partitions' synthesized netlists and their slow and
fast views. The GDS files differ only in their date fields.

Verdicts
--------

=========  ========  ==============================  ==========================================
Level      Stepping  Verdict                         Failed
=========  ========  ==============================  ==========================================
hn_bank    A0        ``SIGNOFF PASS``, 29 passed     none
hn_filter  A0        ``SIGNOFF FAIL``, 28 passed     mutants: 25 of 30 by the slice's bench
                                                     (83.3%, 85% needed)
hn_slice   A0        ``SIGNOFF PASS``, 29 passed     none
hn_bank    A1        ``SIGNOFF FAIL``, 28 passed     slack (setup -161.3 ps at SS), equiv
                                                     (``count_value[1:4]`` undecided)
hn_filter  A1        ``SIGNOFF FAIL``, 25 passed     slack (setup -284.8 ps at SS), electrical
                                                     (13 slew pins), equiv (28 parity bits
                                                     undecided), mutants (25 of 30), record
                                                     (one figure not yet recorded)
hn_slice   A1        no verdict: stopped in drc      slack (minimum period at the partitions'
                                                     clock pins, -304.1 ps)
=========  ========  ==============================  ==========================================

The five runs with a verdict took 24, 42, 92, 22 and 33 minutes. The A1
top's run came last. It was stopped after 75 minutes, before its drc check
ended, and has no verdict. Of
its checks that had ended, 25 passed and slack failed, only on the minimum
period that the A1 partitions' views carry (-304.1 ps at ``u_filter/clk``),
as in its whole sign-off at e9cfd2b (``runs/hn_slice_a1.rst``). Its drc,
goals and record checks did not run to an end.

=========================  ===============  ===============  ===============  ===============  ================
Figure                     hn_bank A0       hn_filter A0     hn_slice A0      hn_bank A1       hn_filter A1
=========================  ===============  ===============  ===============  ===============  ================
setup, SS                  +24.1 ps         +15.3 ps         +54.3 ps         -161.3 ps        -284.8 ps
hold, FF                   +5.3 ps          +10.3 ps         +7.7 ps          +5.3 ps          +10.1 ps
drop, worst rail           0.361%           0.459%           1.785%           0.361%           0.459%
port register skew         11.2 ps          24.7 ps          22.7 ps          11.3 ps          25.2 ps
mutants, control           29/30, 18/20     25/30, 19/20     28/30, 17/20     28/30, 18/20     25/30, 19/20
lines, branches            99.8%, 99.5%     100%, 100%       99.7%, 99.5%     99.8%, 99.5%     100%, 100%
frozen                     n/a              n/a              n/a              8 of 8           7 of 7
=========================  ===============  ===============  ===============  ===============  ================

The filter's A0 mutants are 27 of 30 in a whole run, where the filter lanes
bench counts beside the slice's. Of the five survivors of the slice's bench,
two change only what the filter's own lanes show (reads granted during the
sweep, which needs a lookup before the slice grants its first link credit,
and bit 0 of a hit's state, which the bank does not read) and three change
only the order in which a group serves the banks, which the specification
leaves free. No test at the slice's ports can catch them, and the design is
not changed to remove a mutant.

Both A1 frozen checks passed on ports, pins, pin order, outline, placement,
base layers and the clock tree. Sign-off counts 143 nets routed again in the
bank and 355 in the filter, where the patch script had routed 328; the
difference was not examined. The bank's two spare flip-flops that take the
A1 registers' names are listed as excepted.

Own checks and XOR
------------------

``make own-checks``, ``make own-sims`` and ``make xor`` ran in the release
folder beside the sign-offs. The own simulations passed 6 of 6: the scan
shift through every chain at each level, the four-state reset runs on RTL and
netlist, and the latency run. The own checks passed 12 of 12 once the top's
sign-off had ended, which the IR drop split reads (1.51% on VDD and 2.20% on
VSS against 3% a rail). The XOR found A1's base layers identical to A0's on
16 layers at every level: 5,900,164 shapes in the bank, 15,345,960 in the
filter and 169,707,825 in the top.

Spare cells
-----------

=========  ===========  ====  =====  ================================================
Level      Spare cells  Used  Left   Used by type
=========  ===========  ====  =====  ================================================
hn_bank    1,020        84    936    NAND2 29, NOR2 23, INV 24, AOI22 6, flip-flops 2
hn_filter  2,400        193   2,207  NAND2 68, NOR2 76, INV 42, AOI22 3, XOR2 4
hn_slice   2,140        0     2,140  none
=========  ===========  ====  =====  ================================================

Open
----

* A1 setup at SS on both partitions, and from it the A1 top's minimum period
  at the partitions' clock pins. ``signoff/pending`` gives each figure and
  cause, and ``runs/hn_bank_a1_eco.rst`` and ``runs/hn_filter_a1_eco.rst``
  the forms that were tried.
* Sign-off's equivalence against the A1 synthesis leaves A0 logic that the
  patches do not reach undecided (the bank's ``count_value[1:4]``, the
  filter's write-data parity). ``make a1-eqcheck`` proves both A1 netlists
  equal to the A1 sources.
* The filter's A1 slew: 13 inputs of patch gates over 0.32 ns at SS (worst
  0.418 ns), behind register outputs that now drive long wires to the spare
  gates.
* The filter's A1 record lacked the count of timed endpoints, which the
  record run of 940948f did not produce. A run of the constrained check with
  ``--record`` added it after the release.
* The filter's A0 release mutant bar, above.
* The A1 top's release run, which has no verdict.
