Filter west edge gap and the filter's first whole sign-off
==========================================================

With its first macro pair 2 um from the core's west edge, the filter's
global route failed where the 436 lane nets of ``u_bank0`` and ``u_bank2``
met 348 tracks beside ``u_group0_word0`` (overflow 832, *Filter global route
and its west edge*). At fbc4275 the macro row stands 10 um from the west edge
(``MACRO_EDGE_GAP`` in the filter's settings), and the lanes turn south in
the rows beside the first macro pair on M3 and M5. The core grows from 415.5
to 431.6 um in width, and the height follows from the area.

The filter went to GDS with that flow on a core of 431.57 x 122.58 um. The
global route ended with 40 tracks of overflow, one on each of 40 gcell
edges, and detailed routing left no violation. The
repair after detailed routing took the router's figures on extracted wires
from -21.3 ps of setup (total -55.2 ps) and -4.2 ps of hold to +3.1 ps and
+9.3 ps. The design area is 29,143 um2, 55% of the core.

The whole sign-off of that layout ran with ``--record`` and ended OPEN, with
26 checks passed and the mutants below their bound::

  PASS  slack        36 of 36 items passed, 505 s
  PASS  ir           2 of 2 items passed, 1732 s
  PASS  drc          3 of 3 items passed, 2507 s
  OPEN  mutants      1 of 2 items passed, 2600 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN hn_filter-a0 (not signed off): 26 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its worst items, from the run's report::

  setup/func/SS   0.008115 ns (at least 0), scan_in[4] to spare_26_2_sdfh_0/SI
  hold/func/FF    0.009069 ns (at least 0), u_group0.write_lookup$_DFF_P_/QN to u_group0.u_wake_queue.head[0]$_DFF_P_/SI
  drop/VDD        0.47587 % (at most 0.5), 3 mV at clkbuf_macro_9 (248.184, 123.39)
  drop/VSS        0.4473 % (at most 0.5), 2.82 mV at _38542_ (43.605, 123.12)
  port_skew/func/SS/clk  0.022141 ns (at most 0.05555), 0 of 1043 port registers over

=================================  ==========================  ==========================
Figure                             edge gap 2 um, 043139c      edge gap 10 um, fbc4275
=================================  ==========================  ==========================
global route overflow (tracks)     832, route fails            40
detailed route violations          not reached                 0
setup, slow (ps)                   not reached                 +8.1
hold, fast (ps)                    not reached                 +9.1
drop, VDD and VSS                  not reached                 0.476%, 0.447%
clock skew, port skew (ps)         not reached                 52.8, 22.1
power (mW)                         not reached                 96.8 (90.0 in the macros)
design area (um2), utilization     not reached                 29,143, 55%
mutants caught                     23 of 30 (76.7%)            25 of 30 (83.3%)
=================================  ==========================  ==========================

Setup and hold are sign-off's, the rest of the second column the flow's.
Every bench run passes on the RTL, and every gate-level run on the
synthesized and the final netlist passes from three random starts and an
all-ones start. Coverage is 100% of 412 lines and 140 branches, with the two
points of the parity check left out. The drop now lies within the limit, its
worst point at a macro clock buffer at the north edge, as in the edge gap
trial of *Filter global route and its west edge*.

What stays open is the mutant score, 83.3% against 85%. The five survivors
of the whole set lie in the lookup pick pointer (``hn_filter_pick``), the
sweep term of ``read_free`` and the parked-row compare (``hn_filter_group``),
a way's match bit in ``hn_filter_compare``, and the age order of the lookup
slots (``hn_filter_lookup_slots``). The control set passes at 18 of 20.

Not checked here: the drc deck ran on 115 of the die's 572 windows, the
``fakeram_256x128`` macros are black boxes taken as their LEF pins, LVS
traced the GDS to the cells' pins without device extraction, and the power
of the macros, which draw 90 of the 96.8 mW, rests on their Liberty and the
specification's 3 mW each. The figures written to ``runs/signoff.csv`` were
not compared with earlier ones, since there were none. The layout of this
run was then replaced by the resized filter of 7ad44f6 (*Filter sign-off on
its resized core*).
