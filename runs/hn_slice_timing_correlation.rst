Timing correlation of the routed top
====================================

The routed top of ce82b4d is timed three times. The flow's final report
times it in one session with both corners, on the constraints that the flow
wrote after the tree and on its own extraction. Sign-off times it in one
openroad session for each corner, reads ``constraints/hn_slice/func.sdc``
afresh on its own extraction, and judges. The own flat check times the
partitions flat under the top, on the flow's extraction of the top. The
routed repair works on the flow's view, which must stay within 10 to 20 ps of
sign-off's, and the three disagree by far more:

==================  ==============  ==============
Timing              Setup, SS       Hold, FF
==================  ==============  ==============
flow final report   -7.8 ps         -17.1 ps, 106 misses
sign-off            +72.2 ps        +4.9 ps
flat check          +20.0 ps        +5.8 ps
==================  ==============  ==============

The flat check's worst setup lies inside the filter, where the top's sign-off
sees only the view, and its hold is path P4 below on the flow's extraction,
so it is left out of the comparison.

The paths
---------

The worst setup and hold paths of the flow's report and of sign-off were
timed in each other's setting, one difference at a time. The sessions ran in
the layout tool on the flow's ``6_final.odb``, with the flow's libraries or sign-off's,
the flow's SPEF or sign-off's, and either the flow's ``6_1_fill.sdc`` or the
level constraints read as sign-off reads them. The same settings were timed
in openroad, which is sign-off's timer, on sign-off's copy of the layout.

====  ===================================================================  ======  ========  ========
Path  From and to                                                          Check   Flow      Sign-off
====  ===================================================================  ======  ========  ========
P1    ``u_bank0`` (``clk`` to ``scan_out[0]``) to port ``scan_out[0]``     setup   -7.8      +116.1
P2    ``u_bank0/snp_valid`` to ``u_egress.u_snp.gen_column[0]``            setup   +62.5     +72.2
      ``.u_merge.out_data[30]$_DFF_P_/D``
P3    port ``chi_req_out_lcrdv`` to ``u_egress.u_mrd.link_credit_q``       hold    -17.1     +14.2
P4    ``u_egress.u_mrd...gen_entry[0].word[72]$_DFF_P_/QN`` to             hold    +5.8      +4.9
      ``...gen_input[0].u_buffer.gen_entry[1].word[14]$_DFF_P_/SI``
====  ===================================================================  ======  ========  ========

Setup is at SS and hold at FF, in ps. Sign-off's P1 and P3 are its output
setup and hold slacks of those endpoints (``output_setup/func/SS`` reads
+116.1 ps; P3 is in its slack list at +14.2 ps). openroad gave sign-off's P1
and P2 to the tenth, and the layout tool its P3 and P4 within 0.1 ps.

P1, the flow's report against sign-off's setting::

                     flow final report                sign-off setting
  u_bank0/clk         673.4                            707.4
  u_bank0/scan_out[0] 381.4  1054.8                    381.3  1088.8
  scan_out[0] (out)         1784.3                           1833.2
  reference clock pin data_q[7] of the status stage   data_q[62] of an egress stage
                            1881.5 (early)                   2095.4 (late)
  clock uncertainty  -35.0  1846.5                    -35.0  2060.4
  reconvergence       41.0  1887.6                      0.0  2060.4
  output delay     -111.0  1776.6                   -111.0  1949.4
  slack                     -7.8                            116.1

P3, the flow's report against sign-off's setting::

                     flow final report                sign-off setting
  reference clock pin data_q[7] of the status stage   spare_0_3_0_sdfh_0
                             436.3 (early)                    499.5 (early)
  chi_req_out_lcrdv (in)     440.9                            503.8
  data arrival               543.3                            601.8
  link_credit_q/CLK          542.7                            570.5
  clock uncertainty   10.0   552.7                     10.0   580.5
  library hold time    7.7   560.4                      7.1   587.6
  slack                      -17.1                            14.2

P2 and P4 differ only in wire delays: on P2 the launch reaches
``u_bank0/clk`` 34.0 ps later on sign-off's extraction and the capture clock
35.7 ps later, with 2.4 ps more reconvergence credit.

Differences
-----------

Each row gives how much the slack of a path moves from the flow's setting to
sign-off's for that item alone. Where two values stand, the first was
measured on the flow's other settings and the second on sign-off's.

===============================  ============  =====  ============  =====
Difference                       P1            P2     P3            P4
===============================  ============  =====  ============  =====
port reference register          +84.7/+70.1   0.0    +38.5/+45.6   0.0
extraction                       -24.0/-38.6   +9.0   -14.3/-7.2    -0.8
output delay against a pin       +70.3/+77.8   +0.7   0.0           -0.1
both corners in one session      0.0           0.0    0.0           0.0
derates, uncertainty             0.0           0.0    0.0           0.0
sign-off's sequential libraries  0.0           0.0    0.0           0.0
===============================  ============  =====  ============  =====

Added along one order (reference, extraction, timer) the rows take P1 from
-7.8 to +116.1 ps, P2 from +62.5 to +72.2 ps, P3 from -17.1 to +14.2 ps and
P4 from +5.8 to +4.9 ps.

Port reference register
~~~~~~~~~~~~~~~~~~~~~~~

The constraints count every port budget of ``clk`` from the register nearest
the mean clock arrival at the top's registers. The flow's final report reads
``6_1_fill.sdc``, which the flow copies from ``5_1_grt.sdc`` and so from the
constraints that the tree stage wrote. Their register,
``u_filter_status_stage.gen_pipe.gen_stage[0].data_q[7]$_DFF_P_/CLK``, was
chosen on placed wires. On the routed tree it lies in the early east region:

==========  ===========  ==============  =========================
Corner      Routed mean  ``data_q[7]``   routed repair's register
==========  ===========  ==============  =========================
SS          888.6        826.2 (-62.4)   910.4 (+21.8)
FF          508.6        467.4 (-41.2)   523.3 (+14.7)
==========  ===========  ==============  =========================

Arrivals in ps, midway between early and late, on the flow's extraction.
Sign-off's own choice sits on the mean at each corner.

The routed repair reads the constraints again first
(``flow/hn_slice/routed_budgets.tcl``), but its extraction has no
``-for_timing``, so the timer saw no wires::

  [WARNING STA-9772] The design is placed, but its wires have no parasitics: see estimate_parasitics.
  worst slack max 149.5
  worst slack min -77.8

The mean was then about 452 ps at SS, and the register chosen,
``u_egress.u_mrd.gen_column[0].u_merge.gen_input[0].u_buffer.gen_entry[1].word[0]``,
lies 21.8 ps late of the routed mean at SS and 14.7 ps at FF. Against it the
final layout reads P1 at +98.8 ps and P3 at +35.5 ps, where a register on the
routed mean gives +78.4 and +22.0 ps, so the repair worked on port paths 13
to 20 ps better than they are. Its choice is written to no SDC, so the
final report falls back to the tree stage's register. Sign-off is right, as
the specification counts the budgets from the mean of the layout that is
judged.

Extraction
~~~~~~~~~~

The flow's SPEF comes from the layout tool's own extractor and sign-off's
from OpenRCX in openroad. Both take ``rcx_patterns.rules`` and the same via
resistances, one SPEF serves every corner on both sides, and sign-off
grounds couplings under 0.1 fF. Over the 33,772 nets that both hold, the
flow's SPEF has 9.7% more capacitance (9 to 13% on signal nets, 4.2% on clock
nets) and 1.2% less resistance. Its long clock
trunks still come out faster. ``clknet_0_clk`` has 1702.7 against 1711.1 ohm
from driver to ``clkbuf_1_0_0_clk/A`` and 20.7 against 22.4 fF, and its wire
delay at SS is 18.1 against 21.8 ps. The mean clock arrival is 888.6 against
924.4 ps at SS and 508.6 against 534.2 ps at FF. Most of that cancels between
launch and capture, and what is left is up to 20 ps on a register path
(+19.9 ps on ``u_bank3/in_req_credit`` to ``u_ingress.req_owed[2]``).
Sign-off's extraction is the one judged.

Output delay against a pin
~~~~~~~~~~~~~~~~~~~~~~~~~~

The two timers read ``set_output_delay -reference_pin`` differently. For
setup, the layout tool takes the reference register's early arrival and
gives reconvergence credit for the clock path that it shares with the
launch. openroad takes its late arrival and gives none. With the 5% derates
the reference's early and late arrivals lie 111 to 120 ps apart at SS, and
the credit is 41 to 71 ps depending on the register, so the layout tool
reads output setup 53 to 78 ps lower. For output hold it reads the late
arrival where openroad reads the early one, 10.8 ps lower on ``scan_out[32]``
at FF. Input delays and register paths agree within 0.7 ps. Sign-off's figure
holds for the verdict, and the flow's is safe on output ports. No setting of
the flow's scripts changes how the layout tool reads them.

What made no difference
~~~~~~~~~~~~~~~~~~~~~~~

With both corners in one session the fast views and cells kept their own
delays: ``u_bank0`` gives 176.4 ps from ``clk`` to ``scan_out[0]`` at FF in
both, and hold TNS reads -608.4 ps in both. A register chosen with both
corners loaded lies within 0.8 ps of each corner's mean, which moves P1 by
1.5 ps and P3 by 0.6 ps. On sign-off's extraction it lies 2.4 ps off, and P3
moves by 1.9 ps, while the layout tool's P1 moves by 25.5 ps with the clock
path that the new register shares with the launch, as told above for output
delays. Both sides apply the same derates (0.95 early and 1.05 late on every
cell and net delay, clock paths included), the same uncertainties and
propagated clocks with no source latency. Sign-off's copy
of the sequential libraries, which drops a condition on the clock gates'
falling output arc, gave the same slacks on every path.

Fix
---

The final report reads the level constraints again on extracted wires, and
the routed repair's extraction reaches the timer:

.. code-block:: diff

   --- a/flow/hn_slice/final_report.tcl
   +++ b/flow/hn_slice/final_report.tcl
   @@ -3,3 +3,13 @@
    # rules' values
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
   +
   +# The stages after the tree keep the constraints that the tree stage wrote,
   +# whose port budgets count from the register nearest the mean clock arrival
   +# on placed wires. On the routed tree that register is 62 ps early of the
   +# mean at SS and 41 ps at FF, so the constraints are read again on the
   +# extracted wires, as sign-off reads them.
   +extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
   +set ::clock_tree_built 1
   +source $::env(LEVEL_SDC)
   +set_propagated_clock [all_clocks]
   --- a/flow/hn_slice/routed_budgets.tcl
   +++ b/flow/hn_slice/routed_budgets.tcl
   @@ -2,8 +2,11 @@
    # the register nearest that mean moves once the tree is routed: the one
    # chosen on placed wires ended 50 to 90 ps early of the routed mean, so the
    # repair saw the CHI inputs launched early and timed them 40 ps better than
   -# sign-off. The constraints are read again on extracted wires first.
   -extract_parasitics -ext_model_file $::env(RCX_RULES)
   +# sign-off. The constraints are read again on extracted wires first. The
   +# timer sees an extraction only with -for_timing: without it the register
   +# was chosen on bare pins, and sat 22 ps late of the routed mean at SS and
   +# 15 ps at FF.
   +extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    set ::clock_tree_built 1
    source $::env(LEVEL_SDC)
    set_propagated_clock [all_clocks]

The final report's timing was repeated in a layout tool session that follows
its steps (both corners, ``6_1_fill.odb`` and ``6_1_fill.sdc``, the hook, then
extraction and the SPEF read back). Without the change it gives the flow's
figures to the tenth. With it:

======================  ==============  ==============  ==============
Figure                  flow before     flow after      sign-off
======================  ==============  ==============  ==============
setup, SS               -7.8 (P1)       +59.1           +72.2 (P2)
hold, FF                -17.1 (P3)      +5.8 (P4)       +4.9 (P4)
hold misses             106             0               0
P1                      -7.8            +78.4           +116.1
P2                      +62.5           +62.5           +72.2
P3                      -17.1           +22.0           +14.2
======================  ==============  ==============  ==============

The worst setup after the change is ``u_bank3/in_req_credit`` to
``u_ingress.req_owed[2]$_DFF_P_/D``, which sign-off reads at +78.9 ps. The
flow's figures then track sign-off's within 13.1 ps of setup and 0.9 ps of
hold. The register chosen with both corners,
``u_egress.u_snp.gen_column[0].u_merge.gen_input[0].u_buffer.gen_entry[3].word[11]``,
lies 0.8 ps from the mean at each corner, so a session for each corner is not
needed.

Sign-off's extraction would close the remaining 9 to 20 ps on register paths
(P2 reads +71.5 ps in the layout tool on sign-off's SPEF), but with it the
output ports become the flow's worst, at +38.3 ps for P1, since the layout
tool's reading of output delays no longer has the flow's extraction beside
it. It is left until the output ports are reported apart.

Not checked
-----------

The flow was not run again with the change, so its effect on the routed
repair, which will now see the port paths 13 to 20 ps tighter, is not known.
The final report was repeated, not run. openroad timed the SS setting only
and sign-off's own FF reports stood for the other. Why the two extractions
differ on the clock trunks, with the same rules and via resistances, was not
isolated. The partition views read now have the hashes that sign-off
recorded, and the flow is taken to have read the same.
