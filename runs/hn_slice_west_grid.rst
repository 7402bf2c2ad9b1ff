Top grid at the west edge
=========================

The top's first whole sign-off (*Top's first whole sign-off*) failed its
static drop at 3.69% on VDD and 3.30% on VSS against the top's 2.5%. Both
worst points lie in the west region, which holds the CHI ingress and egress
registers and draws 0.55 mW on 22 x 164 um, about 0.14 mW per 1,000 um2
against 0.034 to 0.038 in the bank columns' channels. The bumps are not the
cause. A VDD bump stands at (12.97, 70.66), 11 um from the worst VDD point,
and M8, M9 and their vias take 0.2 mV or less of either rail.

Cause
-----

The drop was traced along the path of largest current from each worst cell
to its bump, on a copy of sign-off's grid that reproduces its cell voltages
within 0.08 mV:

=====================================  ==============  =========================
Part of the path (mV)                  VDD, input79    VSS, clkbuf_leaf_23_clk
=====================================  ==============  =========================
M1 rails                               5.9             6.0
V1 and V2 to the M3 strap              0.6             0.4
M3 strap, 0.09 um                      8.3             6.7
V3 to V5 stack, two cuts each          6.7             5.8
M6 strap                               0.8             0.7
V6 and M7                              0.9             1.0
V7, M8, V8 and M9                      0.04            0.2
total                                  23.2            20.8
=====================================  ==============  =========================

Three parts of the rows' mesh carry the drop:

* Over the partitions' rows the M6 straps are cut away, so in the west
  region they stand 25.74 um apart. The M3 straps (7.3 ohm per um) run up
  to 12.9 um from an M6 strap, and each stack from M3 to M6 (20.4 ohm)
  carried up to 0.33 mA, with two or three stacks of each net at each
  height.
* The M3 straps of each net stand 10.8 um apart, and the M1 rails (70 ohm
  per um) drop 6 mV over half of that.
* VDD and VSS differ by the phase of the M3 straps against the west edge.
  The first VSS strap is at x = 2.43 um and the first VDD strap at 7.83 um,
  so the VDD rails end 6.75 um beyond their last strap. The worst VDD cell
  sits at that end, and the worst VSS cell halfway between the VSS straps
  at 2.43 and 13.23 um.

The same phase leaves the VSS rails 9.0 um beyond their last strap in the
spine (13.1 mV) and 8.3 um in the filter channel (10.9 mV). The trial after
the first sign-off added four 0.234 um M3 straps at x = 5.13, 10.53, 15.93
and 21.33 um, all on VSS. VSS left the west region (5.4 mV there) and failed in
the filter channel at 2.52% (15.9 mV at (366.876, 70.2)) on the trial's new
placement, while VDD kept its rail ends and moved to 3.79%.

Fix
---

At the top's grid in ``flow/hn_slice/pdn.tcl``:

* The M3 straps of each net stand every 5.4 um, VDD and VSS 2.7 um apart,
  at the same width of 0.09 um. This halves every rail span and doubles the
  stacks from M3 to M6.
* A second pair of 0.16 um M6 straps lies halfway between the M6 heights.
  ``flow/hn_slice/post_pdn.tcl`` takes these pairs, with their vias and M4
  landings, out east of the west region, so they stand in the west region
  alone, 12.87 um apart. The filter channel's trim of the lane pin bands
  now shares the same procedure.

The M7, M8 and M9 straps, their cut pitches and the bumps are unchanged.

Results
-------

The top was built again from its floorplan on the partitions of the first
sign-off (a trial at 5f3ac06 with this grid) and checked by sign-off's power
and ir alone::

  FAIL  ir           2 of 3 items passed, 499 s
          fail pending/*: nothing fails under the pending row hn_slice:ir: remove the row
  drop/VDD: 0.98397 % (at most 2.5), 6.2 mV at clkbuf_3_0_0_clk (365.364, 72.09)
  drop/VSS: 1.3633 % (at most 2.5), 8.59 mV at max_length18048 (366.876, 72.36)

=================================  ========================  ========================
Figure                             first sign-off            new grid
=================================  ========================  ========================
run                                whole sign-off, ce82b4d   power and ir alone
drop, VDD                          3.69%, 23.2 mV            0.98%, 6.2 mV
drop, VSS                          3.30%, 20.8 mV            1.36%, 8.6 mV
worst in the west region           23.2 and 20.8 mV          6.0 and 5.9 mV
worst in the spine                 9.6 and 13.1 mV           2.3 and 4.3 mV
worst in the filter channel        8.0 and 10.9 mV           6.2 and 8.6 mV
power (mW)                         4.65                      4.78
global route overflow (tracks)     221 on 221 edges          858 on 855 edges
wire length, global route (um)     658,011                   681,018
detailed route violations          0                         0
=================================  ========================  ========================

Both rails now peak in the filter channel, where the M6 straps stop
at the lane pin bands and its M3 straps run 9.8 um to the next M6 strap.
With the partitions' own 0.255% and 0.459%, each rail is within the 3%
split. After the fix the west region's worst VDD path takes 1.2 mV in M1,
1.1 mV in M3 and 2.0 mV in the stacks from M3 to M6, so the full-rate
registers need no spread.

Routing cost
------------

In the west region (x from 1.08 to 23.19 um, full core height) the new
straps take:

=========  ===============  ===============  ==========================================
Layer      tracks before    tracks after     other shapes added
=========  ===============  ===============  ==========================================
M2         none             none             1,218 landings of 0.09 um on the rails
M3         16 of 614        32 of 614
M4         none             none             76 landings of 0.046 x 0.104 um
M5         none             none             76 via landings
M6         44 of 2,565      88 of 2,565
M7         38 of 345        38 of 345
=========  ===============  ===============  ==========================================

Over the die, the global router counts 2.7% fewer M3 tracks, 1.1% fewer on
M2 and 0.3% or less on M4 to M6. On the first sign-off's placement and
tree, the new grid raised the tracks over adjusted capacity from 219 to 293
and the wire length by 0.2%, in the middle channel and the filter channel.
The rebuilt top reached 858, most of it from its new placement. Both counts
are over the router's adjusted capacity, and every edge still had free
tracks. Nothing of it lies in the west region.

Not checked here: the top was built with four threads against eight for
the first sign-off, so its placement differs, and the router's routed repair
kept +8.2 ps of setup against +59.8 ps before. Slack, clocks, electrical, drc
and LVS were not run on this layout. The new landings and vias repeat
the shapes of the existing stacks from M3 to M6.
