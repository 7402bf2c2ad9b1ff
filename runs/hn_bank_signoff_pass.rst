Bank sign-off on its resized core
=================================

The bank of 7ad44f6, on its core sized for layout growth (*Partition cores
sized for layout growth*), went through a whole sign-off with ``--record``,
after the pending rows for its drop and for ``result_state[0]`` had left the
list. It is the first level to give ``SIGNOFF PASS``::

  PASS  structure    7 of 7 items passed, 63 s
  PASS  slack        36 of 36 items passed, 683 s
  PASS  ir           2 of 2 items passed, 1304 s
  PASS  drc          3 of 3 items passed, 1422 s
  PASS  mutants      2 of 2 items passed, 1558 s
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hn_bank-a0: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its worst items, from the run's report::

  setup/func/SS  0.019828 ns (at least 0), scan_in[0] to spare_0_0_sdfh_0/SI
  hold/func/FF   0.009729 ns (at least 0), u_ingress.g_evict[1].stored[13]$_DFF_P_/QN to u_ingress.g_evict[0].stored[13]$_DFF_P_/SI
  drop/VDD       0.25508 % (at most 0.5), 1.61 mV at u_payload.u_macro (154.796, 15.024)
  drop/VSS       0.25095 % (at most 0.5), 1.58 mV at u_payload.u_macro (154.796, 15.024)
  all mutants    96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)

==============================  ===========================  ===========================
Figure                          fbc4275                      7ad44f6
==============================  ===========================  ===========================
core (um)                       150.44 x 60.21               157.90 x 63.18
utilization                     50.6%                        46.0%
setup, slow (ps)                +20.4                        +19.8
hold, fast (ps)                 +7.6                         +9.7
drop, VDD and VSS               0.255%, 0.251%               0.255%, 0.251%
power (mW)                      9.80                         9.76
cell area (um2)                 4,314                        4,326
wire length (um)                165,660                      165,852
clock skew, port skew (ps)      pass                         47.4, 32.5
mutants caught, all, control    pass, the same survivors     29 of 30, 19 of 20
lines, branches covered         pass                         99.8%, 99.0%
checks passed                   26, two stale rows failed    27, SIGNOFF PASS
==============================  ===========================  ===========================

The larger core left timing, power and the drop where they were, and the
worst drop stays at the payload macro, now with its own M5 stripes. The one
surviving mutant of the whole set inverts the clock of an entry's allocation
gate at the write clock of ``u_payload.u_macro``, and the one of the control
set holds an entry's ``replay_waiting`` at 0.

Not checked here, as sign-off itself notes: the drc deck ran on 36 of the
die's 119 windows, ``fakeregfile_64x64`` is a black box taken as its LEF
pins, LVS traced the GDS to the cells' pins without device extraction, the
macro's power (6.48 mW of the 9.76 mW) and so the drop rest on its Liberty
and the specification's 1.5 mW, and five of 17,640 compare points of the
RTL check rest on 20,000 random cycles. The figures written to
``runs/signoff.csv`` were not compared with the earlier row.
