A1 kept entries on an ECO-ready bank
====================================

Release 1.0 left the A1 bank 161.3 ps short of setup at SS (*A1 kept entries
on the bank*). Its patch gated the late end of each cone with x1 spares of
the uniform 16 um grid, so that the kept entries' valid bits and the flags
reached the read grant request through four spare gates at 30 to 130 ps
each, after A0's accept had already formed. The A0 bank is not released, and
the change is known, so A0's layout was rebuilt for the patch and the patch
rewritten to gate the change where its inputs arrive early.

Cause
-----

In the routed A0 bank the inputs of the change arrive at very different
times (slow corner, ps from the clock edge at the bank's clock pin):

==========================================  =======  ========
A0 point                                    Arrival  Required
==========================================  =======  ========
margin, valid of entries 30 and 31, class   370-380  n/a
request and credit terms of the accept gate 483-588  629-686
zero test of the margin (accept gate)       522      690
accept_new                                  639      762
read grant request (``any_read_n``)         639      765
==========================================  =======  ========

The old patch read A0's zero test of the margin and ``accept_new`` and put
spare gates after them. Every room term that the change adds is a function of
registers, and the zero test is slow only because A0 builds it as a chain of
AND2 gates.

Fix
---

The patch forms the accept gate's room and the two read rooms from the
registers in four levels, with h = margin >= 4 and q = margin >= 3::

  room            = h | q | (m1 | m0) & !(write_n & kept_open_1) | m1 & !(write_n & kept_open_2)
  read_room       = h | q | (m1 | m0) & !kept_open_1 | m1 & !kept_open_2
  read_grant_room = h | m1 & !kept_open_1 | q & !kept_open_2

A read room implies the room of the request in the stage, so the read grant
request replaces ``read_room & !accept_new`` by ``read_room & !(request &
!credited)``, read from the accept gate's other two inputs. A0's read request
then passes one inverter and one NAND2 of the patch. ``make
hn_bank-a1-eqcheck`` proves the patched netlist equal to the A1 sources.

The A0 layout (``flow/hn_bank/eco_points.tcl``, ``eco_margin.sdc``) was made
ready for this patch:

* After global placement the loads of accept and accept_n that reach only
  the entry groups, 26 and 10 of them, move to ``accept_n_alloc_buffer`` and
  ``accept_alloc_buffer``. A1 moves only these two input pins.
* Nine spare clusters stand at the points, each holding exactly the cells
  that the patch's hand-placed gates (``u_last_CLUSTER_*``) take there. The
  grid stays for coverage, and the six-kit clusters beside ``u_grants`` and
  entries 30 and 31 were dropped.
* Global route repairs to 65 ps inside the period through the read grant
  request and 75 ps through the zero test, and the margin is taken out before
  the stage writes its constraints.

Margin
------

The margin is the patch's delay at each point, measured in the layout of the
form before it (the fifth below) and rounded up. The read grant request took
65 ps more than A0's (651 to 716), an inverter beside A0's driver and a NAND2x2
beside its loads. The patch's room reached the accept gate 72 ps after A0's
zero test (550 to 622). The constraint is ``set_max_delay`` of the period less
the margin, through the net of each point, sourced as ``PRE_GLOBAL_ROUTE_TCL``
and removed by ``unset_path_exceptions`` in ``POST_GLOBAL_ROUTE_TCL``, which
fails if a ``set_max_delay`` is left in what the stage would write. That check
failed as it must when the list lost a net before removal (``eco margin: a
max delay is left in the constraints``). No ``set_max_delay`` stands in any
stage's SDC, ``6_final.sdc``, the views (built from
``constraints/hn_bank/func.sdc``) or sign-off's effective SDC. ORFS's
``updated_clks.sdc`` of global route, which nothing here reads, holds the two
lines, since it is written before the last hook.

Forms
-----

Each form was built from synthesis with ``make THREADS=8 hn_bank-gds
hn_bank-a1`` and judged in the flow's final report at SS.

====  ===============================================================  =======  =======
Form  Change                                                           A0       A1
====  ===============================================================  =======  =======
1.0   grid spares, late end of each cone (release 1.0)                 +23.5    -188.5
1     split accept buffers, clusters, room from registers              +20.1    -41.8
2     grant request from the accept gate's terms; margin 50 and 20     +20.2    -36.6
3     far registers read through a gate beside them                    +17.2    -15.0
4     x3 and x4 inverters on the long wires; margin 60                 +16.2    -55.4
5     index, kept allocation and clock gate by hand in a cluster       +20.7    +20.7
6     margin sized from form 5: 65 and 75                              +28.9    +28.9
====  ===============================================================  =======  =======

Form 1 waited on ``accept_new``, which waits on the room. In forms 1 and 2
the patch's wires from the kept entries' valid flops and the class flop, 40 to
75 um each, loaded those flops' QN pins and put them 60 to 75 ps late. In
form 4 synthesis had mapped the payload index and the kept entries'
allocation into nine levels of grid spares, 80 to 120 ps each, between the
class flop and the clock gate of entries 24 to 31.

Timing at the patch's points
----------------------------

Form 6, slow corner, in ps, from the routed A0 and A1 databases with their
own parasitics and ``constraints/hn_bank/func.sdc``:

===========================  =======  ========  =====  =======  ========  =====
Point                        A0 arr.  required  slack  A1 arr.  required  slack
===========================  =======  ========  =====  =======  ========  =====
room at the accept gate      522.0    689.8     167.8  617.9    654.4     36.5
accept gate output           641.1    738.7     97.6   702.9    733.8     31.0
accept_new                   639.0    762.0     123.0  689.8    764.8     75.1
read grant request           638.7    764.5     125.8  721.8    758.2     36.4
accept of entries 0 to 29    735.1    929.7     194.6  854.3    929.9     75.6
allocation of entry 30       897.2    1083.8    186.6  920.4    1051.7    131.3
allocation of entry 31       884.7    1106.3    221.7  919.9    1062.1    142.2
payload index, worst bit     987.1    1123.2    136.1  1027.2   1115.8    88.6
clock gate, entries 24-31    1023.7   1141.2    117.5  1066.5   1144.0    77.4
flag flops' data             n/a      n/a       n/a    1058.2   1284.6    226.4
===========================  =======  ========  =====  =======  ========  =====

The A1 bank's worst path is then A0's own (``u_ingress.g_held``), the
patch's points keep 31 ps or more, and the registers that the patch reads
lose 27 to 39 ps of their QN slack to its gates beside them.

Spares
------

The patch takes 84 gates and two flip-flops, 86 of the 881 spare cells: all
71 cells of the nine clusters and 15 gates of the grid (six INVx2, five
NAND2x1, four NOR2x1). 795 stay free. The flags sit on
``spare_room1_sdfh_15`` and ``spare_room1_sdfh_16``, which take the A1
registers' names. 135 nets were routed again.

Sign-off
--------

The layouts were built from the working tree that became c5255fa. A clean
clone of e672a67, whose later commit changed only comments, built them again
with ``make THREADS=8 hn_bank-gds`` and ``make THREADS=8 hn_bank-a1`` into an
empty build folder, to the same DEF byte for byte (the GDS differ only in
their date stamps). Both went through the checks that the change could move,
each with ``signoff run signoff/hn_bank.toml`` and its own ``--out``: A0 with ``--only
slack,electrical,placement,ir``, and A1 with ``-D stepping=a1 --only
slack,electrical,frozen``::

  PASS  placement    4 of 4 items passed, 14 s
  PASS  electrical   13 of 13 items passed, 152 s
  PASS  slack        36 of 36 items passed, 152 s
  PASS  ir           2 of 2 items passed, 520 s
  SIGNOFF PARTIAL hn_bank-a0 (not signed off): 4 passed

  PASS  frozen       8 of 8 items passed, 119 s
  PASS  electrical   13 of 13 items passed, 203 s
  FAIL  slack        36 of 37 items passed, 204 s
        fail pending/setup/func/SS: nothing fails under the pending row hn_bank-a1:slack:setup/func/SS: remove the row
  SIGNOFF FAIL hn_bank-a1 (not signed off): 2 passed; failed: slack

Every timing item of the A1 bank passes. The one failed item is the pending
row of the A1 bank's setup miss, which no longer has a miss under it.

==============================  ========================  ==========================
Figure                          A0                        A1
==============================  ========================  ==========================
setup, SS                       +24.7 ps                  +26.1 ps
hold, FF                        +5.0 ps                   +5.0 ps
electrical                      13 of 13                  13 of 13
frozen                          n/a                       8 of 8, the two renamed
                                                          spare flip-flops excepted
utilization                     45.8% of the core         as A0
drop, VDD and VSS               0.361%, 0.346%            not run (no cell moves)
spares (``check-spares``)       2.66%, 10.6 um to a flop  86 of 881 used
                                and 9.7 um to a gate
equivalence                     n/a                       ``make hn_bank-a1-eqcheck``:
                                                          EQUIVALENT
base layers (``make xor``)      n/a                       identical on 16 layers,
                                                          5,899,813 shapes
==============================  ========================  ==========================

At release 1.0 the figures were A0 +24.1 and +5.3 ps, A1 -161.3 and +5.3 ps,
and drop 0.361% and 0.346%.

A third run on the A1 layout, ``--only rtl,equiv,gatesim``, passed rtl (7 of
7, five of 17,646 compare points on random cycles) and gatesim (24 of 24),
and left equiv open on its pending row alone: ``count_value[1:4]``
undecided against the A1 synthesis, as at 1.0. On the A0 layout, whose
netlist gained the two accept buffers, ``--only rtl,equiv`` passed both
(equiv 6 of 6, rtl 7 of 7).

Not run or not met
------------------

* ``hn_bank-a1:slack:setup/func/SS`` in ``signoff/pending`` is now stale
  and fails the slack check of the A1 bank until it is removed.
* No whole sign-off ran on either stepping: drc, lvs, mutants, structure,
  the clocks and the record check were not run here, nor gatesim on A0.
* The bank's views, the top and the flat timing were not built again on the
  new bank. ``runs/signoff.csv`` and the README keep the figures of 1.0.
* The patch synthesis warns (FLOW-064) that in runs from power-up the payload
  index's cells give x where the text has a value, since both arms of a
  choice agree. Sign-off's gate simulation of A1 passed from every start.
