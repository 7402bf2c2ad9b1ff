Release 1.0, second run
=======================

Release 1.0 was run again at commit 1e3c8fb, on the ECO-ready layouts of
*Sign-off of the ECO-ready layouts*. The repository was cloned into a new
folder with its ``build`` folder linked to an empty one. ``make
hn_bank-gds`` and ``make hn_filter-gds`` ran side by side first, and ``make
release`` built the rest (the top, the A1 patches, the A1 top and the views)
and ran ``signoff run --release`` on each level, one at a time, partitions
first, then the own checks, the own simulations and the XOR. Every build
and run used ``THREADS=8``. Under the release bars nothing is excused by
``signoff/pending``, which was empty, the main figures are judged against
``runs/signoff.csv``, and mutants and coverage come from each level's named
bench alone.

The build from the empty folder gave the layouts that the whole sign-offs of
the working build had read. The DEF, netlist and SPEF files of the three A0
levels and of the two A1 partitions compare equal byte for byte with the
working build's. The GDS files differ only in their date fields.

The first two runs found no locked limits beside the clone, so their lock
check did not apply. The locked limits were then put beside the clone,
``signoff lock`` passed in it (``0 of 3 locked files are missing or
changed``), and the four later runs passed their own lock check. The
project's limits files are the same in all six runs.

Verdicts
--------

=========  ========  ==============================  ========
Level      Stepping  Verdict                         Run time
=========  ========  ==============================  ========
hn_bank    A0        ``SIGNOFF PASS``, 28 passed     24 min
hn_filter  A0        ``SIGNOFF PASS``, 28 passed     32 min
hn_slice   A0        ``SIGNOFF PASS``, 29 passed     85 min
hn_bank    A1        ``SIGNOFF PASS``, 30 passed     23 min
hn_filter  A1        ``SIGNOFF PASS``, 30 passed     31 min
hn_slice   A1        ``SIGNOFF PASS``, 29 passed     78 min
=========  ========  ==============================  ========

The checks that did not apply are antenna (the kit has no antenna rules),
rebuilt and faults (none listed), levels (no partition is given as a GDS
without a netlist), frozen in A0, and lock in the first two runs.

The last lines of each run::

  PASS  mutants      2 of 2 items passed, 1433 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS hn_bank-a0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  PASS  drc          3 of 3 items passed, 1894 s
        note: the deck ran on 115 of the die's 572 windows; --seed draws others
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS hn_filter-a0: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  PASS  mutants      2 of 2 items passed, 2349 s
  PASS  drc          3 of 3 items passed, 5094 s
        note: the deck ran on 283 of the die's 1411 windows; --seed draws others
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS hn_slice-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  frozen       8 of 8 items passed, 134 s
        note: placement: frozen.except allows 2 changes
        note: clock_tree: frozen.except allows 4 changes
  PASS  equiv        6 of 6 items passed, 218 s
  SIGNOFF PASS hn_bank-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  equiv        6 of 6 items passed, 289 s
  PASS  electrical   13 of 13 items passed, 291 s
  PASS  frozen       7 of 7 items passed, 310 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS hn_filter-a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  slack        42 of 42 items passed, 230 s
        note: timed by the project's Liberty views as given, not flat: hn_bank, hn_filter
  PASS  drc          3 of 3 items passed, 4656 s
        note: the deck ran on 283 of the die's 1411 windows; --seed draws others
  PASS  record       27 of 27 items passed, 0 s
  SIGNOFF PASS hn_slice-a1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

=========================  ==============  ==============  ==============  ==============  ==============  ==============
Figure                     hn_bank A0      hn_filter A0    hn_slice A0     hn_bank A1      hn_filter A1    hn_slice A1
=========================  ==============  ==============  ==============  ==============  ==============  ==============
setup, SS                  +24.7 ps        +13.4 ps        +21.0 ps        +26.1 ps        +15.6 ps        +20.6 ps
hold, FF                   +5.0 ps         +3.6 ps         +5.2 ps         +5.0 ps         +4.1 ps         +5.3 ps
drop, VDD                  0.361%          0.459%          0.892%          0.361%          0.459%          0.895%
drop, VSS                  0.346%          0.418%          1.388%          0.346%          0.419%          1.380%
port register skew         8.9 ps          34.6 ps         25.9 ps         8.9 ps          34.9 ps         25.9 ps
mutants, controls          29/30, 18/20    29/30, 20/20    28/30, 17/20    28/30, 18/20    29/30, 20/20    28/30, 17/20
lines, branches            99.8%, 99.5%    100%, 100%      99.7%, 99.5%    99.8%, 99.5%    100%, 100%      99.7%, 99.6%
bench, processor seconds   43.6 s          2.6 s           39.2 s          38.2 s          2.9 s           41.8 s
frozen                     n/a             n/a             n/a             8 of 8          7 of 7          n/a
equiv                      6 of 6          6 of 6          6 of 6          6 of 6          6 of 6          6 of 6
=========================  ==============  ==============  ==============  ==============  ==============  ==============

Every record check passed: each main figure lies within 2% of its row in
``runs/signoff.csv``. The bank's A1 row comes from the whole run of 26e19a2
and the others from the whole runs of *Sign-off of the ECO-ready layouts*.
Only two figures differ from their rows, both at the bank's A1: the
workload's cycles (6,006 against 6,051) and the power (10.163 mW against
10.148 mW). The register master, which the workload drives at its start,
was merged after 26e19a2, at c9a9ba3 (*Run time* in *Verification plan*).

The bench's processor seconds were 43.6 s at the bank's A0, 38.2 s at its
A1, 39.2 s at the top's A0 and 41.8 s at its A1, and 2.6 s and 2.9 s at the
filter. Nothing else ran on the machine beside the release but a
one-minute flat timing run during the bank's A0. Sign-off notes
a bench of over 40 s in all as one that slows its gatesim and mutants checks.

Equivalence decided every compare point in both steppings at both
partitions. The rtl check, which compares the RTL with the synthesized
netlist, rests five of the bank's 17,642 points (``count_value[0:4]``) and 32
of the filter's 24,030 (the write data of the macros' parity bits) on 20,000
random cycles rather than on a proof, as in every earlier run.

Own checks and XOR
------------------

``make own-checks`` passed 12 of 12 and ``make own-sims`` 6 of 6 (the scan
shift through every chain at each level, the four-state reset runs on RTL
and netlist, and the latency run). ``make xor`` found A1's base layers
identical to A0's on 16 layers at every level: 5,899,813 shapes in the bank,
15,351,951 in the filter and 169,788,803 in the top.

The A1 own checks are not among the targets of 1e3c8fb. They ran after the
release in its folder, with the settings that ``make own-checks-a1`` holds
since the next commit, and passed 3 of 3.

==================  ==========================================  ==========================================
Check               A0                                          A1
==================  ==========================================  ==========================================
``flat_timing``     setup +0.6 ps at SS, hold +6.2 ps at FF     setup +0.1 ps at SS, hold +6.2 ps at FF
``clock_levels``    crossing skew +31.1 ps at SS and +27.5 ps   crossing skew +31.0 ps at SS and +27.5 ps
                    at FF over 9,412 pairs (bound 55.6 ps)      at FF over 9,412 pairs
``ir_split``        VDD 1.351%, VSS 1.806% (limit 3%)           VDD 1.354%, VSS 1.799%
utilization         bank 45.8%, filter 53.7%                    not run (no instance added or moved)
channels            widest 11.988 um (limit 12 um)              not run
SLVT                bank 1.7%, filter 9.3%, top 3.0%            not run
spares              bank 2.66%, 10.6 um and 9.7 um; filter      not held in A1
                    4.57%, 17.5 um and 15.7 um; top 4.99%,
                    15.6 um and 13.8 um
==================  ==========================================  ==========================================

Both flat setup paths end at ``u_bank3``'s ingress register for the
filter's eviction request (``evict_line_q[149]`` to ``g_evict[0].stored[35]``).
In A1 it passes with 0.1 ps to spare. The A1 drop split adds the top's A1
run to the filter's, the worse partition on both rails.

The spares that A1 uses are those of the patches' records on the same
layouts: 86 of the bank's 881, 187 of the filter's 2,496 (all in its
clusters) and none of the top's 2,140.

Not run or not met
------------------

* The bench's run time, over 40 s at the bank's A0 (43.6 s) and the top's
  A1 (41.8 s), above.
* The drc deck ran on a sample of each die's windows (36 of 119 at the bank,
  115 of 572 at the filter, 283 of 1,411 at the top) and does not judge the
  markers of the rules that stock blocks break too.
* Paths that touch the filter's ``fakeram_256x128`` macros, and the power
  and drop that they draw, are estimates, because the macro has a typical
  view only.
* Equivalence and the rtl check compare with ``scan_en`` low and leave the
  scan outputs out.
* The ir check is static, with the supplies ideal at each level's pins or
  bumps.
