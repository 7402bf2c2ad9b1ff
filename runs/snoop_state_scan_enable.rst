Snoop response states and scan enable timing
============================================

Two faults changed the bank's logic and every level's shift constraints.

* A bank entry took a snoop response by its opcode alone, so a response in a
  state that its snoop does not allow was counted (67a8009 mends the RTL and
  the reference model; the registers run gains the case that fails on the
  old RTL with 8 errors).
* The shift constraints held ``scan_en`` at 1, so no mode timed it
  (fbdbf65 leaves it free in the shift mode at every level).

Bank netlist
------------

A new synthesis of the changed sources renumbered every net. The spares step,
which finds its points by name, then stopped at global placement, and the
margin's zero test had four loads where the A1 patch expects two. Keeping
release 1.0's unchanged cones by the A1 netlist's cone-keeping step gave
24,748 cells (2,804 more than release 1.0), and with sharing 23,671, whose
first proof found a false merge (NOT-EQUIVALENT; reverted). The netlist that
stands is release 1.0's synthesis changed by ``eco/bank_snoop_state.py``
(05ed17f): 258 cells more (22,201 after synthesis), proved EQUIVALENT to the
present sources, while the same proof on the unchanged netlist gives
NOT-EQUIVALENT. The spares step now finds ``accept`` as the first net of odd
parity below ``accept_n``, since placement's repair had turned its polarity.

The first whole bank runs (A0 and A1, 2026-12-22 06:31 and 06:40) failed in
gatesim, size, equiv, rtl, structure, crossings, power, ir and parasitics:
Yosys refused an added instance named like a net. The added cells take a
``_gate`` suffix since 41f8eab.

Whole sign-off runs
-------------------

The layouts of 41f8eab were built into an empty build folder on a new machine
and went through ``signoff run --record`` one level at a time, ``THREADS=8``,
on 2026-12-22 from 14:20 to 16:30. Every figure equals the one of the same
layouts in the first whole runs earlier that day.

=========  ========  ===========================  ==========  ==========  =======
Level      Stepping  Verdict                      Setup, SS   Hold, FF    Cells
=========  ========  ===========================  ==========  ==========  =======
hn_bank    A0        ``SIGNOFF PASS``, 28 passed  +14.6 ps    +8.3 ps     22,201
hn_bank    A1        ``SIGNOFF PASS``, 29 passed  +14.8 ps    +8.3 ps     27,306
hn_filter  A0        ``SIGNOFF PASS``, 28 passed  +13.4 ps    +3.6 ps     28,026
hn_filter  A1        ``SIGNOFF PASS``, 29 passed  +15.6 ps    +4.1 ps     29,142
hn_slice   A0        ``SIGNOFF PASS``, 28 passed  +26.2 ps    +5.2 ps     14,126
hn_slice   A1        ``SIGNOFF PASS``, 28 passed  +25.8 ps    +5.2 ps     14,126
=========  ========  ===========================  ==========  ==========  =======

Last lines of the top's A0 run::

  PASS  mutants      2 of 2 items passed, 1457 s
  PASS  drc          3 of 3 items passed, 2015 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS hn_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the first whole runs of the same layouts: the top's drop 1.137% VDD and
1.641% VSS, port register skew 45.8 ps (25.9 ps in release 1.0, bound 55.6
ps), mutants 29 of 30 and controls 17 of 20, bench 30.6 s; the bank's drop
0.361% and 0.346%, port skew 12.7 ps, bench 29.4 s. In the shift mode at SS,
``scan_en`` reaches its last pin with 3.375 ns to spare in the bank, 3.012
ns in the filter (4 ns budgets) and 3.191 ns at the top (5 ns).

Own checks, simulations and XOR
-------------------------------

``make xor``, ``make handoff`` and ``make own-sims`` ran on the first build
of the day (14:15 to 14:19, ``THREADS=8``), before any rebuild; the sign-off
runs' rebuilds at the same thread count reproduced every sign-off figure of
those layouts, but the files were not compared byte for byte. ``make xor``
found A1's base layers identical to A0's on 16 layers: 5,929,390 shapes in
the bank, 15,351,951 in the filter and 170,727,086 in the top. ``make
own-sims`` passed 6 of 6.

``make own-checks`` (16:14) passed 10 of 12: flat timing setup +2.9 ps at
SS and hold +6.2 ps at FF, utilization bank 45.3% and filter 53.7%, the
widest channel 11.988 um, SLVT bank 2.1%, filter 9.3%, top 2.4%, spares bank
2.67%, filter 4.57%, top 4.87%. ``make own-checks-a1`` passed 2 of 3: flat
setup +2.5 ps, hold +6.2 ps, drop split VDD 1.595% and VSS 2.055%.

Not run or not met
------------------

* ``clock_levels`` fails in both steppings: 677 crossing register pairs over
  the 55.6 ps bound at SS in A0 and 660 in A1, the worst -67.7 ps
  (``gen_spine[1].u_req_stage.gen_pipe.gen_stage[0].valid_q[1]`` to
  ``u_bank3/u_ingress.held_count[0]``), with ``u_bank3``'s clock 21.5 ps
  before the top's at SS; at FF the worst is -50.1 ps. Release 1.0 had
  +31.1 ps over 9,412 pairs. The bank's new layout moved its clock
  arrival, which the top's balance does not yet follow; no rebalance has
  been tried, and the row stands in ``signoff/pending``.
* ``ir_split`` of A0 gave no figure: the bank's GDS had been rebuilt after
  its sign-off run (make calls at ``THREADS=4`` and ``THREADS=8`` in the
  same build rebuild the synthesis, whose hash holds the thread count), and
  the check refuses an input newer than the run that it reads.
* The continuous integration proof of the bank's netlist after global
  placement against the sources ends INCONCLUSIVE (a row of
  ``signoff/pending``); a trial naming ``rst_n`` as the reset used its
  1,418 s budget and stayed INCONCLUSIVE.
