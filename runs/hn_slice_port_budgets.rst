Port budgets of the routed top
==============================

The top's constraints set every port budget from the register whose clock
arrival lies nearest the mean of the top's registers (``at_mean_arrival``).
The flow chose that register once, on placed wires, after the tree. Once
routed, the chosen register (a filter status lane stage) was clocked 50 to
90 ps ahead of the routed mean, so the flow timed the CHI inputs as if they
launched early. Its own report read +1.9 ps of setup on the layout of
2ac360c, while sign-off's slack check, which picks the register afresh at
each corner, read -40.7 ps::

  fail setup/func/SS: -0.040687 ns (at least 0), chi_rsp_out_lcrdv to u_egress.u_cmp.link_credit_q$_SDFF_PP0_/D; 46 of 15162 endpoints miss, by 0.535 ns in all

The failing paths carry up to 540 ps of hold buffers at SS. The completion
channel's credit register is clocked 106 ps before the mean at SS and 91 ps
after it at FF, so its window for the input path is from about 190 to 500 ps
of SS delay, and the repair, working from the early reference, had filled it
past the top.

Fix
---

From ce82b4d the top's repair after detailed routing first extracts the
routed wires and reads the constraints again, so that the budgets count
from the routed tree (``flow/hn_slice/routed_budgets.tcl``). The flow's own
final report, which loads both corners in one session, now reads -7.8 ps of
setup and 106 hold misses. Sign-off and the own flat timing, one corner a
session, read the layout as below, and only they are judged.

======================  ==================  ==================
Check                   2ac360c             ce82b4d
======================  ==================  ==================
sign-off setup, SS      -40.7 ps            +72.2 ps
sign-off hold, FF       +3.8 ps             +4.9 ps
flat setup, SS          -43.1 ps            +20.0 ps
flat hold, FF           -30.8 ps            +5.8 ps
port register skew      80.9 ps             80.5 ps
======================  ==================  ==================

Still open
----------

Sign-off's clocks check fails the port register skew at SS and TT: 11 of
340 port registers of ``clk`` stand more than 5% of the period from the
mean, the worst ``u_reg_crossing.u_request_sync.q`` at 843.7 ps against a
mean of 924.2 ps. On the routed layout the whole east region is early of the
top's mean arrival of 888.6 ps at SS:

=========================  =========  ===========
Group                      Registers  Mean (ps)
=========================  =========  ===========
``u_regs``                 117        826.0
``u_reg_crossing``         36         827.7
``u_filter_status_stage``  16         826.3
``gen_status_lanes[0..3]``  54        817 to 836
``u_ingress``              898        894.7
``u_egress``               5,002      892.6
=========================  =========  ===========

The same status lanes carry the 47 crossing register pairs over the own
check's skew bound. On the placed estimate after the tree the east region
sits within 20 ps of the mean, so a step that delays early leaves at that
point found none to delay, and an estimate of the clock wires on M6 and M7
(``set_wire_rc -clock -layers {M6 M7}`` ahead of the tree) left the tree
byte for byte the same. Neither was kept. The difference appears only on
the routed tree, so the next fix is an ECO on the routed database that puts
delay buffers in front of the east region's leaves and routes them
incrementally.
