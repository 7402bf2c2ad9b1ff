Verification plan
=================

The slice is verified by a self-checking testbench, ``hn_slice_tb``, which
drives ``hn_slice`` from its ports alone and is written from *Interface of the
slice*. The bank is tested where it stands, inside the slice. The filter has
a testbench of its own, ``hn_filter_tb``, which drives it from its lanes and is
written from the partition interface in *Plan of the slice* (see *Filter
bench*). Neither bench looks inside the design.

Testbench
---------

The bench runs ``clk`` at the period given by ``+period_ns`` (1.111 ns) and
``mgmt_clk`` at 10 ns, started 3.217 ns after time zero so that its edges drift
against ``clk``. Both resets are asserted and released between clock edges.

======================  ==========================================================================
Part                    Function
======================  ==========================================================================
Link partner            Sends a request or response flit only while it holds a link credit from
                        the slice, gives the slice up to 15 credits on each outbound channel,
                        and checks that no outbound flit comes without one. It is reset with
                        the main reset.
Core pairs (32)         Keep a state (I, SC, UC, UD) and a data version per line, issue
                        requests, answer snoops as *Transactions* in *Interface of the slice*
                        prescribes, send CompAck after CompData, send write data for
                        CompDBIDResp and for PassDirty responses, and return to a retried
                        request with its PCrdGrant.
Memory side             Returns CompData to the requester for ReadNoSnp, writes the data of
                        write-backs and dirty snoops, and answers each write with Comp. Its
                        latencies can be set per line, and the writes of a line can be held
                        back until a case lets them go.
Data channel            Carries CompData and write data between core pairs and memory with a
                        delay, since the slice moves no data.
Register master         Runs the four-phase handshake on ``mgmt_clk``, starting an access on the
                        edge at which the previous one ended, and watches it for a missing,
                        extra or early acknowledge.
Reference model         Predicts every outbound flit and every register read (below).
Scoreboard              Checks single ownership on every state change and data freshness on
                        every CompData and memory write.
======================  ==========================================================================

Request and response fields that the slice stores without using, or ignores,
are drawn from a second generator, so that a seed gives the same traffic
whatever they carry. On requests these are TgtID, ReturnNID, ReturnTxnID,
Size, ``Addr[5:0]``, LikelyShared, Order, SnpAttr, Excl, the reserved bits and
PCrdType (on a quarter of the credited returns as well). On responses they are
DBID, PCrdType, TraceTag and the reserved bits. QoS, NS, MemAttr and TraceTag of
a request are drawn with the traffic, and directed cases set them to all zeros
or all ones.

The register master judges the port only once the management reset has acted,
because a netlist starts from random values and may show ``reg_ack`` high
before its reset.

The bench and the reference model follow the A0 rules unless the run is given
``+stepping=a1``, which selects the A1 rules of *Interface of the slice* for
the kept entries and the filter updates. Every run that assumes one of those
rules states its expectation for each stepping. The A1 design descriptions run
the same list as A0, each with ``+stepping=a1``, on the sources with both A1
patches applied (``make a1-rtl``), so every run is simulated on both
steppings.

A run passes when it ends with ``BENCH PASS``. Every failed check prints a
line starting with ``BENCH FAIL``. A watchdog fails the run when no flit moves
for 6,000 cycles while work is outstanding, and when a run exceeds its cycle
limit. The bench draws its random numbers from its own generator, seeded by
``+seed``, so that a run repeats on every simulator. ``+trace`` prints every
flit, and ``+trace_line=HEX`` only those of one line.

Reference model
---------------

The model keeps, for every line, the requests that the slice has captured in
their order of arrival and the filter state that the finished transactions of
that line imply (holders and shared or unique). When the first flit of a
request appears, the model checks that every earlier request of the line has
finished, that the flit is the one that the transaction table prescribes for
that filter state, and then follows the transaction to its last inbound flit,
when it applies the filter update. Every field of every flit is compared,
including the slice tag (bank, eviction bit, entry in range, one owner at a
time, the same tag on every flit of a transaction).

Where the specification leaves the order free, the model accepts every
allowed order:

* Flits of different transactions may appear in any order, on one channel or
  on several.
* An Evict waits for nothing, so its Comp may appear after the first flit of
  the next request of its line. The model then carries the Evict's holder as
  uncertain until the Comp or a RetryAck shows which happened, and accepts a
  snoop to that holder or none.
* The memory side's Comp for dirty data may arrive before the snoop response
  with PassDirty that announces it.
* A read of a line whose way is marked evicting treats a lone holder other
  than the requester as unique. The mark is not seen at the ports, so the
  model accepts a forwarding snoop to a lone shared holder only while the
  line's set has recently had more than eight lines in use. A holder whose
  Evict may already have been served does not count beside it, and the
  forwarding snoop then shows that the Evict was served.
* A filter eviction is placed in its line's order when its first snoop
  appears, ahead of every request that has not started. Its snoops must go to
  the line's holders, its line must be in a set that has had more than eight
  lines in use, and its set must have no other eviction in flight.
* An Evict that had not started when an eviction of its line sent its first
  snoop may have reached the bank before the eviction, and its Comp may then
  leave at any time, during the eviction too. The model accepts that Comp as
  long as the eviction has not snooped the Evict's core pair, and then
  accepts no such snoop. A snoop of that core pair shows that the eviction
  went first, so the Comp must come after the eviction has finished, or the
  Evict was refused.
* The RetryAck of an Evict may appear after later requests or an eviction of
  its line have started, and these carry the Evict's core pair as uncertain.
  A refused Evict reached its bank ahead of them and left its core pair in
  the filter, so the RetryAck makes the core pair a certain holder for each
  of them. A ReadUnique that invalidates holders, or an eviction, that has
  not yet snooped that core pair must still snoop it, and an eviction that
  seemed finished is held open until the snoop appears.
* The RetryAck of a ReadUnique may also appear after a later ReadUnique of its
  line has started, when an entry freed between their captures. A
  SnpCleanInvalid names no request, so the model gives it to the first
  ReadUnique of the line that has not started, was captured before the snoop,
  may have found room in its bank, carries the snoop's QoS, NS and TraceTag,
  and comes from another core pair than the snooped one. While a later
  ReadUnique fits as well, the choice stays open. A RetryAck of the chosen
  request, a ReadNoSnp that names the later one, or a snoop that the chosen
  one cannot send moves the transaction to the next that fits, which must then
  meet every check of a request that started with that snoop.

Retries are judged from what the ports show. A RetryAck is accepted only if
the bank may have been full: its entries in use, counting every request that
may hold one, together with the grants it may owe reach ``ENTRIES``. In A1 a
read may also be refused while only the kept entries are free, so for a read
the bound is ``ENTRIES`` less two. A request with AllowRetry set that is
accepted while the bank's free entries cannot have outnumbered its unused
grants fails. Because a request can wait in the bank's input buffer behind one
that cannot yet be refused, the free entries are taken at their most between
the request's capture and its first flit, counting only entries whose
transactions have started and not finished. A credited return must be
accepted. Every PCrdGrant must name the bank and class of a retried request of
its core pair, and every retried request must be granted before the bench goes
idle. Grants must alternate between classes while both wait. In A1 a read
waits for a grant only while an entry outside the kept ones is open, which the
ports do not show, so the model accepts several write-back grants in a row but
never two read grants in a row while a write-back waits.

The entry that a request takes is checked from the slice tag of its first flit
(a read's first snoop or ReadNoSnp, a WriteBackFull's CompDBIDResp). Every
entry below it must have been in use, so the bank must have held at least that
many requests captured before it. In A1 a read must never take entry 30 or 31,
and a write-back that takes entry 31, or an entry below the kept ones, must
have met one or two write-backs or Evicts in the bank, which alone hold kept
entries. An Evict's entry is not seen at the ports.

Register reads are predicted from the model's own count of accepted requests
and RetryAcks, the error events that the bench caused, and the values
written. Counters and ``OCCUPANCY`` are read only while the slice is idle, or
while a bank is known to be full.

Sustained workload
------------------

The workload offers a request in every cycle in which the bench holds a
request credit. Its rate is limited by the one inbound request channel, so the
run expects 1,000 requests per 1,000 cycles. The mix is chosen so that no
other channel needs more than one flit a cycle.

Let a stream of one request a cycle hold a fraction *r* of reads (ReadShared
and ReadUnique), *w* of WriteBackFull and *e* of Evict. In the steady state
every line that a read brings into a core pair leaves it again, so
*r* = *w* + *e* = 1/2. Half of the reads are ReadUnique, and 80% of the unique
lines are written, so the dirty lines give *w* = 0.2 and the clean ones
*e* = 0.3. A tenth of the reads go to a pool of 64 lines that every core pair
uses. These reads are the only source of snoops, at a rate *s* per request,
with *d* memory Comps for PassDirty responses.

=================  ======================================================  ==================
Channel            Flits per request                                       Load
=================  ======================================================  ==================
REQ in             one                                                     1.0
RSP in             CompAck per read, Comp per WriteBackFull, snoop         0.7 + *s* + *d*
                   responses, Comps for PassDirty
SNP out            snoops                                                  *s*
REQ out            ReadNoSnp per read not served by a forwarding snoop     at most 0.5
RSP out            CompDBIDResp or Comp per WriteBackFull or Evict         0.5
=================  ======================================================  ==================

Reads need no completion from the slice, so RSP out carries half a flit per
request. RSP in stays below one flit a cycle while *s* + *d* is below 0.3. The
filter needs four group accesses for a read that misses (lookup read, claim
write, update read and write) and three for a request that hits, so the mix
uses 3.5 of the four groups' accesses a cycle. Each core pair keeps at most
six lines, so about 200 lines are held across 1,024 sets.

The core pairs take their lines from sequential streams, from strided streams
of 2, 4, 8 and 16 lines, and from random lines in a region of 4,096 lines.
The run warms up for 1,000 cycles and measures 4,000 (``+cycles`` changes
that). It prints ``requests_per_kcycle`` (requests accepted without retry per
1,000 cycles) and ``util_req_in_pct``, ``util_rsp_in_pct``, ``util_snp_out_pct``,
``util_req_out_pct`` and ``util_rsp_out_pct``.

Runs
----

Every run starts with both resets, waits for the first inbound credit, and
ends by having every core pair return its lines, waiting for the slice to
drain, and checking that the bench again holds 8 credits on each inbound
channel, that no transaction or grant is left open, and that ``REQUESTS``,
``RETRIES``, ``OCCUPANCY``, ``ERROR``, ``STATUS`` and ``PARITY_LOG`` read as
predicted. The lines go back at most six from each core pair at a time,
because a core pair may have no more than seven requests retried in one bank
and class.

===============================  ================================================================================
Plusargs                         Checks
===============================  ================================================================================
``+test=workload``               Sustained workload with its figures.
``+test=groups``                 Streams of stride 1, 2, 16 and 64 lines, each at 990 requests per 1,000 cycles
                                 or more and spread over the four filter groups within 20% to 30% each. A burst
                                 of ``ENTRIES`` requests into bank 0 and into bank 3, captured in at most two
                                 cycles more than that and none retried, or in A1 none but the last two, which
                                 may find only the kept entries free.
``+test=latency``                First snoop or memory read at most 16 cycles after capture, for a miss, a
                                 forwarding snoop, an invalidation and a ReadUnique miss in every bank
                                 (``latency_cycles_max``). Requesters whose SrcID has bits 6:5 set.
``+test=order``                  Requests that meet on one line (table below).
``+test=filter``                 Full sets, victims and parked lookups, and a miss that waits for a way in every
                                 set of every group (table below).
``+test=retry``                  Full banks, RetryAck and PCrdGrant per class, credited returns racing new
                                 requests, and the order of grants in every bank. Evicts refused while the
                                 completion channel is stalled, and an eviction of one of their lines.
``+test=resets``                 Each reset alone in mid-traffic and across register accesses (table below).
``+test=registers``              Register map, misaligned and unmapped addresses, read-only writes, errors and
                                 write-one-to-clear, responses that no entry expects, snoop responses in states
                                 that their snoop does not allow, new node IDs in every flit, a credit beyond 15
                                 lost.
``+test=stalls``                 The completion channel stalled with each bank full in turn: requests held in the
                                 bank's input buffer behind a refused one and then accepted, among them in banks
                                 0 and 1 a ReadUnique that invalidates the holders of its line while earlier
                                 ReadUniques of the line wait for their RetryAcks, and every request entry
                                 holding an Evict, or in bank 0 a WriteBackFull, whose completion waits.
``+test=stress +seeds=1,2,18``   Random traffic on three crowded sets and 20 other lines, with random latencies,
                                 outbound credit stalls, and dirty data that may reach memory before its
                                 response, for each seed in turn. Each seed after the first starts from a main
                                 reset, so that its traffic is the same as in a run of its own (``+seed=N`` runs
                                 one seed).
``+test=kept``                   The kept entries of one bank, with the same requests on both steppings (table
                                 below).
``+test=priority``               Updates and lookups that wait together in one filter group (table below).
===============================  ================================================================================

In A1 a full bank (``retry``, ``registers``, ``stalls``) holds reads that keep
their CompAck in entries 0 to 29 and, in the kept entries, two WriteBackFulls
whose memory side holds back its Comp until the case lets the bank empty.

Run time
~~~~~~~~

Sign-off counts the bench's time as the processor seconds of all twelve
runs together, which it runs side by side. A profile of the runs (``perf
record`` on the bench that sign-off builds) puts over 80% of every run in the
design's own evaluation, about 0.2 ms for each ``clk`` cycle on this machine
whatever the traffic. The reference model and the bench took the rest, most
in the workload run (29%, of which 13% was the model walking a bank's
finished transactions for every request). The time therefore follows the
cycles that the runs simulate, and it grows by a quarter or more when the
machine is loaded, since the runs then share its cores with other work.

The model now counts a bank's finished transactions as they finish, the bench
keeps the copies of each line as counts for its single-owner check, and the
register master starts an access on the ``mgmt_clk`` edge at which the
previous one ended. No check and no case was dropped, and the ``retry`` run
gained the case of refused Evicts (about 700 cycles). The ``stalls`` run has
since gained the case of ReadUniques refused ahead of an accepted one of their
line, which adds about 500 cycles on either stepping (8,489 to 8,985 on A0 and
8,706 to 9,174 on A1 in a plain simulator run, whose counts run slightly above
the table's).

The table gives each run's cycles and processor seconds in ``signoff run
signoff/hn_bank.toml --only bench`` at commit f222128 and at commit f892497.
Both ran beside other jobs on the machine, so single runs vary by 10 to 30%
between runs of the same bench, and only the totals compare.

===========================  ==============  =========  ==============  =========
Run                          Cycles, before  s, before  Cycles, after   s, after
===========================  ==============  =========  ==============  =========
``workload``                 6,033           2.30       5,988           1.59
``groups``                   7,681           2.91       7,636           2.49
``latency``                  2,946           0.84       2,901           0.73
``order``                    12,406          3.28       12,361          2.69
``filter``                   39,850          12.19      39,751          12.93
``retry``                    15,340          4.24       16,042          4.43
``resets``                   8,338           2.26       7,987           2.14
``registers``                12,514          3.44       11,632          3.13
``stalls``                   8,464           2.28       8,419           2.13
``stress +seeds=1,2,18``     21,425          6.84       21,290          7.11
``kept``                     3,189           0.85       3,090           0.57
``priority``                 1,722           0.50       1,677           0.40
all                          139,908         41.9       138,774         40.3
===========================  ==============  =========  ==============  =========

The same two benches, built as sign-off builds them and run one run at a time
on each in turn on the same loaded machine, took 41.0 and 39.0 s. The
cycles that the design's evaluation costs dominate, and a shorter run would
drop cases or traffic, so the time follows the machine and its load.

In the whole ``make signoff`` at d6a629c (*The top's GDS merge, and M1 to
M3 spacing on the whole die*), sign-off counted 31.2 s for the bank's A0
bench, 27.8 s for the bank's A1, 28.1 s for the top's A0 and 33.1 s for its
A1; the filter's own bench took 1.4 s (A0) and 1.1 s (A1). Every level
and stepping is under the 40 s target in that run, the top's A1 by the
least margin, 6.9 s.

Directed cases
--------------

The finding ids are those of *Design review*.

==================================================================  ==========  ============
Case                                                                Run         Finding
==================================================================  ==========  ============
Sustained workload, figure and per-channel utilisation              workload    DR-1, DR-15
Streams of several strides spread over the filter groups and keep   groups      DR-1, DR-22
the rate
Burst of one request a cycle into one bank                          groups
Two requests to one line back to back, every pair of read opcodes   order       DR-2
Pairs of reads of one line from two core pairs (ReadUnique or       order       DR-2
ReadShared first) while 192 reads keep the update queue of the
line's group busy
WriteBackFull then a read of the line, memory Comp delayed by 300   order       DR-2, DR-5
cycles
ReadShared of a line held UD, then a third core pair's read,        order       DR-5, DR-18
memory Comp delayed by 200 cycles
ReadShared of a line held UD whose data reaches memory 60 cycles    order       DR-5
before the SnpRespFwded that announces it
Read whose unique clean holder has sent Evict behind it             order       DR-19
Read whose unique dirty holder has sent WriteBackFull behind it     order       DR-5
New request of a line sent 0 to 31 cycles after its head's capture  order       DR-6
(Evict) or CompAck (read)
Every request entry of every bank forwards a dirty line and waits   order       DR-5
300 cycles for the memory side's Comp
Every read receives one CompData and no completion from the slice   all         DR-20
Two misses a cycle apart, from two banks, to a set with one free    filter      DR-3, DR-17
way
Two misses to a full set, both woken by the way that one eviction   filter      DR-3, DR-17
frees
Misses to a full set of dirty lines, whose data reaches memory      filter      DR-5
before the snoop responses
ReadUnique of every line of a full set in flight while misses       filter      DR-4
choose victims among them
Misses to full sets while both eviction entries of one bank are     filter      DR-11
held: the one line outside that bank, in each way of each group
and from two banks in turn, is the victim; a set of that bank's
lines parks its miss until a credit returns; a victim whose
eviction must reach its own bank
Two misses wait for a way of a full set while a holder's Evict      filter      DR-8
frees one: one of them takes it, a read of the Evict's line linked
behind it waits for the next way, and a read of a line with a way
is served at once
24 misses to one full set                                           filter      DR-8
Every bank full of misses to 16 full sets                           filter      DR-11
A miss that waits for a way in every set of every group, with a     filter      DR-8
read of its victim's line linked behind the eviction, which must
start after the miss; each set's last two lines read beside free
ways while misses of the two rows above it wait
Every response credit returns within four cycles of its flit's      all
capture
Bank full of reads, every class retried, credited returns racing    retry       DR-7, DR-21
new requests, grants by class
AllowRetry clear without a grant, on a free and on a full bank      retry
of either class
Each line of a full set shared by two core pairs, one of which      retry
sends Evict to a full bank while the completion channel is
stalled; a miss evicts one of the lines, whose eviction must snoop
both holders although the RetryAck appears only after it has
finished; the Evicts then return with their grants
Kept entries of one bank: a read refused while only they are        kept        DR-7, DR-21
free, write-backs and an Evict taking them, their grants going to
write-backs alone, and a new read refused beside a credited one
Retried reads granted while new reads arrive one a cycle, as a      kept        DR-7
stalled completion channel drains with six entries free
Six and then five updates waiting in one filter group beside        priority    DR-8
lookups
Every bank full while one core pair at a time, from 31 down to 0,   retry       DR-7
waits for a grant of each class; then every core pair waits in
both classes of every bank
Each bank's input buffer full behind a request whose RetryAck       stalls      DR-7
waits for the completion channel, then accepted as entries free
ReadUniques of a line shared by two core pairs sent to a full bank  stalls
while the completion channel is stalled: one accepted as entries
free invalidates both holders while the RetryAcks of earlier ones
are held, and in bank 0 one holder keeps its snoop response until
the RetryAcks have left
Every request entry of every bank holding an Evict, and of bank 0   stalls
a WriteBackFull, whose completion waits for the completion channel
A response that it does not expect to each active request entry of  registers
bank 0 and to every eighth of the other banks, and one whose TxnID
names no entry
Two answers in states that the snoop does not allow to each of a    registers
SnpCleanInvalid, a SnpNotSharedDirtyFwd, a SnpUniqueFwd and an
eviction's SnpCleanInvalid, ahead of the holders' own answers.
Each sets ERROR.UNEXPECTED alone, no ReadNoSnp leaves before the
holders answer, and their own answers are then taken unflagged
Main reset in mid-traffic with the link partner, flits sent during  resets      DR-9
the reset ignored, first request on the first credit
NODE_CONFIG write and read in flight across a main reset, after     resets      DR-10
odd and even access counts; a reset with nothing in flight; ID and
SCRATCH during the main reset
Management reset alone in mid-traffic with a write held and with a  resets      DR-10
write dropped, after odd and even counts; an access in the first
``mgmt_clk`` cycle after the reset
==================================================================  ==========  ============

Every presence that the filter must hold after the filter cases is checked by
a ReadUnique of each line from a core pair that holds nothing of it, so that a
lost holder shows as a missing snoop and as two owners.

The case over every set fills six ways of all 1,024 sets with lines of banks
1 to 3. Each group's sets are then taken from row 255 down, the four groups
side by side. A set's seventh line is read as the eviction of the row two
above it is seen, and its eighth as the eviction of the row above it is seen,
so that each is looked up beside a free way while a miss of that row waits,
and each must be served. A miss from bank 0 then evicts one of the set's lines
and waits. As soon as the eviction's snoop appears, another core pair reads
the victim's line, so that the read is linked behind the eviction and looks
the set up after the way was freed, and the waiting miss must start first.
Bank 0 carries all the waiting misses, so that their replays queue there while
the reads come from quieter banks and mostly reach the filter first, which is
the case in which the parked bit decides who takes the way. The 8,192 lines
are dropped by a main reset at the end, in place of the presence check.

Kept entries and update priority
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both runs send the same requests on either stepping and check the outcome that
each stepping's rules give. ``+test=kept`` works in bank 1, whose entries 0 to
28 first take reads that keep their CompAck. The entry taken is read from the
slice tag.

============================================  ================================  ==================================
Step                                          A0                                A1
============================================  ================================  ==================================
Two WriteBackFulls, their memory Comps held   entries 29 and 30                 entries 30 and 31
A read                                        entry 31                          entry 29
A read and an Evict                           both retried                      both retried
The first WriteBackFull's Comp                the Evict granted, then the       the Evict granted, into entry 30;
                                              read, into entry 29               no grant for the read
Another Evict                                 retried                           accepted into entry 30
Entry 0 freed, a new read racing the grant    the Evict granted; the new read   the waiting read granted, into
                                              retried, then granted             entry 0; the new read retried and
                                                                                not granted
The second WriteBackFull's Comp               no grant                          no grant; the new read still waits
============================================  ================================  ==================================

``+test=priority`` first has six reads of lines in filter group 2, two in
each of banks 0 to 2, keep their CompAcks. Misses to group 2 then fill every
bank, and two more reads to each bank are retried and wait for grants. The
misses take two group accesses each, a lookup and a claim, so their lookups
wait for some 200 cycles. The six CompAcks are sent while they wait, and each
update that the group serves frees an entry, which its bank grants at once.
The run fails if no lookup still waits when the updates are judged, since the
case was then not reached.

============================================  ================================  ==================================
Step                                          A0                                A1
============================================  ================================  ==================================
Five of the six CompAcks sent                 no update served                  no update served
The sixth CompAck sent                        no update served within 80        one update served, and no other
                                              cycles                            within 80 cycles
============================================  ================================  ==================================

Filter bench
------------

``hn_filter_tb`` is the filter's own testbench. It drives ``hn_filter`` from
the banks' side of its lanes (*Plan of the slice*, sections *Partition
interfaces* and *Filter*), four banks at once, and is what sign-off runs as
the filter's bench. The slice's bench still runs around the filter at the
filter level as an extra bench, with the sources of the stepping under test.

Like a bank, the bench holds two lookup and two update credits for each group,
sends at most one lookup and one update a cycle on each bank's lanes, and
holds two eviction entries. It replays a parked lookup after a wake of its set,
or after an eviction credit wake if it parked with PARK_CREDIT, and answers
each eviction with FREE and then ``evict_done``.

Reference
~~~~~~~~~

A reference of the filter's outcome, written from the specification, keeps the
tag, state and presence of every way of the 1,024 sets, each set's parked bit,
each group's victim pointer and each bank's eviction credits. It takes the
lookups in the order of their results, and a result that arrives in a given
cycle left its compare three cycles earlier, so the reference sees the
credits, marks and victim pointer as the compare saw them. Updates are applied
when they are sent. The random runs allow that only where the order cannot
change an outcome: a line has one lookup or update in flight at a time, and
REMOVE and FREE wait until nothing else of their set is in flight and hold the
set until they are acknowledged.

Each cycle the bench checks the following at the lanes. A run passes only if
none of them fails.

=============================  ==================================================================
Lane                           Check
=============================  ==================================================================
results                        Code, state and presence as the reference predicts, for a lookup
                               that waits; no result during the sweep; one result a group a cycle.
lookup credits                 Each returns with its result, in the same cycle and for the same
                               group, and never beyond two.
evictions                      Exactly the reference's winning marks of the cycle, each to the
                               victim line's own bank; a mark that loses to a lower group owes
                               its set a wake instead.
acknowledges                   Only for a waiting update, in order within a bank and group, and
                               after the update's credit has returned.
wakes                          The same on all four banks' lanes. Each names a set that the
                               reference owes a wake (a freed way, a lost mark, or a replay that
                               claims a way while its set's parked bit is set), and every wake
                               owed has come when the filter is at rest.
eviction credit wakes          ``wake_credit`` on all banks, registered exactly two cycles after
                               the filter registers some bank's ``evict_done``, and at no other
                               time.
status                         ``stat_sweep_done`` rises at the 257th edge after the one that
                               samples ``rst_n`` high; no parity error and no lost update.
=============================  ==================================================================

Every lookup must be answered and every update acknowledged within 400 cycles.
A run ends with every credit back in the bench.

Runs
~~~~

=================================  ==============================================================
Plusargs                           Checks
=================================  ==============================================================
``+test=sweep``                    A lookup from every bank to every group during the sweep. Each
                                   waits for the sweep, misses, hits its claimed way and is removed.
``+test=states``                   Eight lines fill one set of each group. Every way reports shared
                                   and unique with its presence, a SHARE that drops a core pair and
                                   an evicting way that takes a SHARE. A ninth line parks, its victim
                                   is evicted to its own bank, a first lookup parks behind it beside
                                   the freed way, and its replay takes the way.
``+test=sets``                     Every set of every group (below).
``+test=order``                    The order among bank lanes (below).
``+test=latency``                  Results three cycles and acknowledges five cycles after the
                                   filter registers the lookup or update, and the wake of a freed
                                   way with its acknowledge, from every bank to every group.
``+test=workload +seed=1`` and     Random traffic of 3,000 lookups on two crowded sets of 12 lines in
``+seed=2``                        each group and 64 other lines, with updates of every operation.
                                   The first gives the power workload and the figure
                                   ``bench_cycles``.
``+test=crowded +seed=3``          One set of 14 lines in each group, so that most lookups park.
``+test=credits +seed=4``          Three crowded sets a group, with ``evict_done`` held back by 100
                                   to 300 cycles for a third of the evictions, so that lookups park
                                   on the eviction credits and losing marks occur.
``+test=resets +seed=5``           Random traffic cut by two resets in mid-traffic, each followed by
                                   the sweep and new traffic.
=================================  ==============================================================

The runs take the A1 rules with ``+stepping=a1``, as the slice's bench does.
Only the update priority case of ``order`` differs between the steppings.

Every set
~~~~~~~~~

Each group keeps one parked bit per set, and a bit written for the wrong row
shows only in that row. The ``sets`` run therefore fills all 1,024 sets with
eight lines each, two from each bank. A ninth line then parks in each set in
rising order, marks a victim, and the victim is freed with FREE and
``evict_done``. A tenth line sent to every set must park behind the ninth
beside the free way, which shows each set's bit set by its own park. The
ninths' replays then claim the free ways in rising row order within each
group, and each must push a wake of its set. After an eleventh line has parked
in every set in falling order, the tenths' replays do the same in falling
order. A bit that another row's park or replay writes shows as a result, an
eviction or a wake that the reference does not predict, or as a wake that it
owes and does not see.

Order among the bank lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

*Plan of the slice* (section *Filter lanes*) states the order that the
filter's arbiters give. The ``order`` run checks it in each group five times,
each time after a reset, so that both pointers start at bank 0. Lookups that
the banks send during the sweep all wait for it, and the group meets them
together. In the first pass every bank sends two first lookups. In the other
four, one bank sends a replay behind a first lookup, the next a replay ahead of
one, the third two replays and the fourth one first lookup, and the roles move
on by one bank each pass, so that every slot of every bank holds a waiting
replay once. The results must arrive in the order that the round robin from
bank 0 gives, replays first, and within a bank the older first. Six rounds of
lookups and six of updates from changing sets of banks in one cycle follow,
whose results and acknowledges must arrive in the order that the pointers
give.

The last case sends eight lookups and eight updates to one group in two
cycles. In A0 every lookup is read before the first update, so no
acknowledge arrives before the last result. In A1 the group reads three
updates ahead of the last six lookups, while six or more updates wait, so three
acknowledges arrive before the last result.

A broken copy
~~~~~~~~~~~~~

The bench was run on copies of the RTL, outside the repository, each broken
on purpose, with the bench of commit 324bd42. It failed on every copy.

============================================  ========================================================
Copy                                          Runs that failed
============================================  ========================================================
``hn_filter_pick`` moves its pointer past     ``order`` (bank 2 read where bank 1 was due), ``sets``,
the wrong bank (the low bit of the granted    and ``workload`` with seeds 1 and 2 (bank 3's updates
bank inverted)                                never read)
Group 3 never sets a parked bit               ``states`` (a MISS where a first lookup had to park
                                              behind the parked one), ``sets``, ``workload``,
                                              ``crowded``, ``credits`` and ``resets``
One row's parked bit in group 2 is also       ``sets`` (no eviction where the row's own park was due
written by the row two above it               to mark one)
Slot 0 of every bank's lookup slots drops     ``order`` (bank 2 read where bank 1's replay was
the replay flag of its record                 due), ``workload``, ``crowded``, ``credits`` and
                                              ``resets``
============================================  ========================================================

The bench passes on the RTL as it stands.

Figures
~~~~~~~

The figures count the filter's bench alone, as a release does.

========  =================  =================  ===============  ===============  ==========
Stepping  Mutants caught     Control mutants    Lines            Branches         Bench time
========  =================  =================  ===============  ===============  ==========
A0        29 of 30 (bar 26)  20 of 20 (bar 14)  412 of 412       140 of 140       2.7 s
A1        29 of 30 (bar 26)  20 of 20 (bar 14)  416 of 416       140 of 140       2.4 s
========  =================  =================  ===============  ===============  ==========

They come from ``signoff run signoff/hn_filter.toml --only bench,mutants`` and
``--only coverage`` (each with ``-D stepping=a1`` for A1, after ``make
a1-rtl``) on commit 324bd42. Coverage leaves out the two parity points that
the configuration excludes, and its bar is 90% of lines and of branches. Bench
time is sign-off's ``rtl_simulation_s``, the sum of the ten runs against the
configuration's 40 s. The one survivor of both draws is the age bit of a
lookup slot with the busy term of its update inverted (see *Surviving
mutants*).

Coverage and mutants
--------------------

Sign-off measures line and branch coverage over all runs, and draws mutants of
the RTL, at each level: the bank (as ``u_bank0``), the filter and the whole
slice. A mutant is caught when some run fails or hangs. The slice's
partitions are RTL in every figure below. The bank's and the slice's coverage
and the bank's mutant figures come from the bench of commit 333eef5. The
slice's mutant figures come from sign-off's bench and mutant checks alone, run
on the RTL and bench of commit 539f470 with the reference model described
above. The mutant checks of both levels gave the same figures and survivors
again once the ``kept`` and ``priority`` runs were added and the three stress
seeds joined in one run. The filter's figures are described below the table.

=========  =======  ========  ==============  ===============
Level      Lines    Branches  Mutants caught  Control mutants
=========  =======  ========  ==============  ===============
hn_bank    99.8 %   99.5 %    29 of 30        18 of 20
hn_filter  100 %    100 %     29 of 30        20 of 20
hn_slice   99.7 %   99.5 %    28 of 30        17 of 20
=========  =======  ========  ==============  ===============

At commit f892497, ``signoff run signoff/hn_bank.toml --only bench,mutants``
catches 29 of 30 and 18 of 20 at the bank. The control draw now holds the
term ``!replay_waiting`` of ``lookup_fast_ok`` stuck at 0 beside
``replay_waiting`` stuck at 0, and the bench of commit f222128 misses it as
well (see *Surviving mutants*). ``signoff run signoff/hn_slice.toml --only
bench,mutants`` at the same commit catches 28 of 30 and 17 of 20 at the
slice, as in the table.

The filter's figures are those of its own bench alone, on which a release is
judged, and come from the runs of commit 324bd42 that *Filter bench* gives
under *Figures*. A1 draws the same 50 mutants and gives the same figures. The
slice's bench, run beside the filter's as an extra bench, catches no further
mutant. With the slice's bench alone, the filter's sign-off of release 1.0
caught 25 of 30 and 19 of 20.

The filter's one survivor, the age bit of a lookup slot with the busy term of
its update inverted, is equivalent at the filter's lanes (see *Surviving
mutants*). The slice's third surviving control mutant, the set compare of a
parked entry's wake stuck, only adds filter accesses (see *Surviving
mutants*).

The filter's parity check and the parity error count are left out of the
coverage at the filter and slice levels, because a way fails its parity check
only when a macro bit has flipped, which no input can cause. The rest of the
parity log (its set, way and count registers) is counted and stays uncovered
at the slice level for the same reason. One bank branch is reachable but not
reached: an entry freed in the cycle of both an acceptance and a grant, which
the bench cannot place from the ports.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutants below survived every run in a draw. They are named by module and
signal, because their numbers change with every edit of the RTL. Each other
mutant that survived a draw was answered by one of the directed cases above.

============================================  =============================================================
Mutant                                        Why no test at the ports catches it
============================================  =============================================================
Write clock of the payload macro inverted     The write address, data and enable come from registers of
(``hn_regfile_64x64``)                        the rising edge and hold still for the whole cycle, so a write
                                              on the falling edge stores the same word half a cycle early.
                                              That shows only in a read of the same row at the next rising
                                              edge, and the bank reads only rows of valid entries while it
                                              writes a free one. Equivalence checking and the timing of the
                                              macro's pins cover it.
A pointer bit of a group's lookup pick        With bit 1 of the pointer stuck at 1, bank 1 is read only
stuck, or the low bit of the granted bank     while banks 0 and 3 offer nothing. With the low bit of the
inverted in the pointer's increment           granted bank inverted, the pointer moves from bank 0 to bank
(``hn_filter_pick``)                          2 and back, and stays on bank 1 or 3 after a grant to it. So
                                              only the order in which a group reads the lookups of
                                              different banks, and their latency, change. Replays still go
                                              ahead of first lookups.
                                              *Plan of the slice* (section *Filter*) fixes no order among
                                              the banks, and *Interface of the slice* leaves lookups of
                                              different lines of one group unordered (section *Ordering*)
                                              and bounds latency only without contention (section
                                              *Latency*). The wait stays finite, because every entry's
                                              update is read in the group of its lookup and only while no
                                              lookup waits there, so banks that keep the group busy fill
                                              their entries and stop sending lookups. In the filter run a
                                              pointer with bit 1 set picks another bank than the true
                                              pointer in 344 of group 3's lookup reads, and every run of the
                                              slice's bench still passes on either mutant. At the filter
                                              level the filter's bench checks the order that *Plan of the
                                              slice* (section *Filter lanes*) states, and its ``order`` run
                                              catches both.
Age bit of a bank's two lookup slots in a     Inverted, it changes only the order of one bank's two waiting
group (``hn_filter_lookup_slots``, older)     first lookups, or two replays, in one group, which the slice's
                                              ports do not show. The filter's bench checks that order at its
                                              lanes and catches it. With the busy term of its update
                                              inverted, it names the slot whose record leaves as a new one
                                              loads. The head select passes over that empty slot, and the
                                              next load sets the bit right. A proof of the true and the
                                              mutated slots side by side, given only that a grant finds a
                                              head and that a result is sent in the cycle after its grant,
                                              shows equal heads in every cycle whatever the bank sends, so
                                              the mutant is equivalent at the filter's lanes (``make
                                              mutant-proofs``).
                                              The same proof fails on the control mutant with the bit
                                              itself inverted (``make fault-mutant-proofs``).
Result lane lost to a lookup of any bank      The group reads its lookup again, as after a real conflict, so
(``result_lost`` compare stuck)               only the latency under contention changes. The stream and
                                              workload runs still reach 1,000 requests per 1,000 cycles.
Reads granted during the sweep                At the slice's ports no lookup or update can wait while the
(``read_free``, ``sweeping`` stuck)           filter sweeps, because the banks are reset with it and no
                                              request credit reaches the mesh before the sweep ends. In the
                                              eleven runs that the bench had before ``kept`` and
                                              ``priority``, no group held a lookup or an update during a
                                              sweep. At the filter's lanes a bank may send lookups with its
                                              first credits. The mutant then compares words from macros
                                              that the sweep is writing, and the sweep overwrites the
                                              claim. ``hn_filter_tb``, whose lookups sent during the sweep
                                              must miss and then hit their claimed ways, fails on it.
One bit of a way's state in the hit state     A hit then reports shared as invalid and evicting as unique.
(``hn_filter_compare``, ``hit_state``)        The bank uses the state only to ask whether the line is
                                              unique or evicting, which is bit 1, and both mappings keep
                                              it, so no port of the slice shows the mutant although the
                                              runs hit shared lines in that way (25 times in the filter
                                              run). *Plan of the slice* (section *Issue*) gives the state
                                              with every hit, and ``hn_filter_tb``, which reads shared and
                                              unique back from every way of a set in each group, fails on
                                              it.
Parked bit of a set written by the misses     A bit that the misses of another row write shows only to a
of a row other than the two above it          first lookup of its own set while that row's misses wait. The
(``set_parked``)                              case over every set looks each set up while the misses of the
                                              two rows above it wait, which shows such a bit from either of
                                              them. A bit from any other row would take a case over every
                                              pair of rows.
Parity failure of a way, and the clear of     Parity errors cannot be caused from the ports, so
``ERROR.PARITY``                              ``ERROR.PARITY`` and ``PARITY_LOG`` stay zero either way.
Reset value of the eviction credit wake       One ``wake_credit`` pulse reaches the banks as the reset ends,
(``credit_returned``)                         while every entry is empty and no lookup is parked.
Head of an update queue reloaded whenever a   The extra load happens only as the queue becomes empty, and the
record leaves (``hn_filter_update_fifo``)     head of an empty queue is never read. The mutant is equivalent,
                                              but the prover does not finish within its time.
Response check of an entry that ignores its   Outside the active phase an entry's counts are zero, because
phase (``hn_bank_entry``, ``active``)         they count down to zero before the entry can send its update.
                                              They differ only before the entry's first filter result after
                                              power-up or a main reset in mid-traffic, and the ports show no
                                              sign of an entry before its first flit, which follows that
                                              result.
Replay flag set by any filter result          The flag is read only by a lookup that follows a parking
(``hn_bank_entry``, ``replay``)               result. After any other result the entry sends no lookup until
                                              it is allocated again, which clears the flag.
An entry that does not see that a replay      A first lookup of that entry may leave ahead of a replay of its
waits (``replay_waiting`` stuck)              bank. The filter still parks a first miss behind the misses
                                              that wait on its set, so only the order of lookups to different
                                              sets, which is free, and latency change.
No lookup straight from the allocation        Every first lookup then leaves through the issue stage, a
stage (``lookup_fast_ok``, its                cycle or two later. With it the latency run gives 15 cycles,
``!replay_waiting`` term stuck at 0)          within the specification's 16, and the stream runs still
                                              reach 1,000 requests per 1,000 cycles.
Bit 5 of the margin less two                  A grant in the cycle of an acceptance needs a margin of two or
(``hn_bank_grants``)                          more, and the margin is at most ``ENTRIES``, so the margin less
                                              two is at most 30 and its bit 5 is always zero.
Set compare of a parked entry's wake stuck    Every wake sends the parked lookup again. It then parks again or
(``hn_bank_entry``, ``set_woken``)            finds a way, as after a wake without a freed way, which the
                                              specification allows. Only filter accesses are added.
Reset term of an entry group's clock gate     The group is also clocked outside reset, and in reset only
inverted (``hn_bank``)                        while one of its entries is valid. Neither changes what an idle
                                              entry drives, and a group without a valid entry has no state
                                              that the bank reads before its next allocation.
============================================  =============================================================

The specification's rule that a new miss never takes a way freed while misses
of its set wait is checked only where the ports show it: by a read linked
behind the request that frees the way, an Evict or an eviction, which must not
take that way. The instant at which a way is freed is not seen at the ports,
so a new miss that is not linked behind the freeing request may take the way
without a fault.

Scan shift and four-state simulations
-------------------------------------

The bench holds ``scan_en`` low, and sign-off runs it in two states. Three
further simulations run beside it in four states, on the kit's cell models
where they take netlists. ``make own-sims`` runs them all and ends with the
counts, ``make check-KEY`` runs one, and ``make own-sim-faults`` shows each of
them failing on a bad input. A run that fails while its key stands in the
pending list of sign-off is a listed miss, and a run that passes while its key
is still listed fails.

Scan shift
~~~~~~~~~~

Each level's final netlist shifts with ``scan_en`` high, the resets released,
and ``clk`` and ``mgmt_clk`` both at the 10 ns shift clock. The top runs with
the partitions' final netlists, so each of its 33 chains passes through the
partition that holds it. Every chain is fed zeros for the length of the
longest chain and eight cycles more, then a single one, then 0011 repeated.
Each ``scan_out`` must give the stream back after exactly the chain's length,
inverted when the chain holds an odd count of flip-flops and inverters, since
``SDFHx`` passes SI to QN inverted. Any other bit, including an unknown one,
fails the chain.

The chain lengths come from the report that the stitch step writes, so a
netlist whose chain has lost or gained a flip-flop fails. The netlist is
traced only for the inverters that repair placed on a chain and for the
partition chain that a top chain passes. In the cell models the flip-flop
outputs change 10 ps after the clock edge, so that a flip-flop deeper in a
clock tree without delays cannot take its neighbour's new value.

Reset from unknown state
~~~~~~~~~~~~~~~~~~~~~~~~

The slice starts with every register and macro word unknown. Both resets are
held for eight ``mgmt_clk`` cycles with all inputs idle and both clocks
running, and are released together between edges.

==============================================  ==================================================
Check                                           When
==============================================  ==================================================
Every CHI ``lcrdv`` and ``flitv`` low           from the fourth ``clk`` edge of the reset
``reg_ack`` low and ``reg_err`` known           from the second ``mgmt_clk`` edge of the reset
Every CHI ``lcrdv`` and ``flitv`` known         at every ``clk`` cycle after the reset
``reg_ack`` and ``reg_err`` known               at every ``mgmt_clk`` cycle after the reset
Eight credits on each inbound channel           within 600 ``clk`` cycles of the release
Every register at its reset value               read after those cycles, with ``STATUS`` at 1
==============================================  ==================================================

The RTL runs twice, once with the kit's clock gate and once with a gate that
keeps its clock off while its enable is not 1. The second run stands for
every functional enable low in reset, as finding DR-12 of *Design review*
asks. With the kit's gate an unknown enable gives unknown clock edges, at
which RTL registers still take their reset values, so a gate whose enable
lacked the reset term would pass the first run alone. The final netlists run
with the kit's gate only, since their flip-flops go unknown at an unknown
clock edge.

Latency
~~~~~~~

The bench's ``+test=latency`` runs on the RTL, and its ``latency_cycles_max``
must be printed once and be at most 16 cycles (*Interface of the slice*,
section *Latency*).

Results
~~~~~~~

The results below were made by the checks at commit 9d0efd1, on the final
netlists of all three levels. No chain holds an inverter outside its
flip-flops.

========================  ==============================  ============================================
Key                       Input                           Result
========================  ==============================  ============================================
``scan_shift.hn_bank``    final netlist of ``hn_bank``    5 chains of 1,158 and 1,159 flip-flops pass
                                                          in 2,367 cycles
``scan_shift.hn_filter``  final netlist of ``hn_filter``  6 chains of 1,215 and 1,216 flip-flops pass
                                                          in 2,481 cycles
``scan_shift.hn_slice``   final netlists of all levels    33 chains pass in 2,481 cycles: 26 through
                                                          the partitions as above, the six ``clk``
                                                          chains of 1,148 and 1,149 flip-flops and the
                                                          ``mgmt_clk`` chain of 89
``reset_x.rtl``           RTL, both clock gate models     pass, 8 credits on each inbound channel
``reset_x.netlist``       final netlists of all levels    pass, 8 credits on each inbound channel
``latency``               RTL                             13 cycles in every bank
========================  ==============================  ============================================

Each check fails on a bad input, as ``make own-sim-faults`` shows.

======================  =========================================  ===========================================
Key                     Bad input                                  Failure
======================  =========================================  ===========================================
``scan_shift.hn_bank``  a bank netlist in which one flip-flop of   chain 0: 1,158 flip-flops expected,
                        chain 0 takes the SI of the one before it  marker after 1,157
``reset_x.rtl``         the RTL without the reset of ``reg_err``   ``reg_ack`` or ``reg_err`` unknown in reset
``reset_x.rtl``         the RTL without the reset term in the      ``ERROR`` reads ``0000000X`` with the gate
                        enable of the bank entry groups' clock     that keeps its clock off, while the run
                        gates                                      with the kit's gate passes
``reset_x.netlist``     the top netlist with the enable of the     ``NODE_CONFIG`` reads ``0000XxXx``
                        ``NODE_CONFIG`` clock gate tied low
``latency``             the run's log with a figure of 17          17 cycles, limit 16
======================  =========================================  ===========================================

Not covered
-----------

Filter parity errors and ``ERROR.LOST_UPDATE`` cannot be caused from the
ports, so the bench only checks that ``PARITY_LOG`` and those bits read zero.
Scan is not exercised; ``scan_en`` is held low.

The ports do not show which free entries of a bank are kept ones, nor how many
updates wait in a filter group. In A1 the model therefore checks neither the
class of a grant nor the order of updates and lookups, and ``+test=kept`` and
``+test=priority`` check them in their own cases only.

Own checks on the layouts
-------------------------

The final layouts are judged by the sign-off command at each level, and by
the checks below for the targets that it does not measure. ``make
own-checks`` runs them all, goes on past a failure and ends with the
counts. Each check writes one line, ``KEY pass: ...`` or ``KEY fail: ...``,
to ``build/checks/KEY.txt``. A check that ends without that line, or cannot
read its input, fails. A failing check whose key stands in the pending list
of sign-off (keys without a colon) is a listed miss, and a passing check
whose key is still listed fails as a stale row. A row whose reason starts
with ``tool:`` names what sign-off cannot judge and the checks that stand in
for it: those must pass, and the row stays while they stand in.

================  ===================  ==========================================================
Key               Levels               Rule
================  ===================  ==========================================================
``flat_timing``   all, flat            Worst setup slack at SS and worst hold slack at FF are
                                       not negative.
``clock_levels``  all, flat            At SS and FF, the mean clock insertion of each partition
                                       instance lies within 5% of the period (55.6 ps) of that
                                       of the top's own registers, and so does the skew between
                                       every two registers joined through a partition pin.
``utilization``   ``hn_bank``,         Cells, taps and macros over the core, within 3 points of
                  ``hn_filter``        46% (bank) and 54% (filter).
``channels``      ``hn_slice``         Each channel is wider than zero and at most 12 um.
``slvt``          every level          SLVT cells are at most 32% of the level's own cells.
``spares``        every level          Spare cells are at least 2% of the level's cell area, and
                                       every cell lies within 20 um of a spare flip-flop and of
                                       a spare two-input gate.
``ir_split``      all                  On each rail, the top's static drop and that of the worst
                                       partition add up to at most 3%.
``metal_gaps``    every level          No two facing edges of M1, M2 or M3 closer than 18 nm, the
                                       least spacing of the kit's manual for any edge lengths, on
                                       the level's whole final GDS.
``tip_gaps``      every level          The manual's tip spacings on M1 to M3 on the whole final
                                       GDS: 25 nm between an edge of 36 nm or less and a longer
                                       one (S.2), 27 nm between two edges of 24 to 36 nm (S.3),
                                       31 nm where both are shorter, or one is under 24 nm
                                       (S.4, S.5).
================  ===================  ==========================================================

A layout check is keyed by its level (``spares.hn_bank``) and run alone by
``make check-spares-hn_bank``, the others by ``make check-KEY``.

``make own-checks-a1`` runs ``flat_timing``, ``clock_levels``, ``ir_split``,
``metal_gaps`` and ``tip_gaps`` again for A1, into ``build/checks-a1``. The
flat timing then reads the A1 partitions' netlists and parasitics, the drop
split the whole A1 runs of the three levels, and the spacing checks the A1
GDS of each level. The checks on the databases are not run again, since A1
adds and moves no instance.

The spacing checks stand in for what sign-off's drc does not judge. It runs
the flow's deck, whose M1 to M3 spacing rules drop each marker that touches
an edge of a length class other than the rule's, so that a gap between a
short and a long edge is never reported, nor a gap between long edges beside
a line end; and it reads a sample of the windows of a die larger than 36 of
them. ``flow/checks/metal_gaps.py`` measures every facing pair of edges of
the merged metal, projected onto each other, in tiles of 40 um that each see
0.2 um of their neighbours, so that an edge that reaches into a tile keeps
its length class. Corner-to-corner spacing and every other rule are left to
the deck. The gaps of a failing check are listed, one a line, in
``build/checks/KEY.places``.

Flat timing reads the final netlist of every level, the top's parasitics and
each partition's under its instance, with the macros by their Liberty and
the top's constraints of the functional mode on propagated clocks. Setup and
hold are timed in a session each. The partitions' constraints give their
macros' cell delays 10%, since the macros have a typical view only, so the
flat run sets the same derates. They hold no other exception inside. The
top's port budgets count from the mean clock arrival at the top's own
registers, as in the top's sign-off, where the partitions are views, so the
partitions' registers are hidden from the constraints while they are read.

Clock insertion is taken midway between the early and late arrival of the
rising edge at each register clock pin of ``clk``. Macros and clock gates
are no sinks of a tree and are left out. The crossing paths are those
through any pin of a partition, up to a hundred to each endpoint, and their
skew is judged once for each pair of registers that they join. Paths from or
to a port, a macro or a clock gate are only counted. The bound is the
specification's rule for port registers, which must stand within 5% of the
period or 30 ps of their level's mean arrival. At 1.111 ns the share of the
period, 55.6 ps, is the wider. Each level's port budgets count from its
mean, so a partition whose mean stands further from the top's, or a crossing
whose two ends differ by more, spends time that no budget gave it. The hold
uncertainty of 10 ps is no bound here, since the flat hold check times every
crossing with its own clock arrivals.

Utilization is counted as ``report_design_area`` counts it and held to the
tolerance of the placed floorplan check. Fill and decap cells, which the
router's fill step adds, are left out of utilization, SLVT share and spare
area. Taps count in utilization and in the spare area's base, and not in
the SLVT share or the spare distances. A partition's cells count at its own
level, never in the top's. Spare flip-flops are the scan flops named
``spare_*``, spare gates their NAND2, NOR2 and XOR2 cells, and distances run
between cell centres (Manhattan).

Channels are measured between facing partition outlines with no partition
between them, and from each bank's outer edge to the die edge (the north and
south channels). The filter stands on the core's top edge, and the space
under it and the west and east regions lie between no two partitions, so
they are not channels.

The drops are the ``drop/VDD`` and ``drop/VSS`` items of the ir check in the
report of each level's whole sign-off run (``build/signoff/NAME``). A run
that is missing, left checks out, or read a layout file that has changed
since fails the check.

Each check is seen to fail once on a bad copy of its real input:

=======================  ==============================================================
Target                   Bad input
=======================  ==============================================================
``fault-flat_timing``    the top's parasitics with every capacitance doubled
``fault-clock_levels``   the top's parasitics with the filter's clock net at three
                         hundred times its capacitance
``fault-utilization``    the filter's database with buffers worth 5% of its core added
``fault-channels``       the top's database with the east bank column 2.16 um further
                         east
``fault-slvt``           the bank's database with every second logic cell swapped to
                         SLVT
``fault-spares``         the bank's database with the spare flip-flops of the two west
                         columns moved to the east edge
``fault-ir_split``       the top's sign-off report with 3 points more drop on VDD
``fault-metal_gaps``     the filter's GDS with the M3 of its ``VIA23_1_2_36_36`` vias
                         widened from 54 to 90 nm, as the top's vias of that name are
                         drawn
=======================  ==============================================================

``tip_gaps`` fails on the real layouts of every level, so it has no bad copy
of its own.
