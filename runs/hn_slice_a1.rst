A1 top on the A1 partitions
===========================

The top has no change of its own in A1. ``make hn_slice-a1`` copies the A0
top's database, DEF, netlist and parasitics of ef7a7af, merges the A1
partitions' GDS into its GDS, and writes the A1 partitions' views into
``build/views-a1``. Their LEF is the A0 LEF to the byte. ``make xor`` finds
the top's base layers identical to A0's on 16 layers (169,707,825 shapes).

The whole sign-off of the A1 top (``make hn_slice-a1-signoff``, on the tree
of e9cfd2b) gave::

  SIGNOFF FAIL hn_slice-a1 (not signed off): 27 passed; failed: slack

================================  ======================  ======================
Figure                            A0 (ef7a7af)            A1
================================  ======================  ======================
setup, hold (the top's own)       +54.3 ps, +7.7 ps       +54.3 ps, +7.7 ps
partitions' minimum period        n/a                     1.415 ns at
                                                          ``u_filter/clk``
                                                          against 1.111 ns
equiv, rtl, bench, gatesim        pass                    pass
coverage, lvs, ir                 pass                    pass
mutants, control                  28 of 30, 17 of 20      28 of 30, 17 of 20
drc                               pass                    pass (283 windows)
================================  ======================  ======================

Every path of the top's own meets its bars. The slack check fails only on
the minimum period that the A1 partitions' timing views carry, from their
own setup misses (*A1 kept entries on the bank*, *A1 update priority on the
filter*). The configuration has no ``[frozen]`` table, because sign-off's
frozen check refuses a start equal to the final layout, and the top's DEF is
A0's to the byte.
