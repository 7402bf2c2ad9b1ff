The top's GDS merge, and M1 to M3 spacing on the whole die
==========================================================

The top's GDS of 9edeead, in both steppings, held M3 gaps of 3 nm inside
``u_filter`` that its sign-off passed. This record covers their cause, the
mend of the merge, the checks that now measure M1 to M3 spacing on every
level's whole GDS, and the whole ``make signoff`` of the result.

The gaps
--------

9edeead was built again into an empty build folder with ``THREADS=8`` on
2026-12-23. On its A0 top GDS, every facing pair of M1 to M3 edges closer
than 18 nm (``flow/checks/metal_gaps.py --rules floor``, on the whole die in
23 s on six threads) gave 25 gaps, all on M3 and all of 3.0 nm, from
(721.298, 78.708) to (721.298, 91.668) um, one on each M2 rail of the
filter's rows there. The filter's own GDS and the bank's gave none.

Each gap lies between the signal ``_10749_`` of the filter, an M3 wire at
x = 721.278 to 721.296 um, and the M3 of a ``VIA23_1_2_36_36`` that joins an
M2 rail to the supply stack beside it. In the filter's DEF that via has an
M3 enclosure of 54 x 28 nm, 21 nm from the wire. In the top's GDS the via's
cell held a second M3 shape of 90 x 28 nm, whose 28 nm end stood 3 nm from
the wire.

Cause
-----

The merge streams the top's DEF, keeps the via cells that the DEF made, and
reads each partition's GDS into the same layout. A cell whose name is
already there gets the new cell's shapes added to its own. Each level's DEF
names its generated vias by their rule, rows, columns and pitches, not by
their enclosures, and the top's DEF also defines ``VIA23_1_2_36_36``, for its
M3 straps of 90 nm, with a 90 nm M3 enclosure. Every such via inside the
filter therefore carried both enclosures. No other via name differs between
the levels' DEFs, but every library cell was drawn three times, once from
the cell libraries and once from each partition's GDS (``INVx1_ASAP7_75t_R``
had 153 shapes in the top's GDS, 51 in the library).

``signoff run signoff/hn_slice.toml --only drc --seed 31`` on that GDS passed
(3 of 3 items, 2,008 s on eight threads), though its window 239 held 8 of the
25 gaps. The deck's M1 to M3 spacing rules drop every marker that touches an
edge of a length class other than the rule's: the 18 nm rule drops a marker
that touches an edge of 36 nm or less, and the rules for short edges drop
one that touches a longer edge, so that a gap between a short and a long
edge is never reported. The deck also reads 283 of the top's 1,411 windows
of 10 um. The lvs check traces the partitions only to their pins.

Mend
----

701dae2: ``flow/merge_input.py`` writes a copy of each partition's GDS for
the top's merge (``build/hn_slice/merge/base`` and ``merge/a1``). The cells
that the partition's DEF made, its vias and fill, are renamed with the
partition's name (``hn_filter_VIA_VIA23_1_2_36_36``), and its library cells
are emptied, after a check that the three Vt libraries that the top's merge
reads hold each of them with the same shapes. The A0 and A1 top merges read
these copies. The database of every level is unchanged: only the top's GDS
differs.

On the mended A0 top GDS (same build, 2026-12-23):

* ``metal_gaps``: no two M1 to M3 edges closer than 18 nm on the whole die.
* ``INVx1_ASAP7_75t_R`` has 51 shapes, and the filter's via cell
  ``hn_filter_VIA_VIA23_1_2_36_36`` has its own 54 nm enclosure.
* ``--only drc --seed 31`` passed again (168,158 markers in the stock rules,
  against 168,232 before), and ``--only lvs`` passed (7 of 7).

Spacing checks
--------------

d6a629c adds two own checks on each level's final GDS, A0 and A1, in
``make own-checks`` and ``make own-checks-a1`` (*Own checks on the layouts*
in *Verification*):

* ``metal_gaps``: no two facing M1 to M3 edges closer than 18 nm, the least
  spacing of the kit's manual for any edge lengths. It stands in for the
  deck's M1 to M3 spacing, as the ``tool:`` row of signoff/pending says.
  ``make fault-metal_gaps`` widens the M3 of the filter's
  ``VIA23_1_2_36_36`` to 90 nm and sees it fail: "25 gaps ... M3 25
  (narrowest 3.0 nm)".
* ``tip_gaps``: the manual's spacings at short edges (M1-M3 Design Rules,
  S.2 to S.5: 25, 27, 31 and 31 nm). It fails on every level, and signoff/
  pending lists each level as a miss.

Gaps under the manual's tip spacings in the A0 GDS of each level, by where
their shorter edge lies (this run; the A1 figures are in the table below):

==========  ======  ==============================  ============================
Level       Gaps    Beside a supply stack (M3,      At a signal via's landing
                    21 nm)                          (M2 and M3, 18 nm)
==========  ======  ==============================  ============================
hn_bank     1,170   1,134                           36
hn_filter   2,386   2,308                           78
hn_slice    7,012   6,844 (the partitions')         168, of which 18 in the
                                                    top's own wiring
==========  ======  ==============================  ============================

A supply stack from M2 to M5 in a partition lands an M3 patch of 90 nm by 28
to 34 nm (``VIA23_1_3_36_36`` under ``VIA34_1_2_58_52``), whose 28 nm end
faces a signal on the next M3 track 21 nm away; 25 of the filter's stack
gaps are at its ``VIA23_1_2_36_36``. The router keeps 18 nm from any edge of
25 nm or more, as the kit's technology LEF allows (M3 spacing 18 nm, with
end-of-line spacing only for an edge under 25 nm). No attempt to mend these
gaps has been made: each would change the partitions' grids or the router's
rules, and every layout.

Whole sign-off
--------------

A clean clone of d6a629c, with ``build`` linked to an empty folder, ran
``make signoff`` and then ``make handoff`` with ``THREADS=8`` on 2026-12-23
from 22:12 to 00:08 the next day. Every figure that ``runs/signoff.csv`` records came out
as in the run of 9d3f39d (*Partition clocks on the routed wires, and the
bank's proof after placement*), and the file was left unchanged.

=========  ======================================  ======================================
Level      A0                                      A1
=========  ======================================  ======================================
hn_bank    ``SIGNOFF PASS``, 28 passed: setup      ``SIGNOFF PASS``, 29 passed: setup
           +14.6 ps, hold +8.3 ps                  +14.8 ps, hold +8.3 ps
hn_filter  ``SIGNOFF PASS``, 28 passed: setup      ``SIGNOFF PASS``, 29 passed: setup
           +13.4 ps, hold +3.6 ps                  +15.6 ps, hold +4.1 ps
hn_slice   ``SIGNOFF PASS``, 28 passed: setup      ``SIGNOFF PASS``, 28 passed: setup
           +28.8 ps, hold +4.6 ps                  +28.7 ps, hold +4.6 ps
=========  ======================================  ======================================

Excerpt of the top's A0 run::

    PASS  lvs          7 of 7 items passed, 348 s
            note: traced to their pins, and not checked inside: hn_bank, hn_filter
    PASS  drc          3 of 3 items passed, 1377 s
            note: the deck ran on 283 of the die's 1411 windows; --seed draws others
            note: 170885 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PASS hn_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks:

* ``make own-checks``: 15 passed, 0 failed, 3 listed misses. The other
  figures are those of 9d3f39d's run: flat setup +20.9 ps and hold +7.8 ps,
  clock levels -46.9 ps at SS and +37.8 ps at FF over 9,414 pairs, drop
  split 1.594% VDD and 2.056% VSS. ``metal_gaps`` passed at every level
  (bank 5 s, filter 6 s, top 24 s); ``tip_gaps`` failed with 1,170, 2,386
  and 7,012 gaps.
* ``make own-checks-a1``: 6 passed, 0 failed, 3 listed misses: flat setup
  +3.2 ps, clock levels -46.8 ps, drop split 1.594% and 2.052%,
  ``metal_gaps`` passed at every level, ``tip_gaps`` failed with 1,178,
  2,394 and 7,058 gaps (M3 1,153, 2,342 and 6,937).
* ``make own-sims``: 6 passed.
* ``make xor``: base layers identical on 16 layers at every level: 5,929,390
  shapes in the bank, 15,351,951 in the filter and 57,094,757 in the top,
  against 170,699,563 in 9d3f39d's top, whose GDS drew each library cell
  three times.
* ``make handoff`` built both steppings' views.

After the run, in the same build: ``make a1-eqcheck`` gave EQUIVALENT for both A1 netlists;
``make fault-metal_gaps`` failed as it must ("25 gaps ... M3 25 (narrowest
3.0 nm)"); and ``signoff run signoff/hn_slice.toml
-D stepping=a1 -D views=a1 --only drc --seed 31`` on the A1 top passed (3 of 3 items, 984 s on six threads, 168,204 markers in
the stock rules).

A run of continuous integration on a clean clone of 7b25a9d (empty home
folder, ``CI=true``), pinned to six cores beside the sign-off, gave 17
passed and 0 failed in 1,067 s.
