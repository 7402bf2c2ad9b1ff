Filter sign-off on its resized core
===================================

The filter of 7ad44f6, on its core sized for layout growth (*Partition cores
sized for layout growth*), went through a whole sign-off with ``--record``.
Every layout and timing check passes, and the verdict stays OPEN on the
mutants alone, with the same 25 of 30 and the same five survivors as on the
layout of fbc4275::

  PASS  slack        36 of 36 items passed, 681 s
  PASS  ir           2 of 2 items passed, 1333 s
  PASS  drc          3 of 3 items passed, 2775 s
  OPEN  mutants      1 of 2 items passed, 2828 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN hn_filter-a0 (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its worst items, from the run's report::

  setup/func/SS  0.01359 ns (at least 0), scan_in[3] to stat_parity_set[3]$_DFF_P_/SI
  hold/func/FF   0.010803 ns (at least 0), u_group0.u_ack_queue.g_slot[3].data[8]$_DFF_P_/QN to u_group0.u_ack_queue.g_slot[1].data[8]$_DFF_P_/SI
  drop/VDD       0.45905 % (at most 0.5), 2.89 mV at clkbuf_macro_13 (351.054, 126.09)
  drop/VSS       0.37667 % (at most 0.5), 2.37 mV at clkbuf_macro_9 (248.184, 125.82)

==============================  ===========================  ===========================
Figure                          fbc4275                      7ad44f6
==============================  ===========================  ===========================
core (um)                       431.57 x 122.58              431.57 x 125.28
utilization                     55.1%                        53.7%
setup, slow (ps)                +8.1                         +13.6
hold, fast (ps)                 +9.1                         +10.8
drop, VDD and VSS               0.476%, 0.447%               0.459%, 0.377%
clock skew, port skew (ps)      52.8, 22.1                   76.6, 22.5
power (mW)                      96.8                         97.0
cell area (um2)                 6,444                        6,307
wire length (um)                644,132                      655,352
lines, branches covered         100%, 100%                   100%, 100%
mutants caught, all, control    25 of 30, 18 of 20           25 of 30, 18 of 20
checks passed                   26, OPEN on mutants          26, OPEN on mutants
==============================  ===========================  ===========================

The taller core gained 5.5 ps of setup and 1.7 ps of hold, and the drop
stays under the limit by 0.04 points, its worst point again a macro clock
buffer at the north edge. The tree's skew grew from 52.8 to 76.6 ps, which
sign-off's clocks check accepts, while the port registers stay within 22.5 ps
of the mean.

The mutants are the filter's one open item. The survivors lie in the lookup
pick pointer (``hn_filter_pick``), the sweep term of ``read_free`` and the
parked-row compare (``hn_filter_group``), a way's match bit in
``hn_filter_compare``, and the age order of the lookup slots
(``hn_filter_lookup_slots``). The pending row still gives the figure of an
earlier bench, 23 of 30.

Not checked here, as sign-off itself notes: the drc deck ran on 115 of the
die's 572 windows, the ``fakeram_256x128`` macros are black boxes taken as
their LEF pins, LVS traced the GDS to the cells' pins without device
extraction, and the macros' power (90.1 of the 97.0 mW) and so the drop rest
on their Liberty and the specification's 3 mW each. The figures written to
``runs/signoff.csv`` were not compared with the earlier row.

Again on the bench of 333eef5
-----------------------------

The bench of 333eef5 has a miss wait for a way once in every set, which
catches three of the five survivors. The same layout went through a whole
sign-off again with it, and the filter is signed off::

  PASS  mutants      2 of 2 items passed, 1937 s
  SIGNOFF PASS hn_filter-a0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=======================  ==================  ==================
Figure                   bench of 7ad44f6    bench of 333eef5
=======================  ==================  ==================
verdict                  OPEN                PASS
mutants caught           25 of 30 (83.3%)    26 of 30 (86.7%)
setup, slow (ps)         +13.6               +13.6
hold, fast (ps)          +10.8               +10.8
drop, VDD and VSS        0.459%, 0.377%      0.459%, 0.377%
=======================  ==================  ==================
