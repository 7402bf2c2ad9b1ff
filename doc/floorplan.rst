Floorplan, clocking and power
=============================

The slice is a strip about five times as long as it is wide, because a
core-pair tile and the LLC data slice abut its long edges. The CHI channels and
the main clock enter on the west edge at the mesh crosspoint, and the register,
management clock and scan pins sit on the east edge. The long edges carry no
pins. The figures in this document come from the layout runs listed in
*Runs*, and each is rebuilt by the flow from the measured areas, so the
scripts hold no typed outline.

Partition sizes
---------------

Each partition's core is sized from its synthesized area at its target
utilization, counted as standard cells, taps and macros over the core (the
measure of OpenROAD's ``report_design_area``). The area counts every
flip-flop as its scan twin, the spare cells, five ``BUFx2`` for each macro
input as the hold buffers that the SRAM inputs need, and the growth of the
cell area from the scan netlist to the routed layout. The growth is that of
the clock tree, the repairs and the hold buffers on the scan shift paths,
measured on the routed partitions of fbc4275 at 11% of the cell area in the
bank and 13% in the filter. The flow writes the derivation of each run to
``core_size.txt``, and rounds the core up to the site and the row. The
figures below are those of the layouts of 7ad44f6.

====================  ==============  ===============
Item (um2)            ``hn_bank``     ``hn_filter``
====================  ==============  ===============
standard cells        3,734           4,843
macros                234             22,472
SRAM hold buffers     52              805
spare cells           93              121
growth                411             630
taps                  61              270
target utilization    46%             54%
core (um)             157.90 x 63.18  431.57 x 125.28
die (um)              160.06 x 65.34  433.73 x 127.44
routed design area    4,593           29,010
routed utilization    46.0%           53.7%
====================  ==============  ===============

The bank keeps the 2.5 to 1 proportion of its place in the bank rows. The
filter's width is set by its macro row: eight mirrored pairs of 16.72 um
macros around an 18 um pin channel each, with 10 um at each end, or 431.5 um.
Its area then sets the height. A pin channel narrower than 18 um leaves rows
beside the macros too short for taps. The 10 um at the west end holds rows in
which the lanes of ``u_bank0`` and ``u_bank2`` turn south beside the first
macro pair. With 2 um there, 436 lane nets met 348 tracks and the global
route failed (*Filter west edge gap and the filter's first whole sign-off*).

.. image:: images/hn_bank_routed.png
   :alt: routed bank, with the payload macro at the east end of its south edge

.. image:: images/hn_filter_routed.png
   :alt: routed filter, with its row of sixteen macros along the north edge

The routed bank and filter of d6a7be1, the ECO-ready A0 layouts, as drawn
from their final databases by ``make hn_bank-routed-image`` and ``make
hn_filter-routed-image``.

Top
---

======================  =================  =========================================================
Region                  Lower left (um)    Content
======================  =================  =========================================================
west region             0, 0               ingress, egress, clock entry (12.0 um wide)
``u_bank1``             24.192, 11.880     bank column 0, south row, mirrored (MX)
``u_bank0``             24.192, 89.100     bank column 0, north row (R0)
``u_bank3``             196.128, 11.880    bank column 1, south row, mirrored (MX)
``u_bank2``             196.128, 89.100    bank column 1, north row (R0)
``u_filter``            368.172, 37.632    filter, its top edge on the core's top edge
east region             813.930, 0         register block and scan pins (12.0 um wide)
======================  =================  =========================================================

The places are those of the floorplan of 2ac360c, on the partitions of
7ad44f6. The die is 825.93 by 166.32 um (aspect 4.97). Its height is two bank
rows and three channels (3 x 11.88 + 2 x 65.34 um), where each channel is the
12 um limit rounded down to the 0.27 um row. Its width adds the west region,
the two bank columns, the filter, the east region and the channels between
them. The west and east regions are sized from their units' area at 40% over
the die's height, with one channel's width as a minimum. Banks sit on a 0.432
um grid so that their M5 pins land on tracks, and the filter on a 0.192 um
grid for its M4 and M6 pins.

The filter is 127.44 um tall, so the south channel is 37.63 um tall under it.
That space holds top-level wiring and spare cells. It is not between two
partitions, so the 12 um limit on channels does not bind it.

Channels
--------

======================================  ==========  ==========
Channel (um)                            fbc4275     2ac360c
======================================  ==========  ==========
north, over ``u_bank0``, ``u_bank2``    11.880      11.880
spine, between the bank rows            11.880      11.880
south, under ``u_bank1``, ``u_bank3``   11.880      11.880
column, between the columns             11.988      11.880
filter, column 1 to ``u_filter``        11.988      11.988
======================================  ==========  ==========

Both columns are the own channel check on the routed top, which finds the
ten channels and holds each to the specification's 12 um.

Top-level signals cross the die only in the channels, because M7 runs
vertically and the partitions use M1 to M6. ASAP7 has six M2 tracks in each
0.27 um row, and the router derates M2 to M6 by a quarter and M7, which holds
no cell pin, by a tenth, so an 11.88 um channel offers about 523 usable tracks
along it. The loads below are counted from the global route of the placed top
of 2e7c21a, on every layer that a net crosses the cut on. Each bank's filter
lanes are 218 pins: lookups 47, updates 59, lookup and update credits 8,
eviction done 1, results 44, acknowledges 8, wakes 12 and evictions 39. A pair
of banks in one row brings 436 lane signals into the outer channel beside
column 1, against the plan's first estimate of about 150 a bank.

==================================  =====  =======  ======
Cut                                 Nets   Tracks   Usage
==================================  =====  =======  ======
spine, west end                     388    523      74%
spine, between columns              351    523      67%
spine, east end                     301    523      58%
north channel, east end             444    523      85%
south channel, east end             488    523      93%
column channel, south row           93     606      15%
filter channel, south row           406    606      67%
==================================  =====  =======  ======

The outer channels beside column 1 are filled by the lanes, and the spine by
the egress merges, which are too large to stand beside their banks' pins.
Three measures keep the channels open:

* No stack of vias runs from the top's rails to M7, since each would close
  horizontal tracks on M2 to M6, and the top's rows have no M2 rails (see
  *Power*).
* The filter channel has no rows beside ``u_bank3`` from the south channel up
  to the filter's south-row lane pins, where all 436 south-row lanes climb to
  the filter.
* During global placement alone, cells are held sparse (20%) in the spine
  east of column 0's egress pins, in the column channel and in the south
  channel beside column 1's lanes. Column 1's completion merge is held beside
  the north half of the column channel, and the main reset's synchronizer and
  the region reset registers at their regions. The placer aims its routing
  estimate at 80% of the tracks.

The global route after the clock tree leaves 233 tracks of overflow on the
top of fbc4275 and 221 on the top of 2ac360c, one track in almost every
gcell edge that has any. The detailed router clears them, and both tops
routed with no violation.

Clocks
------

``clk`` enters on the west edge at the spine's height. The top's tree is
built by the tree builder from that pin, with each partition's clock pin among
its sinks, and it is balanced against the insertion delay that each
partition's timing view carries (about 260 ps in a bank and 500 ps in the
filter at the slow corner). The partitions' clock pins are therefore reached
first, and the top's own registers, spread from the west edge to the east
region, about 900 ps after the pin at the slow corner and 520 ps at the fast
one.

A partition's registers stand near the middle of its view's shortest and
longest clock paths, not at the longest, so a tree balanced on the pins
clocked the partitions 20 to 69 ps ahead of the top's registers. After the
tree and ahead of its repair, each partition's clock pin gets up to a few
delay buffers beside it, so that the middle of its view's paths falls 10 ps
(slow) and 3 ps (fast) before the mean arrival at the top's own registers
(*Partition clock delay at the top*). The same balance is taken again on the
global routes, and once more on the extracted routed wires ahead of the
routed repair, where the top's long leaf wires come out later than either
estimate: a partition whose registers are early of the top's by more than
12 ps at one corner, and late by no more than 6 ps at the other, gets delay
buffers in front of its clock pin, which are routed at once (*Partition
clocks on the routed wires, and the bank's proof after placement*). The
repairs keep these buffers.

The tree's nets have no wider spacing rule, because the egress buffers' clock
gates each drive flip-flops along much of the spine and their trees run there
side by side. In each partition the SRAM clock pins hang on the register tree
through a buffer of their own, so that the macros are clocked with their
flip-flops and not ahead of them. The tree's skew is bounded at 50 ps.
``mgmt_clk`` serves only the east region.

The main reset's synchronizer stands beside ``rst_n``. Its output reaches
the west region, each bank column, the filter and the east region through a
register of its own, which stands in that region, so that no reset net
crosses the die in one cycle.

Clock gates are instantiated through ``hn_clock_gate`` at every register group
with an enable. Their test enable is ``scan_en``, and their enable includes
the synchronized reset, so that a gated group still takes its synchronous
reset.

Power
-----

Each partition has M1 and M2 rails under its rows and M5 and M6 straps over its
whole area at a 5.4 um pitch. The M6 straps are its supply pins, so the top can
feed it anywhere, and its M5 straps cross each macro's M4 supply stripes. The
bank's payload macro draws more than the one or two core straps that cross it
can carry, so it has M5 stripes of its own, 0.216 um wide every 1.08 um,
joined to the M6 straps. Without them sign-off read 1.19% of drop at the
macro (*Bank payload macro straps and the bank's whole sign-off*).

The top's rows lie in 12 um channels up to 160 um long, along which their thin
rails would drop far. They have M1 rails alone, and a VDD and a VSS strap on
M3 cross every channel and region every 5.4 um and join all of them. A VDD and
a VSS strap on M6 run along the middle of each horizontal channel and at two
heights between, which exist only in the regions and vertical channels, and M7
straps every 10.8 um feed them from M8 and M9. The M6 straps stop short of the
filter at the heights of its lane pins, which stand on every M4 and M6 track
of two bands of its west edge. No stack of vias runs from the rails to M7, so
the channels keep their tracks on M2 to M5. Over the partitions, M7 straps
every 10.8 um drop onto their M6 straps. M8 (12.5 um pitch) and M9 carry the
power from the bumps. Bumps stand in columns on a 25 um pitch, VDD and VSS
alternating, each over an M9 strap, and each is given to sign-off as four
points along its strap under the 16 um pad. The floorplan writes the bump
list, and the sources of sign-off's drop check are generated from it, so that
they follow the outline when a partition changes size.

The static IR-drop limit of 3% per rail is shared: 2.5% for the top's grid and
0.5% for each partition's grid. The drop that sign-off measures at each level
is given in *Verbena-HN slice*, *Sign-off*.

Sign-off takes 3 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeregfile_64x64``. The filter's macro band draws about 1.6 W/mm2, which
sets the bump pitch over it.

Test
----

Scan flip-flops replace the plain ones after the floorplan, and chains are
stitched by location after global placement, each chain in its own strip of
the level. Every level has its own chains: five in each bank,
six in the filter, and seven in the top (six on ``clk``, one on ``mgmt_clk``),
so that no chain holds more than about 1,200 flip-flops and none crosses a
clock. The reset synchronizers' flip-flops have no scan twin and stay out of
the chains, and no chain ends on a synchronizer's first stage.

``scan_en`` reaches every scan enable and clock gate test enable through a
tree that the flow lays after global placement, in three levels and a trunk.
A leaf buffer (BUFx4f) drives at most 24 pins of one 20 um tile, a branch
buffer (BUFx8) at most 12 leaves of one 40 um column, and a trunk of one
BUFx12f for each column on the core's middle line drives the column's
branches and the next column's repeater, away from the buffer beside the
port. No repair touches the tree, since at the top ``scan_en`` is held at 0 in
the functional constraints and the repair would see no slew on it.

=========  ==========  ======  ========  =====
Level      Pins        Leaves  Branches  Trunk
=========  ==========  ======  ========  =====
hn_bank    5,885       258     23        4
hn_filter  7,443       398     37        11
hn_slice   7,097       405     46        21
=========  ==========  ======  ========  =====

Spare cells
-----------

Every level keeps spare cells, at least 2% of its cell area, on a grid of at
most 16 um, so that no cell lies more than 20 um (Manhattan, between cell
centres) from a spare flip-flop and from a spare two-input gate. A spare kit is
a scan flip-flop, two NAND2, two NOR2, two inverters, an AOI22 and an XOR2,
with a tie cell holding their inputs low. The spare flip-flop is clocked by
``clk`` and joins a scan chain, so it stays on the clock tree from A0 on and
the A1 stepping adds no clock sink.

The mix and the places follow the cost of the A1 changes (*Plan of the
slice*, *A1 stepping*). Besides the grid, the bank has nine clusters at the
points of its patch, each holding the cells that the patch's gates take
there (*Plan of the slice*, *Metal-only patch*). The filter has four SLVT
clusters for each group, beside the lookup want roots, the update counts,
the acknowledge queue and the read stage, which together hold 336 gates.
The top has no A1 change and only its grid.

=========  =====  ========  ==========  ====================  =========================
Level      Grid   Clusters  Two-input   Inverters and AOI     A1 change needs
=========  =====  ========  ==========  ====================  =========================
hn_bank    90     9         391         207 and 101           84 (40, 33 and 11)
hn_filter  216    16        864 on the  432 and 216 on the    187 (122, 12 and 25,
                  (336        grid        grid                  with 8 XOR and 20
                  gates)                                        buffers), 46 to 47 in
                                                                each group
=========  =====  ========  ==========  ====================  =========================
