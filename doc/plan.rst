Plan of the slice
=================

The slice is one of the 64 home-node transaction trackers on the mesh of the
server processor. It is built on ASAP7 for a 900 MHz main clock, in three
levels: the top ``hn_slice``, four placements ``u_bank0`` to ``u_bank3`` of the
bank partition ``hn_bank``, and one placement ``u_filter`` of the filter
partition ``hn_filter``. What is seen at its ports and registers is specified
in *Interface of the slice*. This document is the specification of its units,
their interfaces and timing, and its floorplan, clocking, power and test.

Levels and units
----------------

=========  ===============  ===================================================================
Level      Unit             Function
=========  ===============  ===================================================================
top        ingress          channel registers, link credits to the mesh, bank hash, broadcast
top        egress           merge of the banks' records per channel, flit formatting, credits
top        spine stages     pipeline registers and two-input merge stages in the channels
top        register block   register port, crossing to ``clk``, configuration and status
bank       allocation       compare with every entry, free-entry pick, entry write and link
bank       entry table      state, line address, link, presence copy and response counts
bank       payload store    request fields in one ``fakeregfile_64x64``
bank       issue            lookups, updates, snoops, memory reads, completions, retries
filter     arbiter          one per group, one macro access a cycle
filter     array            sixteen ``fakeram_256x128`` in four groups of four
filter     lookup           tag compare over eight ways, claim or victim, parity check
filter     update           eight-record queue per group with occupancy count, read-modify-write
filter     hazard and park  set lock between read and write, parked bits, wakes for parked lookups
filter     sweep            writes every row invalid after reset
=========  ===============  ===================================================================

The sizing parameter ``ENTRIES`` (request entries per bank) is set in
``hn_pkg``, so that the partitions are instantiated without parameter overrides.

Partition interfaces
--------------------

Every partition input and output is registered inside the partition. All
transfers between levels are single-cycle valid pulses. Where the receiver can
refuse work, the sender holds credits and the receiver returns one credit a
cycle as a pulse, so that any number of pipeline stages can be placed on a
lane without changing its function. The credit counts after reset are fixed in
``hn_pkg``.

================================  =====================  ==================================================
Lane                              Flow control           Content
================================  =====================  ==================================================
top to bank, requests             ``BANK_REQ_SLOTS``     line, class, AllowRetry, payload
top to bank, responses            none, one a cycle      opcode, slice tag, Resp
bank to top, snoops               ``EGRESS_SLOTS``       opcode, target, tag, line, FwdNID, FwdTxnID, QoS
bank to top, memory reads         ``EGRESS_SLOTS``       tag, line, ReturnNID, ReturnTxnID, QoS, NS, MemAttr
bank to top, completions          ``EGRESS_SLOTS``       opcode, target, TxnID, DBID tag, class, QoS
bank to filter, lookups           ``LOOKUP_SLOTS`` per   line, tag, replay
                                  group
bank to filter, updates           ``UPDATE_SLOTS`` per   line, operation, core pair, dropped core pair, tag
                                  group
bank to filter, eviction done     pulse                  returns one eviction credit
filter to bank, results           none                   tag, code, state, presence
filter to bank, acknowledges      none                   tag of the update written
filter to bank, wakes             none                   set freed, or an eviction credit returned
filter to bank, evictions         two credits per bank   victim line
bank to top, status               none                   accept and retry pulses, entries in use
filter to top, status             none                   sweep done, parity error, lost update
================================  =====================  ==================================================

The payload of a request is packed as ``hn_pkg`` gives (``PAY_*``): SrcID,
TxnID, QoS, Size, NS, LikelyShared, Order, MemAttr, SnpAttr, Excl, ExpCompAck
and TraceTag, 38 bits. The bank keeps it in the payload store and does not
interpret it beyond SrcID, TxnID, QoS, NS, MemAttr and TraceTag. The top adds
the bank's number to every slice tag and PCrdType that it formats, because the
four banks are identical.

Filter lanes
~~~~~~~~~~~~

The slice's ports leave the order among the banks free. The filter's arbiters
give the following order, which its lanes show. Each group reads the waiting
lookup of the first bank at or after its lookup pointer, and the pointer then
moves to the bank after the one read. Update reads take turns in the same way
with a pointer of their own. Both pointers start at bank 0 after reset. Of a
bank's two lookups in one group, a waiting replay is read ahead of a first
lookup, and otherwise the older is read first. A group that loses no result to
another group therefore answers each bank's lookups in this order.

When the group is otherwise idle, a lookup's result is registered on the lane
three cycles after the filter registers the lookup, and an update's
acknowledge five cycles after the update. A wake for a way freed by an update
leaves with its acknowledge. ``stat_sweep_done`` rises at the 257th clock edge
after the edge that first samples ``rst_n`` high.

A miss claims the lowest free way of its set. The victim pointer moves one
cycle after the compare that marked the victim, so a compare of the same group
in the next cycle still starts from the old pointer.

Bank
----

Allocation
~~~~~~~~~~

A request that reaches a bank's allocation stage is compared in one cycle with
the line address of every valid entry (request and eviction entries) that is
not being freed in that cycle. In the same cycle the bank picks the lowest free
request entry, writes the line address and class into it, and links it behind
the youngest entry of the same line. The youngest entry of each line carries a
tail flag. The new entry takes the tail flag from it and records it as its
predecessor. An entry whose predecessor is freed becomes the head of its line.

An entry being freed in a cycle is left out of that cycle's compare, so that no
request links behind it and waits for ever.

An eviction request from the filter takes the allocation stage in preference to
a request, and the request waits one cycle in the bank's input buffer. The
eviction is linked in the same way, into one of the two eviction entries.

A request is retried, and not allocated, when its class may not have an entry
(see *Retries and protocol credits* in *Interface of the slice*). In A0 any
free request entry may be used by either class.

The address fanout of the compare (38 bits to every entry) is the expected
worst path. The bank's ingress register is duplicated, one copy for each group
of eight entries, so that no copy drives more than eight comparators.

Issue
~~~~~

An entry at the head of its line sends a lookup, once it holds a lookup credit
of its line's group. The filter's result is one of:

==============  ==============================================================
Code            Meaning
==============  ==============================================================
HIT             the line has a way; state and presence are given
MISS            a free way has been claimed for the line; no holder
PARK_SET        the set is full; a victim is being evicted
PARK_CREDIT     the set is full and no victim's bank has a free eviction entry
==============  ==============================================================

A parked entry sends its lookup again when a wake names its set, or, if it
parked with PARK_CREDIT, also when a wake says that an eviction credit has
returned. A wake in the same cycle as the parking result counts. A wake may
come without a freed way (see *Filter*), and the lookup then parks again.

A lookup sent after a wake is a replay, and ``lookup_replay`` is set with it
on the lane. An entry keeps its replay flag from its first parking result
until it is freed. The bank sends its replays ahead of its first lookups:
while any entry holds a replay whose group has a lookup credit, no first
lookup is picked for issue and none leaves straight from the allocation
stage. A replay that waits for a credit holds back no other group's lookups. The bank does not hold
back a first lookup because one of its entries is parked on the same set. That
lookup may be for the victim line, and the eviction entry that would free the
way waits behind it, so the set would never be woken.

Once its lookup has hit or claimed a way, the entry chooses its flits as the
transaction table of *Interface of the slice* says, one snoop a cycle, and counts
the responses that it expects. After the last one it sends its update, and it
is freed when the filter's acknowledge for that update has arrived. An Evict is
answered with Comp when its lookup result arrives. Request entry *i* keeps its payload in row *i* of the
payload store; eviction entries need none. An entry sends its update only when
the flits that it sends and waits for are done (see *Transactions* in
*Interface of the slice*), so it frees on the filter's acknowledge, and at
most one entry frees a cycle.

Updates
~~~~~~~

==========  ================================================================
Operation   Effect on the way with the line's tag
==========  ================================================================
SHARE       add ``core``; remove ``drop_core`` if ``drop_valid``; state shared
UNIQUE      presence is ``core`` alone; state unique
REMOVE      remove ``core``; the way becomes invalid when no holder is left
FREE        the way becomes invalid (end of an eviction)
==========  ================================================================

On an evicting way, SHARE, UNIQUE and REMOVE change the presence only, and the
way stays evicting until FREE.

Filter
------

Each of the four groups holds 256 sets in four macros, one 128-bit word of each
set in each macro, two ways a word. Each group has a lookup queue and an update
queue of ``GROUP_QUEUE_DEPTH`` (8) records with an occupancy count, filled from
the four banks' lanes. Each group's arbiter grants one macro access a cycle:

#. the write of a read-modify-write already started,
#. a lookup read, replays ahead of first lookups,
#. an update read.

An access to a set waits while an earlier access of the same set is between its
read and its write (the set lock). A lookup holds the lock from its read until
its write, or until its compare if it hits and writes nothing. An update holds
it from its read until its write.

A lookup reads all four macros of the group. A lookup that misses writes back
the word that gets its claim, or the word that gets its victim's evicting mark.
An update finds its way by tag, so it reads all four macros and writes back
only the one that holds its way. A freed way is written as zeros, as the sweep
writes it, and every write recomputes both parity bits. A lookup's result
is sent no later than the cycle in which its write is granted, so that any wake
for its set reaches the bank after the result.

Each bank's two lookup slots in a group offer a waiting replay ahead of an
older first lookup, and the arbiter grants a first lookup only while no bank
offers a replay.

Each group keeps a parked bit for each of its 256 sets, 1,024 flip-flops in
all. A lookup answered PARK_SET sets its set's bit, and a replay answered
anything else clears it. A first lookup that misses while its set's bit is set
is answered PARK_SET, chooses no victim and writes nothing, even beside a free
way. The bit is written in the cycle after the compare, which the set lock
allows because no other access of the set reaches its compare before then,
and the sweep clears every bit. A replay that claims a way while its set's bit
is set pushes a wake for the set with its write. A first lookup may have
parked behind that replay after the wake that released it, and without the
second wake it would wait until some other way of the set frees.

Victim choice: among the set's shared and unique ways whose line maps to a bank
with a free eviction credit, the first at or after the group's victim pointer,
which then moves past it. A set with an evicting way gets no second victim.

Results, acknowledges, wakes and evictions have no flow control toward the
banks, so the filter shares each bank's lanes as follows:

* When two groups read lookups of one bank in the same cycle, a rotating turn
  picks the group that sends its result. The other lookup stays in its slot
  and is read again without a write. A lookup credit therefore returns when
  its result is sent, and a lookup can take longer than three cycles under
  contention. Lookups of one bank to one group may be answered out of order;
  updates stay in order.
* Acknowledges of several groups to one bank are merged round robin, and each
  group queues up to four acknowledges and wakes. A group grants no read while
  those queues could overflow.
* One wake a cycle leaves the filter, on all four banks' lanes.
* At most one eviction a cycle goes to each bank. When two groups mark victims
  of one bank in the same cycle, the lowest group's mark is made. The other
  lookup has already sent PARK_SET, so it writes nothing and wakes its own set,
  and its request looks the line up again.
* MISS and parking results carry state invalid and no presence. A hit on an
  evicting way carries state evicting.

Eviction credits seen at the compare are those left after the marks of the
same cycle. A bank's ``evict_done`` makes ``wake_credit`` pulse on all four
banks in the next cycle.

After reset the sweep writes every row of all sixteen macros with zeros (every
way invalid, parity correct) in 256 cycles, and ``stat_sweep_done`` rises.

A1 stepping
-----------

A1 is a metal-only respin of the routed A0 databases for two changes.

#. In each bank the entries ``ENTRIES-2`` and ``ENTRIES-1`` are kept for
   write-backs and evictions of the request classes. A read is retried when
   only those are free, and a PCrdGrant for a read is sent only while a free
   entry that reads may use is not yet promised to another grant. A request is
   accepted, and given its entry, only if every unused grant still has a free
   entry that its class may use.
#. Each group's arbiter serves update reads ahead of lookup reads while six or
   more update records wait in that group.

Each change is kept as a patch against the A0 sources, and the A1 sources are
the A0 sources with both patches applied. No parameter of the sources selects
the stepping.

A0 holds the per-class grant counts that the first change needs. The per-group
update occupancy count is read only by assertions, so synthesis removes its
flip-flops and the A0 layouts have none. The arbiter therefore sums the four
update queues' own counts, which equal the occupancy count in every cycle.
The kept entries add two registers to each bank, which flag whether no or one
write-back grant is unused. They sit on spare flip-flops, which are on the
clock tree and in the scan chains from A0 on.

Kept entries
~~~~~~~~~~~~

A write-back or Evict takes entry ``ENTRIES-2``, else ``ENTRIES-1``, while one
of them is free, and the lowest free entry otherwise. A read takes the lowest
free entry, which is never a kept one, because a read is accepted only while
the margin (free request entries beyond the unused grants of both classes)
exceeds the number of free kept entries that no unused write-back grant will
take. Unused write-back grants are matched first with free kept entries and
unused read grants with the other free entries, so every unused grant keeps a
free entry that its class may use, and a credited request always finds one.

A read counts as waiting for a PCrdGrant only while that margin exceeds the
same number by two, or by one when no request is accepted in the same cycle.
A grant for a freed kept entry therefore goes to a write-back, and the classes
alternate only while both can be granted.

At most two kept entries are open, so the margin is compared only with 1 to
4, and the unused write-back grants only with 0 and 1. The two flags follow
the write-back grant count's steps, and the assertion
``unused_write_small`` holds them to the count. The accept room, the read
room and the read grant room therefore depend on registers alone, and a read
room implies the accept room of any request in the stage.

Update priority
~~~~~~~~~~~~~~~

While six or more update records wait in a group, at least one of them is
free of the set lock and the acknowledge queue has room, the group's lookups
are withheld from its arbiter, so that an update read is granted. The pending
write of a started read-modify-write still goes first. In every other cycle
lookups go first as in A0.

The waiting count and the acknowledge room read only registers, but their
next state depends on the cycle's grant, so they are formed in the cycle
from the registers and not held in spare flip-flops. The update wants come
from the set lock's compare, and the lookup wants, which the priority gates,
are formed last. The patch therefore forms the early part beside its
registers and puts one gate beside each root of a lookup want, which takes
the root, the early part and the update wants joined by pairs.

Metal-only patch
~~~~~~~~~~~~~~~~

Each change is written as a delta module, which takes A0 registers and A0
nets under their RTL names and drives the loads of the A0 nets that the change
alters (``eco/*_delta.sv``). A second module around it gives each port the
polarity in which the routed A0 netlist holds that net, and reads registers
at their flip-flops' QN pins. Synthesis maps that module onto the spare cells
that its level holds for it, for delay between the arrival and required
times that the routed A0 database gives its points at the slow corner
(``eco/*.sdc``). The bank's patch takes the grid's kit (NAND2x1, NOR2x1,
INVx2, AOI22x1 and XOR2x2 at RVT) and the cells of its clusters, and the
filter's the SLVT cells of the clusters laid at its points (below).

A script per change (``eco/bank_reserved_entries.tcl``,
``eco/filter_update_priority.tcl``) ties the patch to the routed A0 database
of its level by four kinds of point: a root whose every load the patch takes
over (its A0 driver moves to a net of its own, which the patch may still
read), load pins moved to a patch output, taps of A0 nets and register pins,
and spare flip-flops for the A1 registers. Each script finds its points by
query and stops on a point that it cannot find. ``eco/patch.tcl`` then takes
each gate from the free spare of its kind nearest the middle of the gates and
pins that it drives and of the frozen cells that drive it, placing the patch
from its outputs back to its inputs. A patch may name a pool of spares for
each gate by the gate's name, or name a gate after the cluster laid for it.
The spares' inputs leave their tie nets for the patch's nets, and the touched
nets are routed again in an incremental global route and a detailed route.
No instance is added, moved or resized, and the clock tree is not touched.
``make NAME-a1`` writes the A1 database, then runs the ordinary finish
(extraction, final report, netlist and GDS) as the flow variant ``a1``.

The bank's A0 layout is made for its change, and its patch gates the change
where the inputs arrive early:

* The room of the accept gate and the two read rooms are formed from
  registers in four levels (the margin, the kept entries' valid flip-flops,
  the stage's class and the two flags), and the A0 zero test of the margin is
  not read.
* A read room implies the room of the request in the stage, so the read
  grant request tells a new request from the accept gate's request and credit
  terms, and does not wait for ``accept_new``. A0's read request passes an
  inverter and a NAND2 of the patch.
* After global placement, the loads of accept and its complement that reach
  only the entry groups are moved to buffers of their own
  (``accept_alloc_buffer``, ``accept_n_alloc_buffer``). The patch gives
  entries 0 to 29 its accept at these two buffers' inputs.
* Spare clusters stand at the patch's points, laid after global placement by
  ``flow/hn_bank/eco_points.tcl``. A gate of the patch named
  ``u_last_CLUSTER_*`` takes a spare of that cluster, and each cluster holds
  the cells that its gates take, so that no gate of the room or the grant
  request waits on a wire of the grid. The stage's class, the kept entries'
  valid bits and accept, far from the room, are read through gates beside
  their drivers, so that the patch's long wires load none of them.
* Global route repairs to a margin through the read grant request (65 ps)
  and the margin's zero test (75 ps), about the delay that the patch adds at
  each. The margin is taken out before the stage writes its constraints, so
  the later stages, the views, the hand-off and sign-off never read it.
* The points are found by query. Nets keep the names that synthesis wrote,
  repair keeps such a name on the driver's side, and each pin is named once:
  a root's loads move to the patch and its A0 driver is tapped.

The bank's clusters hold these cells:

=========  ======================================  =======================================
Cluster    Beside                                  Cells
=========  ======================================  =======================================
stage      the stage's class flip-flop             INVx2, INVx4
kept       the valid flip-flops of entries 30, 31  2 INVx2, 2 INVx3, NAND2x2
room       the margin's flip-flops, accept gate    8 NAND2x2, 4 NOR2x2, 5 INVx2, 2 AOI22x1,
                                                   2 AOI21x1, 5 AOI221x1, 2 SDFHx1
request    the read grant request's driver         INVx2
read       the read grant request's loads          2 INVx2, 4 NAND2x2
alloc      the allocation's accept buffers         3 INVx2, AOI21x1, NOR2x2
index      the kept entries' allocation roots,     10 INVx2, 6 NAND2x2, 7 NOR2x2, AOI22x1
           the payload write index
=========  ======================================  =======================================

The filter's points are found in each layout by query
(``flow/hn_filter/priority_points.tcl``), by the registers that each net
depends on. A root of a bank's lookup want depends on that bank's slot rows
and on the set lock, on nothing outside the group's lookup slots and lanes,
and feeds a gate that depends on more. A root behind another root is left
out, since taking over the first takes over the second. An update want's
root is found in the same way from the update heads. Each root's polarity is
read by evaluating it on random register states with its bank's head empty,
and ``eco/filter_update_priority.tcl`` stops unless the count of roots and
their polarities are those that each group's patch was built for
(``eco/eco.mk``). No name that repair gives or changes reaches a script.

After global placement the filter's layout lays four clusters of SLVT
spares for each group at those points (``flow/hn_filter/spare_clusters.tcl``):
the gates on the roots, the update wants' pairs and the join of the early
part beside the want roots (AO221x2, OA221x2, NAND2x2, NOR2x2, AND2x2,
OR2x2, INVx2, AO21x2 and AO22x2), the waiting count beside the update
counts, the acknowledge room's part beside the acknowledge queue (NOR2x2,
XOR2x2, XNOR2x2, INVx2 and BUFx6f) and the count of acknowledges to come
beside the read stage (NOR3x2, OAI21x1 and BUFx6f). The kept gates of the
patch module are named after their cluster, and each gate of a group comes
from that group's cluster for its part. The parts that cross to the roots,
100 um and more from the acknowledge queue, leave their clusters behind a
BUFx6f. The grid's kits stay for coverage, and the filter's patch takes none
of them.

The filter's layout times every path through a want root against the period
less 45 ps, the gate that A1 puts there and its wires, and repairs hold
between registers against 5 ps more than the sign-off
(``flow/hn_filter/implementation.sdc`` and ``margin.tcl``, read by the
layout's own hooks). The sign-off, the partition views and the hand-off read
``constraints/hn_filter/func.sdc``, which has neither.

=========  ===============  =====  =========  =========  ===========  =====  =======  ======  ===========
Level      Change           Flops  Two- and   Inverters  AND-OR       XOR,   Buffers  Total   Nets routed
                                   three-                (AOI, AO,    XNOR
                                   input                 OA)
=========  ===============  =====  =========  =========  ===========  =====  =======  ======  ===========
bank       kept entries     2      40         33         11           0      0        86      135
filter     update priority  0      122        12         25           8      20       187     296
=========  ===============  =====  =========  =========  ===========  =====  =======  ======  ===========

The nets routed are the patch scripts' counts of the nets that they touch.
Sign-off's frozen check counts 318 for the filter, with the nets that the
router moves beside the new wires. The bank uses 86 of the 881 spare cells of
its 90 grid sites and nine clusters, every cluster cell among them. The
filter's patch is one per group, 46 to 47 gates each, and uses 187 of the 336
gates of its clusters and none of the 2,160 cells of its grid. Each A1
netlist is proved equal to the A1 sources (``make a1-eqcheck``). *Runs*
records the timing that results.

The A1 netlist that sign-off compares with the A1 layout keeps A0's
synthesized cells wherever the changes do not reach. Its compare points are
the input pins of registers, clock gates and macros and the output bits. A
point keeps its cone of the A0 netlist, cell for cell and name for name, when
its cone in the elaborated sources is the same in A0 and A1, with registers
taken by their source names. Every other point takes its cone from a new
synthesis of the A1 sources, which is built like A0 (with the choices of the
A0 run), and those cells are renamed with the prefix ``a1``. All such cones
run through the changed modules (``hn_bank``, ``hn_bank_grants``,
``hn_filter_group`` and ``hn_filter_update_fifo``), so only their logic is
built anew. The A0 synthesis itself is not run again. A new synthesis of
unchanged logic can still take another form than A0's, as the bank's
popcount of a lookup result's presence and the filter's write-data parity
trees did, and sign-off's equiv could not decide such points against the A0
cells of the A1 layout. The netlist is proved equal to the A1 sources before
it takes its place.

``make THREADS=8 a1-synth`` at e58a898 gave these netlists. The A1 netlist
holds more cells than either synthesis, because each new cone is copied
whole, with the logic that it shares with kept cones, so its count does not
measure the metal-only change.

=========  ==============  ===============  ===================  =================
Partition  A0 cells        New synthesis    Points that keep     A1 netlist cells
           (registers)     (registers)      A0's cone            (A0's)
=========  ==============  ===============  ===================  =================
bank       21,944 (5,701)  22,026 (5,703)   11,190 of 12,148     27,145 (17,133)
filter     28,042 (7,077)  29,012 (7,077)   16,718 of 17,222     29,158 (25,049)
=========  ==============  ===============  ===================  =================

Sign-off's equiv then decides every point of the A1 layouts built at
e58a898 (``signoff run signoff/LEVEL.toml -D stepping=a1 --only rtl,equiv``).
It proved the bank's 5,787 register next states, 311 outputs and 144 macro
inputs in 48 s, and the filter's 7,208 next states, 460 outputs and 2,224
macro inputs in 63 s. Against the new synthesis alone it had left the bank's
``count_value[1:4]`` and 28 of the filter's write-data parity bits
undecided. The rtl check passed on both layouts.

The register lists of A0 and A1 are equal, name by name, but for the bank's
two flags.
