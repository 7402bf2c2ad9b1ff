A1 kept entries on the bank
===========================

The kept entries were patched into the routed A0 bank of 764d208 with
``make hn_bank-a1`` (``eco/bank_reserved_entries.tcl``). The whole sign-off
of the A1 layout ran on the working tree that became the commit of this
record (``SIGNOFF FAIL hn_bank-a1: 27 passed; failed: equiv, slack``, its
figures in ``runs/signoff.csv``). The patch takes over
the roots of the read grant request, of the kept entries' allocation bits and
of the payload write index, feeds the two inverters that fan accept out to
entries 0 to 29 with the accept of a non-kept entry, and gives the accept
gate and the new-request term A1's read room. Two spare flip-flops hold the
A1 registers, the flags of no and of one unused write-back grant, and take
their names.

=====  ====  ====  =====  ====  ===========  ===================  ===========
NAND2  NOR2  INV   AOI22  XOR2  Flip-flops   Nets of the patch    Nets routed
=====  ====  ====  =====  ====  ===========  ===================  ===========
29     23    24    6      0     2            69                   143
=====  ====  ====  =====  ====  ===========  ===================  ===========

84 of the bank's 1,020 spare cells are used, the farthest 39.1 um from the
middle of the points. ``make hn_bank-a1-eqcheck`` proves the A1 netlist equal
to the A1 sources (mode replace, from three cycles of ``rst_n`` low, scan_en
held low), and ``make xor`` finds the base layers identical to A0's on 16
layers (5,900,164 shapes).

Sign-off
--------

==========================  ======================  ===========================
Figure                      A0 (764d208)            A1
==========================  ======================  ===========================
frozen                      n/a                     8 of 8, the two renamed
                                                    spare flip-flops excepted
setup, SS                   +24.1 ps                -161.3 ps, 354 of 11,648
                                                    endpoints, TNS -24.4 ns
hold, FF                    +5.3 ps                 +5.3 ps
drop, VDD                   0.361%                  0.361%
port register skew          11.2 ps                 11.3 ps
mutants, control            29 of 30, 18 of 20      27 of 30, 18 of 20; 28 of
                                                    30 after a better test
equiv (against the A1       n/a                     4 of 5,787 registers
synthesis)                                          undecided (``count_value``)
rtl, bench, gatesim,        pass                    pass
coverage, drc, lvs, ir
==========================  ======================  ===========================

The whole run left alive a mutant of the patched grant logic, the read
grant room's margin term stuck at 0. A new case in ``+test=kept`` stalls the
completion channel until six entries are free, then releases it while new
reads take those entries, and needs a PCrdGrant meanwhile. A mutant run of
the A1 bank (``--only mutants``) then caught it: 28 of 30 and 18 of 20, the
survivors the payload clock's polarity, an issue candidate term and two
replay terms, which survive on A0 too.

Timing
------

A0's accept gate took its room, the margin's test for zero, at 569 ps with
114.6 ps of slack, and its read grant request arrived at 656 ps with 96.5 ps.
A1's read room and read grant room depend on the margin, the kept entries'
valid bits and the unused write-back grants, through x1 spare gates about
10 to 15 um apart, at 30 to 130 ps a level. The worst path runs from the valid
bit of entry 30 through the read grant request into the grant logic and on to
an entry's phase register::

  0.4485 v g_group[3].g_entry[30].u_entry.valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
  0.5831 ^ spare_8_3_nor2_5/Y (NOR2x1_ASAP7_75t_R)
  0.6593 ^ spare_11_3_aoi22_8/Y (AOI22x1_ASAP7_75t_R)
  0.7770 v spare_11_2_aoi22_8/Y (AOI22x1_ASAP7_75t_R)
  0.8997 v spare_12_1_nor2_4/Y (NOR2x1_ASAP7_75t_R)   the read grant request
  0.9279 v _22786_/Y (AND2x2_ASAP7_75t_SL)
  1.4513 v g_group[0].g_entry[4].u_entry.phase[1]$_SDFFE_PP0P_/D
  -0.1613   slack (VIOLATED)

Each form below was judged in the flow's final report, and the last two in
sign-off's timing as well:

===============================================================  ===========
Form                                                             Setup, SS
===============================================================  ===========
patch mapped for area, gates nearest one middle, accept moved    -1,069 ps
at its 34 pins
mapped for delay, accept gated at the fanout inverters' inputs   -515 ps
margin decoded flat; the unused write-back grants as two flags   -151 ps
on spare flip-flops, from their next state
the margin's small values as four more flags, stepped by the     -419 ps
margin's late selects
flags stepped by the write-back grant events, margin decoded     -126 ps
flat
the same after two points were corrected (below), gates placed   -195 ps
between their loads and drivers
the same with the new-request term constrained as late           -184 ps
the last gates of the late outputs placed by hand (this layout;  -188 ps
sign-off -161 ps)
the same with the new-request term constrained as early as in    -197 ps
A0 (sign-off -170 ps)
===============================================================  ===========

Two points of the first forms were wrong, and only the equivalence checks
showed it. Random states of the routed netlist had matched the A1 synthesis.

* The A0 room's net also fed the new-request term (``remap2433``), which
  must see the read room, and the margin's borrow (``_34734_``), which must
  not. The patch now moves only the first two loads.
* The tap for the free pick of entry 31 was a partial AND of the valid bits,
  which agreed with the pick in every sampled state. It is now the full pick
  (``_24644_``). Sign-off's rtl and equiv checks named 54 registers of entry
  31 before the fix.

The flags first read the grant count's next state at its flip-flops' data
pins. Those arrive late in the cycle, so the flags now step with the grant
events themselves.

Open
----

* Setup at SS misses by 161.3 ps. The kept entries put spare gates into
  the allocation loop, which A0 closed with 24 ps to spare, and the spare
  cells stand on a 16 um grid, so each gate level costs several times its
  delay in A0's own cells.
* Sign-off's equiv against the A1 synthesis leaves ``count_value[1:4]``
  undecided. The patch does not reach them: they are the popcount of a
  lookup result's presence, which the A1 synthesis builds otherwise than A0's
  although it is given A0's choices. The rtl check passes on them by random
  cycles, and ``make hn_bank-a1-eqcheck`` proves the whole netlist.
