Integration of the slice
========================

``hn_slice`` is delivered as a hard block of 825.93 by 166.32 um on ASAP7,
with its four ``hn_bank`` and one ``hn_filter`` partitions merged into its
layout. It is supplied through flip-chip bumps on its own M9, takes the main
clock ``clk`` and the CHI channels on its west edge at the mesh crosspoint,
and the management clock, register port and scan on its east edge. A
core-pair tile and the LLC data slice abut its north and south edges, which
carry no signal pins. What the ports do is specified in *Interface of the
slice*, and how the outline, channels, tree and grid were derived in
*Floorplan, clocking and power*.

The figures below come from the A0 layouts that passed their whole
sign-offs, the partitions' of 764d208 and the top's of ef7a7af, and from the
views written from them at d1cd41d. Each names its source.

Pins
----

Every signal pin stands on the die edge, on M4 (0.084 by 0.024 um) or M6
(0.069 by 0.032 um), and the pins of a bus are in bit order, 0.096 um apart
on the west edge. The table is read from the routed top database of ef7a7af.
The y span runs from the lowest pin's lower edge to the highest pin's upper
edge, with the die's lower left corner at 0, 0.

=====================  =====  ======  ====  ====  ===================
Group                  Pins   Edge    M4    M6    y span (um)
=====================  =====  ======  ====  ====  ===================
``chi_req_out_*``      130    west    128   2     8.768 to 29.928
``chi_snp_out_*``      98     west    96    2     34.032 to 43.232
``chi_req_in_*``       130    west    129   1     64.656 to 79.368
``rst_n``              1      west    1     0     81.552 to 81.576
``clk``                1      west    0     1     84.800 to 84.832
``chi_rsp_in_*``       66     west    64    2     86.544 to 92.616
``chi_rsp_out_*``      66     west    64    2     155.184 to 161.256
``scan_en``            1      east    0     1     8.640 to 8.672
``scan_in``            33     east    33    0     76.560 to 79.656
``scan_out``           33     east    33    0     79.728 to 82.824
``reg_*``              76     east    43    33    91.536 to 95.784
``mgmt_clk``           1      east    1     0     92.304 to 92.328
``mgmt_rst_n``         1      east    1     0     92.400 to 92.424
=====================  =====  ======  ====  ====  ===================

==========  ===========  ====  ====  ===========================================
Edge        Signal pins  M4    M6    Supply pins (VDD and VSS each)
==========  ===========  ====  ====  ===========================================
west        492          482   10    13 ends of M8 straps
east        145          111   34    13 ends of M8 straps
north       0                        33 ends of M9 straps
south       0                        33 ends of M9 straps
die area                             99 bumps on M9
==========  ===========  ====  ====  ===========================================

The CHI groups each hold their flit, flit valid and link credit pins (the
credit pin runs against the channel's direction).

Clocks
------

``clk`` enters on M6 at the spine's height and ``mgmt_clk`` on M4 beside the
register port. The chip's tree must deliver each clock to its pin early by the
block's insertion delay, so that the block's port registers are clocked with
the crosspoint's and the register master's flip-flops. The insertion delays
below are the ``min_clock_tree_path`` and ``max_clock_tree_path`` of the A0
timing models that ``make handoff-a0`` wrote at d1cd41d, for a rising edge with
a 20 ps transition at the pin. The partitions' rows apply only to a flow that
places the partitions on their own views.

===============  ============  ============  ============  ============
View             Pin           SS (ps)       TT (ps)       FF (ps)
===============  ============  ============  ============  ============
``hn_slice``     ``clk``       765 to 856    562 to 623    435 to 490
``hn_slice``     ``mgmt_clk``  102 to 115    73 to 82      56 to 63
``hn_bank``      ``clk``       219 to 258    157 to 184    119 to 143
``hn_filter``    ``clk``       343 to 419    251 to 306    190 to 240
===============  ============  ============  ============  ============

The top's whole sign-off at ef7a7af gave a clock latency of 853 ps, a clock
skew of 66.3 ps, and a skew of 22.7 ps at SS between the 340 port registers.
The two clocks are asynchronous, so the chip needs no phase relation between
them. In shift mode both pins carry the tester's 100 MHz shift clock.

Port budgets
------------

The budgets are the specification's. They are timed at SS (0.63 V, 100 C)
with 5% OCV, 35 ps of setup and 10 ps of hold uncertainty, and count from the
mean clock arrival at the block's registers, not from the clock pin. An input
budget is the time that the outside may take after the clock edge at those
registers, and an output budget the time that the outside needs before the
next edge. Every CHI flit input and output is registered at the top with no
logic between pin and flip-flop (*Interface of the slice*, *Ports*).

==============================  =====  ==============  ==============  ============
Ports                           Mode   Input, ns       Output, ns      Clock
==============================  =====  ==============  ==============  ============
``chi_*``                       func   0 to 0.450      0 to 0.500      ``clk``
``reg_*``                       func   0 to 5.0        0 to 5.0        ``mgmt_clk``
``scan_in``, ``scan_out`` 0-31  func   0 to 0.111      0 to 0.111      ``clk``
``scan_in``, ``scan_out`` 32    func   0 to 2.0        0 to 2.0        ``mgmt_clk``
every port                      shift  0 to 5.0        0 to 5.0        of its logic
==============================  =====  ==============  ==============  ============

The block assumes a ``BUFx4_ASAP7_75t_R`` driving each clock pin, a
``BUFx2_ASAP7_75t_R`` driving every other input and 5 fF on every output, so
longer wires outside must be buffered by the chip. ``scan_en`` must be low in
the functional mode, where the constraints hold it at 0. Both resets are
asynchronous at their pins. The path from each reset pin is bounded at one
``clk`` period and has no hold check, because the synchronizers take care of
the release.

Supply
------

The block draws VDD and VSS from 198 bumps on a 25 um lattice, 33 columns by
6 rows centred on the die, at x = 12.965 + 25 i and y = 20.66 + 25 j um. A
bump is VDD where i + j is even and VSS otherwise, so each rail's bumps stand
50 um apart along a row or a column. Every bump column has a VDD strap on M9
2.8 um west of the bump centres and a VSS strap 1.2 um east of them, both
1.6 um wide. A 16 um pad lands on the strap of its own net, and the abstract
shows each bump as the 1.6 by 16 um piece of strap under the pad. The M8
straps, also 1.6 um wide, run east to west with VDD and VSS alternating every
6.25 um. The M9 straps run to the north and south edges and the M8 straps to
the west and east edges, where they are pins of the abstract, so that a
neighbour's grid can join them. The grid below M8 and the drop's derivation
are described in *Floorplan, clocking and power*, *Power*. Sign-off takes
each bump as four source points along its M9 strap under the pad, generated
from the floorplan's bump list into ``signoff/hn_slice.bumps.toml`` (``make
hn_slice-bumps``).

The block takes the whole static IR-drop limit of 3% per rail from the bumps
to the cells: 2.5% for the top's grid and 0.5% for each partition's grid,
whose drops add. The chip must therefore bring the nominal supply to the
bumps, with its own package and bump drop outside this budget. The measured
drops of each level and their sum are in *Verbena-HN slice*, *Sign-off*. The drops take 3 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeregfile_64x64``, as the specification sets.

Views
-----

The abstract (LEF) of each level is written by the layout tool's
``write_abstract_lef -bloat_occupied_layers`` from the routed database. It
carries the outline, every signal pin, the supply pins above, and an
obstruction over the whole die on every layer that the level uses: M1 to M9
for the top, and M1 to M6 for the partitions. Nothing outside may route over
the block.

The timing models (Liberty) are written by ``write_timing_model`` from the
routed database with its extracted parasitics and propagated clocks, in one
session for each corner, since a session with several corners would give the
fast model the slow clock-to-output and hide hold misses. They model the
functional constraints without their ``set_driving_cell`` lines, with port
delays counted from the mean clock arrival as in sign-off and the clock
counted from the pin. Each holds setup and hold at the inputs, clock to
output at the outputs, the insertion delays of the clock pins, and pin
capacitances. The top's model is built on the partitions' models of the same
corner.

The models leave out these:

* The shift mode. It must be timed on the netlist, the parasitics and the
  shift constraints.
* Path exceptions with ``-through`` or ``-to``, which the model writer drops.
  The top's model therefore holds ``rst_n`` to the management half of the
  register crossing at a ``mgmt_clk`` setup instead of its 10 ns bound, which
  is pessimistic.
* ``scan_en`` in the top's model, where it is held at 0. The partitions'
  models keep it free, as their layout flow does.
* Power, noise and any corner beyond SS, TT and FF.

The SRAM macros have one Liberty view each, which every corner reads, so the
TT and FF timing of paths through the bank's and the filter's macros are
estimates. ASAP7 has one set of extraction rules, so one SPEF serves every
corner.

Neighbours
----------

The block assumes the following of its neighbours:

* The CHI link partner at the mesh crosspoint is reset by the same main reset
  ``rst_n``, so that both ends of every link restart their credit counts
  together (*Interface of the slice*, *Link credits* and *Resets*).
* ``mgmt_clk`` is asynchronous to ``clk``, and the register master uses the
  four-phase handshake of *Interface of the slice*, *Register port*.
* The core-pair tile and the LLC data slice abut the north and south edges
  and expect no pins there.
* The chip holds ``scan_en`` low outside scan shift, and the tester shifts
  the 33 chains at 100 MHz, chain 32 on ``mgmt_clk`` and the others on
  ``clk``.
* In the shift mode ``scan_en`` is timed from its pin, with 5 ns of the
  10 ns shift period outside the top (4 ns at a partition's pin). At SS
  it reaches every scan flip-flop and clock gate test enable with 3.191 ns
  to spare at the top, so it settles within about 1.81 ns of the pin,
  setup included; the partitions keep 3.375 ns (bank) and 3.012 ns
  (filter) of their 4 ns (whole sign-off runs of 41f8eab's layouts,
  *Snoop response states and scan enable timing* in *Runs*). The tester
  must leave at least 5 ns between a change of ``scan_en`` at the pin
  and the next ``clk`` or ``mgmt_clk`` edge.

Hand-off files
--------------

``make handoff`` writes both steppings, ``make handoff-a0`` and ``make
handoff-a1`` one each. Every level has a folder ``build/handoff/STEPPING/LEVEL``
with these files, and nothing of it is committed.

=========================  ==================================================================
File                       Content
=========================  ==================================================================
``LEVEL.gds``              final layout, the top's with the partitions' layouts merged
``LEVEL.lef``              abstract
``LEVEL_slow.lib``         timing model at SS, 0.63 V, 100 C
``LEVEL_typical.lib``      timing model at TT
``LEVEL_fast.lib``         timing model at FF
``LEVEL.v``                routed netlist
``LEVEL.spef``             extracted parasitics of the level's own nets
``LEVEL_func.sdc``         functional constraints
``LEVEL_shift.sdc``        scan shift constraints
``manifest.txt``           SHA-256 of every file, checked by ``sha256sum -c manifest.txt``
=========================  ==================================================================

In the top's GDS each partition is drawn from its own routed GDS. The vias
and fill that a partition's DEF made are cells named after the partition
(``hn_filter_VIA_VIA23_1_2_36_36``), apart from the top's vias of the same
rule, and each library cell is drawn once, from the cell libraries
(``flow/merge_input.py``).

The views come from the same script as the partitions' views that the top is
built on, and the A0 hand-off's slow and fast partition views and abstracts
are byte for byte those of ``build/views``. The A1 top keeps the A0 top's
database, so its views read that database with the A1 parasitics and the A1
partitions' models. ``build/handoff/a1/eco`` holds the two RTL patches of
the A1 changes and the ECO scripts that apply them to the routed databases
(*Plan of the slice*, *A1 stepping*).

``make xor`` compares every layer below M1 of the A1 layout with A0's at each
level, flattened, and fails on any difference. The layers are the platform's
front-end, implant, local interconnect and cell boundary layers, with any
layer below M1's number that either file holds. Its report gives each layer's
shape counts and XOR area. ``make fault-xor`` shows it failing on a copy of the A0
bank with one flip-flop moved by one site. On A0 against itself at d1cd41d
the comparison took 28 s for the bank, 39 s for the filter and 115 s for the
top (170 million shapes), on four threads.

Both constraint files source the sign-off helper ``/opt/signoff/sdc.tcl``
for ``at_mean_arrival``. A flow without it must replace those references with
plain ``-clock`` options and the insertion delays above.

``make handoff-a0`` ran at d1cd41d on the A0 layouts in 51 s. ``make
handoff-a1`` ran in 71 s on the A1 layouts that 6c127a8 builds, and ``make xor`` found
the base layers of all three A1 levels identical to A0's (16 layers; 5.9
million shapes in the bank, 15.3 million in the filter and 170 million in
the top). Without an A1 database each stops and names the missing file.

Known limits
------------

* Both steppings are signed off at every level on the ECO-ready layouts in
  release 1.0 (*Verbena-HN slice*, *Sign-off*). At SS the partitions' views
  carry a minimum period of 1,080.3 ps (the bank) in both steppings, against
  the period of 1,111 ps.
* The top's drc check ran on the 283 windows of the die's 1,411 that it
  draws, and leaves out 17 rules that stock blocks break too. Its levels
  check does not apply, and the slice is timed across the partitions by the
  own flat check alone (*Closure of the top*, *Not checked here*).
* The sign-off configurations do not yet list the RTL of b2b0869 as frozen.
