Sign-off of the ECO-ready layouts
=================================

The bank and the filter were laid out again for their A1 changes (*A1 kept
entries on an ECO-ready bank*, *Filter A0 laid out for its A1 update
priority*), so every level of both steppings needed a whole sign-off on the
new layouts. The layouts were built from the committed files into an empty
build folder on a new machine with ``THREADS=8``: ``make hn_bank-gds``,
``make hn_filter-gds``, ``make hn_slice-gds`` and ``make a1``. Each level
then went through ``signoff run`` with ``--record``, one whole run at a
time, in the order of the table below.

The rebuilt layouts give the router's figures of the layouts that the two
records above read (bank +28.9 ps, top +1.04 ps in their final reports), the
A1 patches route the same 135 and 296 nets again, and ``make xor`` counts
the same shapes at every level. The DEF files of the earlier build went with
its machine, so they were not compared byte for byte.

Verdicts
--------

=========  ========  =======  ============================  ========
Level      Stepping  Commit   Verdict                       Run time
=========  ========  =======  ============================  ========
hn_filter  A0        c9a9ba3  ``SIGNOFF PASS``, 28 passed   32 min
hn_filter  A1        c9a9ba3  ``SIGNOFF PASS``, 29 passed   40 min
hn_slice   A0        d6a7be1  ``SIGNOFF PASS``, 28 passed   99 min
hn_bank    A0        3633253  ``SIGNOFF PASS``, 28 passed   25 min
hn_slice   A1        d6a7be1  ``SIGNOFF PASS``, 28 passed   104 min
=========  ========  =======  ============================  ========

Between c9a9ba3 and 3633253 only the reference model, the bench, the
documents, the records and a CI fault run changed. The model now gives a
SnpCleanInvalid to the ReadUnique that fits it (*Reference model* in
*Verification plan*), which the A1 stress run with seed 12 had shown, and
the ``stalls`` run gained its case. The filter's own bench reads neither, so
the filter's runs stand for the later commits too.

The bank's A1 was not given a whole run on this build. Its whole sign-off
at 26e19a2 (``SIGNOFF PASS hn_bank-a1: 29 passed``, setup +26.1 ps, hold
+5.0 ps, frozen 8 of 8, equivalence 6 of 6) read the layout that the same
flow builds. Since then only the bench and the model changed, so its bench,
coverage and mutant checks ran again on this build with ``--only
bench,coverage,mutants`` and an ``--out`` of their own, beside the A1 top's
whole run. All 15 bench runs
passed in 42.5 processor seconds, coverage was 99.8% of lines and 99.5% of
branches, and 28 of 30 mutants and 18 of 20 controls were caught, as at
26e19a2. Its ir and clocks checks ran the same way, with a drop of 0.361%
on VDD and 0.346% on VSS and a port register skew of 8.9 ps, as in A0.

The last lines of each run::

  PASS  mutants      2 of 2 items passed, 1875 s
  PASS  drc          3 of 3 items passed, 1894 s
        note: the deck ran on 115 of the die's 572 windows; --seed draws others
  SIGNOFF PASS hn_filter-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  SIGNOFF PASS hn_filter-a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  PASS  slack        42 of 42 items passed, 292 s
  PASS  mutants      2 of 2 items passed, 2572 s
  PASS  drc          3 of 3 items passed, 5925 s
        note: the deck ran on 283 of the die's 1411 windows; --seed draws others
  SIGNOFF PASS hn_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  slack        36 of 36 items passed, 195 s
  PASS  bench        15 of 15 items passed, 1043 s
  PASS  mutants      2 of 2 items passed, 1457 s
  SIGNOFF PASS hn_bank-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  PASS  slack        42 of 42 items passed, 337 s
        note: timed by the project's Liberty views as given, not flat: hn_bank, hn_filter
  PASS  drc          3 of 3 items passed, 6233 s
  SIGNOFF PASS hn_slice-a1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

Setup is the worst slack at SS and hold the worst at FF, both in the
functional mode, after extraction.

==========================  ===========  ===========  ===========  ===========  ===========
Figure                      hn_bank A0   hn_filter    hn_filter    hn_slice A0  hn_slice A1
                                         A0           A1
==========================  ===========  ===========  ===========  ===========  ===========
setup, SS                   +24.7 ps     +13.4 ps     +15.6 ps     +21.0 ps     +20.6 ps
hold, FF                    +5.0 ps      +3.6 ps      +4.1 ps      +5.2 ps      +5.3 ps
drop, VDD                   0.361%       0.459%       0.459%       0.892%       0.895%
drop, VSS                   0.346%       0.418%       0.419%       1.388%       1.380%
port register skew          8.9 ps       34.6 ps      34.9 ps      25.9 ps      25.9 ps
mutants, controls           29/30,       29/30,       29/30,       28/30,       28/30,
                            18/20        20/20        20/20        17/20        17/20
lines, branches             99.8%,       100%, 100%   100%, 100%   99.7%,       99.7%,
                            99.5%                                  99.5%        99.6%
bench, processor seconds    40.9 s       2.5 s        2.9 s        43.2 s       44.2 s
power                       9.90 mW      100.2 mW     100.5 mW     4.75 mW      4.77 mW
frozen                      n/a          n/a          7 of 7       n/a          n/a
==========================  ===========  ===========  ===========  ===========  ===========

The A1 top's views of the partitions give a minimum period of 1,080.3 ps at
``u_bank0/clk`` at SS, as A0's do. Its bench shared the machine with the
bank's partial A1 runs. The worst setup paths are ``in_req_line[9]`` to
``u_ingress.stage_group[1]`` in the bank, and ``u_filter/bank3_evict_line[35]``
to ``u_bank3/evict_line[35]`` at the top, whose partitions' views carry their
own paths. Of the filter's power, 90.2 mW is its sixteen macros' in
sign-off's power check.

The own checks ran on the same build, on A0 with ``make own-checks`` and on
A1 with the flat timing and clock level checks given the A1 partitions'
netlists and parasitics:

===========================  ====================================  ====================================
Check                        A0                                    A1
===========================  ====================================  ====================================
flat timing                  setup +0.6 ps, hold +6.2 ps           setup +0.1 ps, hold +6.2 ps
crossing skew, SS            +31.1 ps over 9,412 pairs             +31.0 ps over 9,412 pairs
drop split, worst rail       VSS 1.806% (top 1.388% + filter       not run: the check reads whole runs
                             0.418%)                               only
utilization                  bank 45.8%, filter 53.7%              as A0
SLVT share                   bank 1.7%, filter 9.3%, top 3.0%      as A0
spares                       bank 2.66%, filter 4.57%, top 4.99%   as A0
own simulations              6 of 6 pass                           not run
base layers (``make xor``)   n/a                                   identical on 16 layers at every level
===========================  ====================================  ====================================

The flat setup path, ``u_filter/evict_line_q[149]`` to
``u_bank3/u_ingress.g_evict[0].stored[35]``, is the one that the top's
sign-off reports as its worst through the partitions' views, here read
through both partitions' netlists. It meets the period with +0.6 ps in A0
and +0.1 ps in A1, and leaves no margin.

What was not run or judged
--------------------------

* The drc check runs the deck on a drawn sample of each die's windows (115 of
  572 at the filter, 283 of 1,411 at the top) and does not judge the
  markers of the rules that stock blocks break too.
* Paths that touch the filter's ``fakeram_256x128`` macros, and the power
  and drop that they draw, are estimates, because the macro has a typical
  view only.
* Equivalence and the rtl check compare with ``scan_en`` low, and leave the
  scan outputs out. The filter's rtl check rests 32 of its 24,030 compare
  points, the write data of the macros' parity bits, on 20,000 random cycles
  rather than on a proof. The A1 equivalence against the A1 synthesis
  decides every point.
* The ir check is static, with the supplies ideal at each level's pins or
  bumps.
* The bench's processor seconds lie above the 40 s that sign-off allows at
  the bank and the top (*Run time* in *Verification plan*).
