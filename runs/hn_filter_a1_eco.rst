A1 update priority on the filter
================================

The update priority was patched into the routed A0 filter of 764d208 with
``make hn_filter-a1`` (``eco/filter_update_priority.tcl``), one patch for each
of the four groups. Each patch takes over the roots of the group's four
lookup wants and gates them with the update priority, which it forms from the
four update queues' counts, the acknowledge queue's room and the four update
wants.

=============  =====  =========  ====  =====  ====  =================  =====================
Group          NAND2  NOR2       INV   AOI22  XOR2  Nets of the patch  Farthest from middle
=============  =====  =========  ====  =====  ====  =================  =====================
``u_group0``   16     19         12    1      1     45                 90.4 um
``u_group1``   19     21         7     0      1     44                 90.2 um
``u_group2``   17     17         11    1      1     43                 118.2 um
``u_group3``   16     19         12    1      1     45                 75.4 um
=============  =====  =========  ====  =====  ====  =================  =====================

193 of the filter's 2,400 spare cells are used, and 328 nets were routed
again. The whole sign-off of the A1 layout (on the working tree that became
the commit of this record) gave:

==========================  ======================  ===========================
Figure                      A0 (764d208)            A1
==========================  ======================  ===========================
frozen                      n/a                     7 of 7: no cell added,
                                                    removed, resized or moved
base layers (``make xor``)  n/a                     identical on 16 layers,
                                                    15,345,960 shapes
setup, SS                   +15.3 ps                -284.8 ps, 380 of 16,728
                                                    endpoints, TNS -53.5 ns
hold, FF                    +10.3 ps                +10.1 ps
slew                        pass                    13 patch input pins over
                                                    0.32 ns, worst 0.418 ns
drop, VDD                   0.459%                  0.459%
port register skew          24.7 ps                 25.2 ps
equiv (against the A1       n/a                     28 of 2,224 macro inputs
synthesis)                                          undecided
rtl                         pass                    pass
bench, gatesim, coverage,   pass                    pass
drc, lvs, ir, mutants
==========================  ======================  ===========================

The A1 netlist is proved equal to the A1 sources by ``make
hn_filter-a1-eqcheck`` (mode replace, scan_en held low).

That whole run wrote no figures to ``runs/signoff.csv``. A later run of the
checks that give them (``--only`` size, placement, parasitics, slack,
corners, bench, routing, power and exceptions, with ``--record``, on the
layout of 940948f) wrote the row: setup -284.8 ps and hold +10.1 ps as
before, 97.2 mW, 652,310 um of wire.

Timing
------

The worst path runs from ``u_group3.u_ack_queue.count[0]`` through the
patch's room check, the update priority and the want's root into the read
tag::

  0.6743 ^ u_group3.u_ack_queue.count[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   26.6 fF, 415 ps slew
  0.7768 v spare_7_1_nor2_5/Y (NOR2x1_ASAP7_75t_R)
  0.9589 v spare_6_1_xor2_9/Y (XOR2x2_ASAP7_75t_R)
  1.1342 v spare_near_1_1_nand2_3/Y (NAND2x1_ASAP7_75t_R)
  1.2086 v _32046_/Y (OA211x2_ASAP7_75t_L)
  1.7166 v u_group3.read_way_tag[21]$_DFF_P_/D
  -0.2848   slack (VIOLATED)

The wants' roots had 36 to 70 ps of slack in A0, and the patch puts two
spare gates between each root's A0 driver and its loads. The update priority
itself comes from registers and update wants that lie 75 to 120 um from the
roots, through x1 gates. Three forms were tried, each judged in the flow's
final report:

=========================================================  ===========
Form                                                       Setup, SS
=========================================================  ===========
A0's acknowledge room and update-want nets tapped, gates   -682 ps
placed from the inputs onward
acknowledge room formed from its registers, the four       -393 ps
update wants tapped one by one, gates placed from the
outputs back
the same, each gate placed between its loads and the       -304 ps
frozen cells that drive it (this layout)
=========================================================  ===========

The first form tapped an update-want net that arrives at 1,063 ps in A0,
after the wants' required time. The slew misses are register outputs that
now run to the patch's first gates.

Open
----

* Setup at SS misses by 284.8 ps, and 13 pins break the slew limit. Both
  follow from adding gates and long wires to the lookup request path, the
  filter's worst path in A0, with spare cells that stand far from it.
* A fourth form was worked out on paper and not built. The count and room
  part of the priority reads only registers, so it could be held in a spare
  flip-flop loaded from its next state. That next state depends late in the
  cycle only on whether an update read is granted, and its value with a
  grant implies its value without one, so one AOI gate after the grant would
  form it. The A0 arrivals say that it would not close: the grant reaches
  the read registers about 15 ps before their required time, so the new
  flip-flop would miss by about one gate delay, and the update wants, which
  arrive at 745 ps from the set lock's compare, would still pass through
  spare gates into every want's root.
* Sign-off's equiv against the A1 synthesis leaves 28 write-data parity bits
  undecided. The patch does not reach them. Their trees take another form in
  the A1 synthesis than in the A0 layout, although A1 is synthesized like
  A0. The rtl check, and ``make hn_filter-a1-eqcheck`` against the A1
  sources, pass.

The A0 filter was later laid out for this change, with clusters at its
points and a margin on the want roots, and the patch rebuilt on it (*Filter
A0 laid out for its A1 update priority*).
