Bank payload macro straps and the bank's whole sign-off
=======================================================

The replay sign-off of bee8228 left the bank's static drop at 1.19% on VDD
and 1.17% on VSS, against the specification's 0.5%, at ``u_payload.u_macro``.
Sign-off charges that macro 6.48 mW, and only one or two of the core's M5
straps, at their 5.4 um pitch, cross it. The current reaches the macro's M4
stripes through those few vias.

At fbc4275 the macro grid gets M5 stripes of its own, 0.216 um wide every
1.08 um over each macro, joined to the M6 straps above, in any partition that
sets ``MACRO_STRAP_PITCH``. The bank sets it to 1.08 um and the filter does
not. The same commit lists ``result_state[0]`` under ``[[allow]]`` in the
bank's sign-off configuration, since a forwarding snoop is decided by bit 1 of
a way's state alone.

The bank went to GDS with that flow, on a core of 150.44 x 60.21 um. The
global route ended without overflow, detailed routing left no violation, and
the router read +20.8 ps of setup and +7.3 ps of hold after extraction, so
the repair after routing had nothing to do. The design area is 4,580 um2,
51% of the core.

The whole sign-off of that layout passed 26 checks. It failed only on the two
pending rows that had nothing left under them, which the run asks to remove::

  FAIL  structure    7 of 8 items passed, 58 s
          fail pending/unread_input: nothing fails under the pending row hn_bank:structure:unread_input: remove the row
  FAIL  ir           2 of 3 items passed, 1412 s
          fail pending/*: nothing fails under the pending row hn_bank:ir: remove the row
  SIGNOFF FAIL hn_bank-a0 (not signed off): 26 passed; failed: structure, ir; not applicable: frozen, antenna, rebuilt, levels, goals, faults

===========================  ========================  ========================
Figure                       replay sign-off, bee8228  this run, fbc4275
===========================  ========================  ========================
drop, VDD and VSS            1.19%, 1.17%              0.255%, 0.251%
setup, slow (ps)             +17.2                     +20.4
hold, fast (ps)              +7.7                      +7.6
power (mW)                   9.80                      9.80
cell area, core (um2)        4,317 of 9,058            4,314 of 9,058
wire length (um)             165,453                   165,660
checks passed                26, open: structure, ir   26, failed: the two rows
===========================  ========================  ========================

The drop fell to half the limit, close to the 0.26% of the trial in *Bank on
the replay RTL and its sign-off*. Setup gained 3.2 ps, and hold and power
stayed where they were.

Not checked here: the drc deck ran on 36 of the die's 112 windows, the
``fakeregfile_64x64`` macro is a black box taken as its LEF pins, LVS traced
the GDS to the cells' pins without device extraction, and the macro's power,
hence the drop, rests on its Liberty and the specification's 1.5 mW. The
layout of this run was then replaced by the resized bank of 7ad44f6 (*Partition
cores sized for layout growth*).
