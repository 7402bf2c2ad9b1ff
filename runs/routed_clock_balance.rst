Partition clocks on the routed wires, and the bank's proof after placement
==========================================================================

The layouts of 41f8eab signed off every level and stepping with ``SIGNOFF
PASS`` (:doc:`snoop_state_scan_enable`), but the own check ``clock_levels``
failed in both steppings, ``ir_split`` of A0 gave no figure, and the proof of
the bank's netlist after global placement in continuous integration ended
without an answer. This record covers the cause and the mend of each, and
the whole ``make signoff`` of the result.

Register pairs across a partition boundary
------------------------------------------

The layouts of 9184ba1 (the same files as 41f8eab for every layout) were
built again into an empty build folder with ``THREADS=8`` on 2026-12-22 and
gave the same figures: 677 of 9,414 crossing register pairs over the 55.6 ps
bound at SS, none at FF, the worst -67.7 ps at SS and -50.1 ps at FF.

Mean clock insertion at SS on the extracted wires (flat timing, ps):

=============  =======  ===============
Registers      Mean     Min to max
=============  =======  ===============
top            732.4    701.7 to 777.2
``u_bank0/1``  735.8    722.2 to 747.3
``u_bank2/3``  711.0    697.4 to 722.5
``u_filter``   713.9    677.9 to 747.4
=============  =======  ===============

Every pair over the bound runs from one of the 81 registers of the top's
request stage of spine 1 (``gen_spine[1].u_req_stage``), clocked at 762 to
770 ps, into ``u_bank2`` or ``u_bank3``. By direction at SS the pairs into
those banks spanned -67.7 to +4.6 ps and those out of them -9.8 to +43.1 ps,
so a delay of 12 to 41 ps on the two banks' clocks alone brings every pair
within the bound, while the pairs of the other partitions stand within
-35.7 to +48.7 ps already.

The top's clock balance ran twice before detailed routing: on placed wires
after the tree (``flow/hn_slice/partition_clock_delay.tcl``) and on the
global routes (``flow/hn_slice/clock_balance.tcl``). On the global routes it
saw the top's registers at 716.8 ps, ``u_bank2`` and ``u_bank3`` 8.5 ps early
of them, within its 12 ps tolerance, and the 349 registers that face those
banks 13.6 ps late of them. On the extracted routed wires the top's mean
came out 15.6 ps later (732.4 ps) and the two banks 2.7 ps later (711.0 ps):
the top's long leaf wires gain more on extraction than the short stubs to
the banks' clock pins. Neither estimate can see that difference.

Mend (aaf9e0a): ``flow/hn_slice/routed_clock_levels.tcl`` runs first in the
routed stage, ahead of the routed repair. On extracted wires it takes each
partition's mean as its clock pin's arrival plus the middle of its view's
clock paths, and against the top registers' mean it puts delay buffers in
front of a partition that is early by more than 12 ps at one corner and late
by no more than 6 ps at the other (the rule of the global-route balance),
then places, routes and extracts them. In this run (SS/FF, ps early of the
top's registers):

=============  ==============  =======================  ===============
Partition      Before          Buffer                   After routing
=============  ==============  =======================  ===============
``u_bank0/1``  -4.9 / +1.7     none                     -4.9 / +1.7
``u_bank2``    +19.7 / +10.0   ``BUFx3_ASAP7_75t_L``    +4.9 / +1.4
``u_bank3``    +28.5 / +13.9   ``BUFx4_ASAP7_75t_L``    -0.4 / -2.4
``u_filter``   +15.7 / -6.5    none (late at FF)        +15.7 / -6.5
=============  ==============  =======================  ===============

On the final layouts the flat timing gave ``clock_levels pass``: the worst
pair -46.9 ps at SS and +37.8 ps at FF over 9,414 pairs, ``u_bank2`` at
725.5 ps and ``u_bank3`` at 731.0 ps against the top's 731.3 ps at SS; flat
setup rose from +2.9 to +20.9 ps and hold from +6.2 to +7.8 ps. The top's
``signoff run --only slack,electrical,clocks`` on that layout passed with
setup +28.8 ps and hold +4.6 ps. The partitions' layouts are unchanged.

This was the first attempt, and it met the bound; no other was made.

The bank's proof after global placement
---------------------------------------

Continuous integration proves the bank's netlist after global placement
equal to the sources. The netlist is release 1.0's synthesis changed by
``eco/bank_snoop_state.py``, and the proof took its hints from that
synthesis, which ran on release 1.0's sources. It ended INCONCLUSIVE (exit
2): no register was paired with the sources' ``result_state_q[0]``, which
release 1.0's synthesis had removed as unused, and 1,393 points rested on
unpaired registers. With the hints of a synthesis of the present sources
(4815cbb), a netlist that goes into no layout, the same proof on the same
placed netlist ends EQUIVALENT (exit 0) in 9 s. Continuous integration no
longer reads the pending list: any failing check fails it. With a stand-in
for make whose ``ci-flow`` exits 2, ``tests/run_ci.sh`` printed ``FAIL
flow-bank`` and ``16 passed, 1 failed`` and exited 1.

A dry run of continuous integration on a clean clone of 9d3f39d, with an
empty home folder and ``CI=true``, pinned to six cores beside the whole
sign-off run below, gave 17 passed, 0 failed in 18 minutes, ``flow-bank``
among them (217 s).

Whole sign-off
--------------

A clean clone of 9d3f39d, with ``build`` linked to an empty folder, ran
``make signoff`` and then ``make handoff`` with ``THREADS=8`` on 2026-12-22
from 20:54 to 23:21 (147 minutes); both exited 0. Every result below comes
from that one build.

=========  ========  ===========================  ==========  ==========  =======
Level      Stepping  Verdict                      Setup, SS   Hold, FF    Cells
=========  ========  ===========================  ==========  ==========  =======
hn_bank    A0        ``SIGNOFF PASS``, 28 passed  +14.6 ps    +8.3 ps     22,201
hn_bank    A1        ``SIGNOFF PASS``, 29 passed  +14.8 ps    +8.3 ps     27,306
hn_filter  A0        ``SIGNOFF PASS``, 28 passed  +13.4 ps    +3.6 ps     28,026
hn_filter  A1        ``SIGNOFF PASS``, 29 passed  +15.6 ps    +4.1 ps     29,142
hn_slice   A0        ``SIGNOFF PASS``, 28 passed  +28.8 ps    +4.6 ps     14,126
hn_slice   A1        ``SIGNOFF PASS``, 28 passed  +28.7 ps    +4.6 ps     14,126
=========  ========  ===========================  ==========  ==========  =======

The partitions' figures equal those of 41f8eab's layouts, whose files they
share. Last lines of the top's A0 run::

  PASS  mutants      2 of 2 items passed, 1534 s
  PASS  drc          3 of 3 items passed, 2247 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS hn_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Other figures of the same runs: the top's drop 1.135% VDD and 1.638% VSS
(A1 1.134% and 1.633%), port register skew 46.1 ps at the top, 12.7 ps in
the bank and 34.6 ps in the filter (A1 34.9 ps), bound 55.6 ps; mutants
caught bank 29 and 28 of 30, filter 29 of 30, top 29 of 30 in each
stepping; the bench's processor seconds bank 33.3 and 27.6, top 28.1 and
31.4, the filter's own bench 1.2 and 1.4 (A0 and A1). The top's drc check
read 283 of the die's 1,411 windows and left 170,885 markers in 17 rules
that stock blocks break too unjudged.

* ``make own-checks``: 12 of 12. ``clock_levels`` as above; flat timing
  setup +20.9 ps at SS and hold +7.8 ps at FF; utilization bank 45.3% and
  filter 53.7%; widest channel 11.988 um; SLVT bank 2.1%, filter 9.3%, top
  2.4%; spares bank 2.67%, filter 4.57%, top 4.90%; ``ir_split`` VDD
  1.594% and VSS 2.056%.
* ``make own-sims``: 6 of 6.
* ``make own-checks-a1``: 3 of 3. ``clock_levels`` worst -46.8 ps at SS and
  +37.8 ps at FF over 9,414 pairs; flat setup +3.2 ps at SS (inside
  ``u_bank2``) and hold +7.8 ps; ``ir_split`` VDD 1.594% and VSS 2.052%.
* ``make xor``: base layers identical on 16 layers, 5,929,390 shapes in the
  bank, 15,351,951 in the filter and 170,699,563 in the top.
* ``make handoff``: built.
* ``make a1-eqcheck``, run in the same build after the sign-off: both A1
  netlists EQUIVALENT.
* The A1 patches' logs: the bank's patch used 84 spare gates and 2 spare
  flip-flops, the filter's 187 spare gates in four groups.

No ECO script or patch of the tree became unneeded with these layouts, and
the signoff/pending list is empty.
