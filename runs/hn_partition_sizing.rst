Partition cores sized for layout growth
=======================================

Each partition's core is sized from its scan netlist at the target
utilization (*Floorplan, clocking and power*, section *Partition sizes*).
Until 7ad44f6 the budget held the cells as their scan twins, the macros, the
SRAM hold buffers and the spare cells, but not what the layout adds after
placement. On the bank of fbc4275 the design area grew from 4,242 um2 placed
(47%) to 4,316 um2 after the clock tree (425 buffers) and to 4,580 um2 after
the hold repairs (2,584 buffers after the tree and 505 after the global
route), so the routed bank stood at 50.6% of its core against the
specification's 46% within 3 points. Of those hold buffers, 2,666 sit on
scan shift paths by the count made for 7ad44f6, one for every two scan
flip-flops. The filter grew in the
same way, from 28,223 um2 placed to 29,143 um2 routed, 55.1% of its core
against 54%.

From 7ad44f6 the budget adds the growth of the cell area from the scan
netlist to the routed layout, 11% for the bank and 13% for the filter
(``LAYOUT_GROWTH`` in each partition's settings), as measured on the layouts
of fbc4275. The flow writes the budget to ``core_size.txt``. For the bank::

  cells              3733.5
  macros              234.1
  hold                 51.8
  spares               93.3
  growth              410.7
  macro_inputs        142.0
  taps                 61.1
  utilization           46%
  core              157.844 x 63.138 um
  die            0.000 0.000 160.056 65.340

The core is then rounded up to the site width and the row height, to
157.896 x 63.180 um for the bank and 431.568 x 125.280 um for the filter. The
filter's width stays set by its macro row, so only its height grows.

Both partitions went to GDS again with the flow of 7ad44f6 and b1ad9d3, which
changed no setting of theirs. The router's figures repeated those of the run
at 7ad44f6 before it. The bank routed with no overflow and no violation; its
repair after routing added 390 hold buffers to lift hold from +0.6 ps to
+10.0 ps. The filter's global route left 25 tracks of overflow and detailed
routing no violation, and the repair took setup on extracted wires from
-13.4 ps (total -18.0 ps) to +4.6 ps. The own utilization checks on these
layouts read::

  utilization.hn_bank pass: 46.0% of the core (4593 of 9976 um2), target 46% within 3 points
  utilization.hn_filter pass: 53.7% of the core (29010 of 54067 um2), target 54% within 3 points

==================================  ============  ============  ============  ============
Figure                              bank,         bank,         filter,       filter,
                                    fbc4275       7ad44f6       fbc4275       7ad44f6
==================================  ============  ============  ============  ============
core (um)                           150.44 x      157.90 x      431.57 x      431.57 x
                                    60.21         63.18         122.58        125.28
die (um)                            152.60 x      160.06 x      433.73 x      433.73 x
                                    62.37         65.34         124.74        127.44
design area (um2)                   4,580         4,593         29,143        29,010
utilization                         50.6%         46.0%         55.1%         53.7%
clock tree buffers                  425           401           948           863
hold buffers                        3,089         3,421         7,939         6,836
global route overflow (tracks)      0             0             40            25
detailed route violations           0             0             0             0
setup, slow (ps)                    +20.8         +22.9         +3.1          +4.8
hold, fast (ps)                     +7.3          +10.0         +9.3          +11.1
==================================  ============  ============  ============  ============

Setup and hold are the flow's own figures after extraction and repair (the
final report where it was kept), not sign-off's. The larger core left the
bank's cell area where it was and gave the filter's global route more room.

The taller partitions change the top. Its die grows from 811.57 x 160.38 um
to 825.93 x 166.32 um, and each partition's timing views and abstracts are
made again, so the top's placement and tree change with them (*Partition
clock delay at the top*).

The resized bank gives ``SIGNOFF PASS`` (*Bank sign-off on its resized
core*), and the resized filter passes every check but its mutants (*Filter
sign-off on its resized core*). The drop split between the top and its worst
partition needs the top's whole run as well.
