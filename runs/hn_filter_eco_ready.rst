Filter A0 laid out for its A1 update priority
=============================================

The A1 update priority failed setup on the filter by 284.8 ps (*A1 update
priority on the filter*). Its gates stood on a grid of x1 spares up to
118 um from the points they serve, the acknowledge queue's count drove a far
spare at 415 ps of slew, and the clusters laid at closure stood beside the
update queues rather than at the lookup want roots, where the change lands.
Since A0 is not released and the change is known, the A0 filter was laid out
again for it, and the patch rebuilt on the new layout. The rule stays the
one of the same cycle (*Plan of the slice*, *Update priority*).

Each figure below comes from the layouts of 21fad93, built with ``make
THREADS=8 hn_filter-gds`` and ``make THREADS=8 hn_filter-a1``. Arrival, required and slack at the points come from a timing
session of the layout tool on each routed database with its extracted
parasitics, the slow corner's Liberty and ``constraints/hn_filter/func.sdc``
(not the layout's margin), with clocks propagated.

Where the priority is late
--------------------------

The priority reads two kinds of term. The waiting count and the acknowledge
room read only registers: the update queues' counts, the acknowledge queue's
count and the update flags of the read and write stages. Their next state
depends on the cycle's grant, which reaches the read registers only just in
time, so they cannot be held in spare flip-flops and are formed from the
registers in the cycle. The update wants come from the set lock's compare at
700 to 800 ps, and the lookup wants at their roots at 800 to 890 ps. The
patch therefore forms the early part beside its registers and sends it to
the roots behind strong buffers, joins the update wants by pairs, and puts
one gate beside each root (an AO221x2 where the root holds its want as the
complement, else an OA221x2). The late root passes through that gate alone,
and the update wants through two.

Layout
------

The flow finds the points by query (``flow/hn_filter/priority_points.tcl``),
by the registers that each net depends on, both after global placement and
in the patch script, so that the names that repair gives or changes never
reach a script. The patch script also reads each root's polarity by
evaluating it on random register states with its bank's head empty, and
stops unless the count and polarities are those each group's patch was built
for (``eco/eco.mk``).

After global placement each group gets SLVT clusters
(``flow/hn_filter/spare_clusters.tcl``) in place of the kits beside the
update queues, and each gate of the patch comes from its group's cluster for
its part (``eco/filter_update_priority.tcl``):

=============  =====================================================  ==========
Cluster        Cells                                                  Beside
=============  =====================================================  ==========
want           5 AO221x2, 5 OA221x2, 3 NAND2x2, 3 NOR2x2, 3 AND2x2,   want roots
               2 OR2x2, 2 INVx2, AO21x2, AO22x2
count (two     9 AND2x2, 9 OR2x2, 12 NAND2x2, 8 NOR2x2, 4 INVx2       update
rows)                                                                 counts
ack            2 NOR2x2, XOR2x2, XNOR2x2, 2 INVx2, 4 BUFx6f           acknowledge
                                                                      queue
read           2 NOR3x2, 2 OAI21x1, 3 BUFx6f                          read stage
=============  =====================================================  ==========

The grid of 216 kits stays for coverage. No cluster holds a flip-flop, since
the patch holds no register.

The acknowledge queues stand at the west edge (x 30 to 42 um), beside the
acknowledge lanes that they drive to the ports, 100 to 170 um from the want
roots (x 140 to 200 um). They were not moved toward the roots: their lanes
would then cross the filter, and the early part, sent behind a BUFx6f,
reaches the roots at 780 to 840 ps, within the roots' own arrival. The
update counts stand 10 to 31 um from the roots.

Margin
------

The gate on a root costs 30 to 40 ps from its C input at SS with the root's
loads (AO221x2 and OA221x2 at SLVT; 31 to 39 ps from root to gate output in
the table below, wires included), and its wires up to 9 um a few more.
The layout therefore times every path through a want root against the period
less 45 ps (``flow/hn_filter/margin.tcl``, a ``set_max_delay`` through the
roots found by query). It is applied before global placement and before
global routing by the flow's hooks, and with the constraints that the tree
repair reads (``flow/hn_filter/implementation.sdc``, the filter's
``LEVEL_SDC``), and the routed stages inherit it. The sign-off, the partition
views and the hand-off read ``constraints/hn_filter/func.sdc`` alone. The
flow's own reports (``6_finish.rpt`` and the stages' slack) therefore show
the margin on those paths.

The first rebuild met setup but missed hold by 0.5 ps at sign-off, on a scan
hop from a spare flip-flop to ``u_group3.write_word[94]``, which the router's
repair had left at +2.5 ps in its own view. The layout now repairs hold
between registers against 5 ps more (a ``set_min_delay`` in the same file).
The same 5 ps as clock uncertainty added hold delay on the scan input ports
and cost them 12 ps of setup, so port paths keep the sign-off's hold.

Points, A0 and A1
-----------------

Lookup want roots at SS, each as arrival / required / slack in ps. The old
A0 is the layout that the flow of f222128 builds, whose roots have the 36 to
70 ps of slack that the previous record gives; its root names are those that
the previous record's points name. A1's figures are at the output of the gate on the root, with
its latest input named.

==========  ====  ============  ==================  =========  ==================  ==============================
Group       Bank  Old root      Old A0              Root       New A0              A1
==========  ====  ============  ==================  =========  ==================  ==============================
u_group0    0     _31930_       826 / 894 / +68     _31930_    863 / 979 / +115    899 / 979 / +79 (root)
            1     remap12181    843 / 913 / +70     _31980_    884 / 998 / +113    923 / 997 / +74 (root)
            2     remap12183    850 / 918 / +68     _32024_    874 / 986 / +112    913 / 984 / +71 (root)
            3     _34866_       855 / 920 / +65     _34866_    887 / 1007 / +120   924 / 1006 / +82 (root)
u_group1    0     remap8177     863 / 919 / +56     _36020_    861 / 951 / +90     885 / 952 / +67 (root)
            1     _36115_       837 / 892 / +56     _36115_    855 / 939 / +84     886 / 940 / +53 (root)
            2     _36068_       848 / 905 / +57     _36068_    856 / 955 / +99     879 / 956 / +77 (root)
            3     _35976_       863 / 906 / +43     _35976_    864 / 964 / +99     898 / 963 / +65 (root)
u_group2    0     remap8222     854 / 904 / +49     _33203_    859 / 981 / +123    890 / 981 / +91 (root)
            1     _33273_       824 / 876 / +52     _33273_    805 / 952 / +147    879 / 952 / +72 (update wants)
            2     _33152_       839 / 879 / +40     _33152_    823 / 965 / +143    868 / 964 / +97 (early)
            3     _33158_       835 / 881 / +46     _33158_    858 / 968 / +110    899 / 965 / +66 (root)
u_group3    0     _31544_       818 / 854 / +36     _31544_    840 / 952 / +112    877 / 958 / +82 (root)
            1     remap12171    821 / 872 / +51     _31630_    878 / 979 / +101    917 / 989 / +72 (root)
                                                    _32161_    887 / 1118 / +232   925 / 1118 / +193 (root)
            2     _31676_       826 / 887 / +61     _31676_    880 / 981 / +101    909 / 980 / +71 (root)
            3     remap12167    823 / 887 / +64     _32045_    866 / 983 / +117    902 / 981 / +79 (root)
==========  ====  ============  ==================  =========  ==================  ==============================

The old patch took four roots a group, six of them gates that repair had
remapped (``remap*``). The query finds five in ``u_group3``: the want of
bank 1 has a second root (``_32161_``), which the old points left alone and
the new ones gate. Both A1 netlists are proved equal to the A1 sources, so
its loads see no difference.

At the other points of the new layout, at SS:

================================  ==================  ============================
Point                             New A0              A1
================================  ==================  ============================
update wants (16 roots)           702 to 794 ps,      slack +38 to +143
                                  slack +85 to +155
early part at the root gates      n/a                 780 to 837 ps
update wants joined by pairs      n/a                 753 to 839 ps
worst slew on a cluster pin       n/a                 212 ps
                                                      (``spare_g2_ack_xnor2_4/B``)
================================  ==================  ============================

Patch
-----

================  =============  ==========  ======  =========  =======  =====  ===========
Group             Two- and       Inverters   AND-OR  XOR, XNOR  BUFx6f   Total  Nets of the
                  three-input                                                   patch
================  =============  ==========  ======  =========  =======  =====  ===========
``u_group0``      29             5           6       2          5        47     43
``u_group1``      31             2           6       2          5        46     42
``u_group2``      31             3           6       2          5        47     43
``u_group3``      31             2           7       2          5        47     42
================  =============  ==========  ======  =========  =======  =====  ===========

The two- and three-input gates are NAND2, NOR2, AND2, OR2, one NOR3 and one
OAI21 a group, and the AND-OR gates AO21, AO22, AO221 and OA221, all x2 but
the OAI21x1. The four groups take 187 of the clusters' 336 gates, which
leaves 149, and no spare of the grid. 296 nets were routed again.

Trials
------

Each form below was a committed state of the flow or the patch, judged by the
layout tool's timing of the routed layouts at SS with ``func.sdc``, then by
sign-off where named.

==============================================================  ==========  ==========
Form                                                            A0 setup    A1 setup
==============================================================  ==========  ==========
clusters at the points, every gate from the nearest spare of    +9.6 ps     -264.0 ps
its kind, the early part left to synthesis
the same, each gate from its own group's clusters               +9.6 ps     -301.8 ps
the early part in kept parts, each from its cluster by name     +2.9 ps     +2.7 ps
(sign-off of A0: hold -0.5 ps)
the same, with 5 ps more hold as clock uncertainty in the       +20.4 ps    -9.2 ps
layout
BUFx6f drivers at the far clusters                              -12.3 ps    n/a, the
                                                                            count
                                                                            clusters
                                                                            too small
5 ps more hold between registers only, count clusters grown     +17.4 ps    +0.2 ps
the read stage's counts in one gate each (this layout)          +23.5 ps    +23.2 ps
==============================================================  ==========  ==========

In the first two forms synthesis formed the early part as it chose, and the
nearest-spare rule then placed its gates between registers 100 um apart,
some in other groups' clusters: an update count's flip-flop drove 36 fF at
559 ps of slew. With the parts kept and named, the acknowledge room's parts
still crossed to the roots behind x2 gates at up to 303 ps of slew and
arrived at 890 ps, after the roots; BUFx6f drivers at the far clusters
brought them to 780 to 837 ps. Synthesis had also put two inverters from the
count cluster on a net between two kept read gates, which the single NOR3
and OAI21 gates remove.

Sign-off
--------

``signoff run signoff/hn_filter.toml --only slack,electrical`` on the new
A0, and ``-D stepping=a1 --only slack,electrical,frozen`` on A1, each with an
``--out`` folder of its own::

  PASS  electrical   13 of 13 items passed, 214 s
  PASS  slack        36 of 36 items passed, 216 s
  figures: period_ns=1.111 setup_slack_ns=0.013398 hold_slack_ns=0.003635
  SIGNOFF PARTIAL hn_filter-a0 (not signed off): 2 passed; ...

  PASS  frozen       7 of 7 items passed, 203 s
  FAIL  electrical   13 of 15 items passed, 272 s
          fail pending/slew/func/SS: nothing fails under the pending row ...: remove the row
          fail pending/slew/shift/SS: nothing fails under the pending row ...: remove the row
  FAIL  slack        36 of 37 items passed, 273 s
          fail pending/setup/func/SS: nothing fails under the pending row ...: remove the row
  figures: period_ns=1.111 setup_slack_ns=0.015561 hold_slack_ns=0.004148

Every item of A1's slack and electrical checks passes. What fails are the
three pending rows that the old layout needed, under which nothing fails
now. The XOR is ``make xor-hn_filter`` and the proof ``make
hn_filter-a1-eqcheck``.

==========================  ======================  ==========================  ===========================
Figure                      Old A0 / A1             New A0                      New A1
==========================  ======================  ==========================  ===========================
setup, SS                   +15.3 / -284.8 ps       +13.4 ps                    +15.6 ps
                            (380 endpoints)         (``scan_in[3]`` to          (the same path)
                                                    ``stat_parity_set[5]``)
hold, FF                    +10.3 / +10.1 ps        +3.6 ps                     +4.1 ps
slew, SS                    pass / 13 pins over,    pass, worst 0.281 ns        pass, worst 0.281 ns
                            worst 0.418 ns          (``hold8545/Y``)            (the same pin)
frozen                      7 of 7                  n/a                         7 of 7: no cell added,
                                                                                removed, resized or moved,
                                                                                318 nets rerouted
base layers, by the XOR     identical on 16 layers  n/a                         identical on 16 layers,
                                                                                15,351,951 shapes
A1 against the A1 sources   pass                    n/a                         EQUIVALENT (mode replace,
                                                                                scan_en held low)
design area, utilization    29,010 um2, 54%         29,028 um2, 54%             29,028 um2, 54%
==========================  ======================  ==========================  ===========================

``--only placement,ir`` on the new A0 passed: the placement is legal with
taps within 12.4 um, and the drop is 0.459% on VDD and 0.395% on VSS
(0.459% and 0.377% before), against 0.5%.

The router's own view of the new A0, with its margin and its extra hold,
was +5.8 ps of setup and +4.4 ps of hold after its routed repair, and 23
tracks of global-route overflow with no detailed-route violation. Without the
margin the root paths have 84 to 147 ps of slack, against 36 to 70 ps in the
old A0.

Nets routed again
-----------------

The patch script counts the nets that it touched and that still exist after
routing: 296, the 187 nets that the patch creates (the internal nets of the
four patches and a net of its own for each of the 17 roots' A0 drivers) and
the 109 nets of A0 whose pins it changes (the roots, the tapped nets and the
clusters' tie nets). Sign-off's frozen check counts the nets whose wiring
differs between the start and final layouts, new nets included: 318. The 22
more are nets whose pins did not change but whose wires the detailed router
moved while it cleared its violations around the new wires, among them one
gated clock net (``clknet_0__09147_``), whose cells, places and sinks stay
as the clock tree check requires. The 187 spares' output nets that the
patch removes had no wires and count in neither figure. The old layouts'
328 and 355 are the same two counts; their 27 nets of difference were not
listed again, since those layouts are gone.

Open
----

* The whole sign-off of either stepping was not run: bench, gatesim,
  coverage, mutants, equiv against the A1 synthesis, rtl, drc, lvs, power,
  the partition views and the top's runs are left to the release run.
* The early part reaches the root gates of ``u_group2`` last (837 ps), from
  the acknowledge queue 185 um away, and the gate on ``_33273_`` waits for
  the update wants' pairs (839 ps). Both still leave +72 ps.
* The frozen check, like the old one, lets the router reroute nets that the
  patch did not touch, a gated clock net among them.
