Interface of the slice
======================

The slice ``hn_slice`` is one home-node transaction tracker of the mesh. It
takes CHI requests and snoop responses from the mesh crosspoint, orders the
requests to each cache line, keeps a snoop filter for the die's 32 core pairs,
and sends snoops, memory reads and completions back to the crosspoint. It moves
no data. Data travels on the mesh's data channel between the core pairs, the
memory controllers and the LLC data slice, and the slice holds each transaction
until an inbound flit shows that its data has moved.

This document gives everything that is seen at the ports and registers. The
units behind them are described in the plan.

Both steppings of the slice have these ports. A1 differs from A0 in how a bank
gives out its last two request entries and in the order in which a filter
group serves updates. Each difference is given beside the A0 rule, under
*Retries and protocol credits* and *Filter updates*.

Ports
-----

Every port is synchronous to the clock named in the table. Every flit input is
captured in a flip-flop with no logic ahead of it, and every flit output comes
straight from a flip-flop.

============================== ===== ====== ========== =========================================
Port                           Dir   Width  Clock      Function
============================== ===== ====== ========== =========================================
``clk``                        in    1                 main clock, 900 MHz
``rst_n``                      in    1      async      main reset, active low
``chi_req_in_flitv``           in    1      clk        request flit valid
``chi_req_in_flit``            in    128    clk        request flit
``chi_req_in_lcrdv``           out   1      clk        request link credit to the mesh
``chi_rsp_in_flitv``           in    1      clk        response flit valid
``chi_rsp_in_flit``            in    64     clk        response flit
``chi_rsp_in_lcrdv``           out   1      clk        response link credit to the mesh
``chi_snp_out_flitv``          out   1      clk        snoop flit valid
``chi_snp_out_flit``           out   96     clk        snoop flit
``chi_snp_out_lcrdv``          in    1      clk        snoop link credit from the mesh
``chi_req_out_flitv``          out   1      clk        memory read flit valid
``chi_req_out_flit``           out   128    clk        memory read flit
``chi_req_out_lcrdv``          in    1      clk        memory read link credit from the mesh
``chi_rsp_out_flitv``          out   1      clk        completion flit valid
``chi_rsp_out_flit``           out   64     clk        completion flit
``chi_rsp_out_lcrdv``          in    1      clk        completion link credit from the mesh
``mgmt_clk``                   in    1                 management clock, 100 MHz
``mgmt_rst_n``                 in    1      async      management reset, active low
``reg_req``                    in    1      mgmt_clk   register request
``reg_write``                  in    1      mgmt_clk   1 for a write
``reg_addr``                   in    8      mgmt_clk   byte address
``reg_wdata``                  in    32     mgmt_clk   write data
``reg_ack``                    out   1      mgmt_clk   register acknowledge
``reg_rdata``                  out   32     mgmt_clk   read data, valid with ``reg_ack``
``reg_err``                    out   1      mgmt_clk   error, valid with ``reg_ack``
``scan_en``                    in    1      both       scan shift enable
``scan_in``                    in    33     both       scan chain inputs
``scan_out``                   out   33     both       scan chain outputs
============================== ===== ====== ========== =========================================

``mgmt_clk`` is asynchronous to ``clk``. In functional mode ``scan_en`` must be
low. Scan chains 0 to 19 belong to the banks (five each, bank 0 first), 20 to
25 to the filter, 26 to 31 to the top's ``clk`` domain and 32 to its
``mgmt_clk`` domain, so that no chain holds more than about 1,200 flip-flops.

Node identifiers
----------------

Node IDs are 7 bits wide. Core pair *p* (0 to 31) has node ID *p*, so the core
pair of a request is ``SrcID[4:0]``. The slice's own node ID and the node ID of
its memory controller are taken from the ``NODE_CONFIG`` register. A request
whose ``SrcID[6:5]`` is not zero is served as a request of core pair
``SrcID[4:0]``. Its RetryAck and completion go to its own ``SrcID``, and its
PCrdGrant to core pair ``SrcID[4:0]``.

Flit formats
------------

The slice uses a fixed CHI profile: 7-bit node IDs, 12-bit transaction IDs and
a 44-bit physical address. A line address is ``Addr[43:6]``. Fields not listed
are reserved, driven as zero and ignored on input.

Request flit (``chi_req_in_flit`` and ``chi_req_out_flit``):

=========  ============  ===============================================
Bits       Field         Use on input / on output (ReadNoSnp)
=========  ============  ===============================================
3:0        QoS           copied to every flit of the transaction
10:4       TgtID         ignored / ``MEM_NODE_ID``
17:11      SrcID         requester / ``NODE_ID``
29:18      TxnID         requester's / slice tag (below)
36:30      ReturnNID     ignored / requester's SrcID
48:37      ReturnTxnID   ignored / requester's TxnID
55:49      Opcode        see opcode table
58:56      Size          stored, not checked / 3'b110 (64 bytes)
102:59     Addr          line address in bits 43:6, 5:0 ignored / line address, 6'b0
103        NS            copied
104        LikelyShared  stored / 0
105        AllowRetry    see retries / 0
107:106    Order         stored, ignored / 0
111:108    PCrdType      ignored / 0
115:112    MemAttr       copied
116        SnpAttr       stored / 0
117        Excl          stored / 0
118        ExpCompAck    must be 1 on reads / 0
119        TraceTag      copied
127:120    reserved
=========  ============  ===============================================

Response flit (``chi_rsp_in_flit`` and ``chi_rsp_out_flit``):

=========  ============  ===========================
Bits       Field         Use on input
=========  ============  ===========================
3:0        QoS           ignored
10:4       TgtID         ignored
17:11      SrcID         ignored
29:18      TxnID         slice tag
34:30      Opcode        see opcode table
36:35      RespErr       ignored
39:37      Resp          state of a snoop response
42:40      FwdState      ignored
54:43      DBID          ignored
58:55      PCrdType      ignored
59         TraceTag      ignored
63:60      reserved
=========  ============  ===========================

The slice's own response flits carry ``RespErr`` and ``FwdState`` zero. Their
other fields are given under *Transactions*.

Snoop flit (``chi_snp_out_flit``):

=========  ============  ====================================================
Bits       Field         Value
=========  ============  ====================================================
3:0        QoS           request's QoS
10:4       TgtID         snooped core pair
17:11      SrcID         ``NODE_ID``
29:18      TxnID         slice tag
36:30      FwdNID        requester's SrcID for a forwarding snoop, else 0
48:37      FwdTxnID      requester's TxnID for a forwarding snoop, else 0
53:49      Opcode        see opcode table
91:54      Addr[43:6]    line address
92         NS            request's NS
93         DoNotGoToSD   1 on forwarding snoops, else 0
94         RetToSrc      0
95         TraceTag      request's TraceTag
=========  ============  ====================================================

A slice tag names the entry that sent a flit: ``{3'b000, bank[1:0],
evict, entry[5:0]}``, where ``evict`` is 1 for one of a bank's two eviction
entries, which carry entry 0 and 1. Every response to the slice carries the
slice tag of the flit that it answers in its ``TxnID``.

Opcodes
-------

=======  ======  ====================  ===========================================
Channel  Opcode  Name                  Use
=======  ======  ====================  ===========================================
REQ in   0x01    ReadShared            read for a shared copy
REQ in   0x07    ReadUnique            read for a unique copy
REQ in   0x1B    WriteBackFull         write-back of a dirty line
REQ in   0x0D    Evict                 drop of a clean line
REQ out  0x04    ReadNoSnp             memory read, data straight to the requester
SNP out  0x14    SnpNotSharedDirtyFwd  read of a unique line for a shared copy
SNP out  0x17    SnpUniqueFwd          read of a unique line for a unique copy
SNP out  0x09    SnpCleanInvalid       invalidation of a holder
RSP in   0x01    SnpResp               snoop answered without forwarding
RSP in   0x09    SnpRespFwded          snoop answered with data forwarded
RSP in   0x02    CompAck               requester has its data
RSP in   0x04    Comp                  memory side has written the data
RSP out  0x05    CompDBIDResp          completion of a WriteBackFull
RSP out  0x04    Comp                  completion of an Evict
RSP out  0x03    RetryAck              request refused, retry with a credit
RSP out  0x07    PCrdGrant             credit for a retried request
=======  ======  ====================  ===========================================

A request flit with any other opcode is dropped, its link credit is returned,
and ``ERROR.UNSUPPORTED`` is set. A response whose opcode, tag or state is not
expected by the entry that its ``TxnID`` names is dropped and sets
``ERROR.UNEXPECTED``. Each snoop expects only these responses and states:

====================  =====================  ===================
Snoop                 Response               ``Resp``
====================  =====================  ===================
SnpCleanInvalid       SnpResp                I, I_PD
SnpUniqueFwd          SnpResp, SnpRespFwded  I, I_PD
SnpNotSharedDirtyFwd  SnpResp, SnpRespFwded  I, SC, I_PD, SC_PD
====================  =====================  ===================

Read data never passes through the slice, and the slice sends no completion for
a read. A read completes with the CompData that the memory controller
(ReadNoSnp with ``ReturnNID``) or the forwarding core pair (``FwdNID``) sends to
the requester. The requester's CompAck carries the ``DBID`` of that CompData,
which is the slice tag.

Link credits
------------

Each channel uses CHI link credits, one credit for one flit.

* Inbound (REQ in, RSP in). The slice asserts ``lcrdv`` for one cycle for
  each credit that it grants. After the main reset, and only once the filter
  has finished its sweep, it grants 8 credits on each inbound channel, one a
  cycle, the first at the 264th ``clk`` edge after ``rst_n`` rises. Afterwards
  it grants one credit for each flit that has left its input buffer. A
  response flit's credit is asserted at the second ``clk`` edge after the edge
  that captured the flit, or at the edge after the channel's previous credit if
  that is later. The mesh may send one flit for each credit that it holds, and
  a flit that arrives while the mesh holds no credit by the slice's count is
  dropped.
* Outbound (SNP out, REQ out, RSP out). The mesh asserts ``lcrdv`` for one cycle
  for each credit. The slice counts up to 15 credits on each channel and sends
  a flit only while it holds one. The counts are zero after the main reset and
  count every credit from the first cycle after it, during the sweep too. A
  credit beyond 15 is lost.

Link deactivation and the return of credits by LCrdReturn flits are not
supported. Because the main reset is shared with the link layer of the mesh
crosspoint, both ends start counting from zero together.

Bank hash and filter set
------------------------

The bank of a line is the XOR of the line address's bit pairs:

``bank = XOR over k of Addr[7+2k : 6+2k], for k = 0 to 18``

The filter holds 1,024 sets of eight ways in four groups of 256 sets. The set
of a line is ``{group, Addr[13:6]}``, and its group is

* ``group[0] = Addr[14] ^ Addr[6] ^ Addr[8] ^ Addr[9] ^ Addr[11] ^ Addr[12]``
* ``group[1] = Addr[15] ^ Addr[7] ^ Addr[8] ^ Addr[10] ^ Addr[11] ^ Addr[13]``

The way's stored tag is ``Addr[43:16]``, which together with the set gives
back the whole line address. The fold spreads a sequential stream, and a stream
of any power-of-two stride up to 256 lines, evenly over the four groups, and
spreads the lines of one bank evenly over them as well.

Transactions
------------

Every request is served in order behind the earlier requests to its line that
the slice has accepted (see *Ordering*). When a request is at the head of its
line, the slice looks the line up in the filter and then acts as the next table
says. *p* is the requester, *h* the core pair that the filter shows as the
unique holder, and *S* the set of holders.

=============  ===========================  ====================================================  =========================================
Request        Filter shows                 Flits sent                                            Entry waits for
=============  ===========================  ====================================================  =========================================
ReadShared     unique in *h*, *h* ≠ *p*     SnpNotSharedDirtyFwd to *h*                           SnpRespFwded or SnpResp from *h*, CompAck
ReadShared     anything else                ReadNoSnp                                             CompAck
ReadUnique     unique in *h*, *h* ≠ *p*     SnpUniqueFwd to *h*                                   SnpRespFwded or SnpResp from *h*, CompAck
ReadUnique     shared, *S* − *p* not empty  SnpCleanInvalid to each of *S* − *p*, then ReadNoSnp  every SnpResp, then CompAck
ReadUnique     anything else                ReadNoSnp                                             CompAck
WriteBackFull  anything                     CompDBIDResp                                          Comp from the memory side
Evict          anything                     Comp                                                  nothing
=============  ===========================  ====================================================  =========================================

Further rules:

* If a forwarding snoop is answered by SnpResp (the holder no longer had the
  line and forwarded nothing), the entry sends ReadNoSnp next, and the
  requester receives its data from memory.
* The ReadNoSnp of a ReadUnique with holders to invalidate is sent only after
  all their SnpResp have arrived.
* A snoop response whose ``Resp`` has PassDirty set (``Resp[2]``) means that
  the snooped core pair has sent its dirty data to memory, tagged with the
  snoop's ``TxnID``. The entry then also waits for that Comp from the memory
  side. SnpNotSharedDirtyFwd carries DoNotGoToSD, so a dirty holder always
  passes its dirty data to memory and keeps at most a clean shared copy. A
  line that the filter shows as shared is therefore clean in every holder, and
  may be read from memory.
* A WriteBackFull always waits for the memory side's Comp. A core pair whose
  line was snooped away before its WriteBackFull was served still sends its
  write data, marked as cancelled, and the memory side still answers with
  Comp.
* The completion flits carry ``TgtID`` = requester's SrcID, ``TxnID`` =
  requester's TxnID, ``SrcID`` = ``NODE_ID`` and ``DBID`` = slice tag
  (CompDBIDResp) or 0 (Comp). ``Resp`` is 0. RetryAck carries the request's
  SrcID, TxnID, QoS and TraceTag. PCrdGrant goes to the core pair's node ID
  with TxnID, QoS and TraceTag 0. ``DBID`` is zero on every flit but
  CompDBIDResp, and ``PCrdType`` on every flit but RetryAck and PCrdGrant.
* A snoop's ``TgtID`` is ``{2'b00, core pair}``. The snoops of an eviction
  carry QoS, NS and TraceTag 0, and a snoop that does not forward carries
  FwdNID and FwdTxnID 0.
* A read treats the holder of an evicting line as the unique holder when the
  presence shows exactly one core pair and that core pair is not the
  requester, because it may still hold the line dirty. When the presence shows
  more core pairs, the requester among them, the line is taken as shared,
  because only a ReadShared gives a line a second holder, and it leaves every
  holder clean.
* The ReadNoSnp that follows invalidating snoops also waits for the memory
  side's Comp of every response with PassDirty, so that it never overtakes
  dirty data on its way to memory.
* Responses from different nodes may arrive in any order. In particular the
  memory side's Comp for dirty data can arrive before the snoop response with
  PassDirty that announces it, and is counted all the same.
* ReadNoSnp goes to ``MEM_NODE_ID`` with ``ReturnNID`` and ``ReturnTxnID`` of
  the requester, so the memory controller returns CompData to the requester
  directly. Its ``DBID`` is the slice tag. The system grants SC with the
  memory's data for a ReadShared and UC for a ReadUnique, which is the state
  that the filter records.

After the last flit that the entry waits for, the entry updates the filter:

=======================================  ===============================================================
Transaction                              Filter afterwards
=======================================  ===============================================================
ReadShared                               *p* added, line shared; *h* removed if its response was state I
ReadUnique                               line unique in *p* alone
WriteBackFull, Evict                     *p* removed; the way is freed when no holder is left
=======================================  ===============================================================

The entry is freed, and the next entry for its line may start, once the filter
has written the update, every flit that the entry waits for has arrived, and
the egress has taken every flit that the entry sends. A flit taken by the
egress may still wait there for a link credit, so the Comp of an Evict can
leave after the next transaction of its line has started.

Filter capacity and evictions
-----------------------------

A lookup that misses claims a free way of its set for its line in the same
read-modify-write, so a second miss can never be given the same way. If the
set has no free way, the filter chooses a victim among its valid ways, marks
it evicting, and sends an eviction of the victim line to the victim's own bank.
The request waits, without taking filter bandwidth, until a way of its set is
freed, and then looks the line up again. A set holds at most one evicting way.
Every lookup that misses claims a way in this manner, whatever its request. A
WriteBackFull or Evict whose line has no way (its line was evicted first)
frees the claimed way again with its update.

Requests that wait for a way are served before new misses to their set. While
a request waits for a way of its set, a new miss to that set neither claims a
free way nor chooses a victim, but waits as well, even beside a free way. A
way freed while requests of its set wait therefore always goes to one of
them. When a way is freed, the waiting requests look their lines up again
ahead of every new lookup, and the first of them claims the way. Only misses
are held back: a request whose line has a way is served at once.

Among the requests that wait for one set, the order in which they are given
freed ways is not fixed. A new miss that waits behind them becomes one of them
and competes with them for the next freed way. Under a steady stream of new
misses to the same full set, one waiting request can therefore lose the freed
way to other waiting requests many times. A request that waits for an
eviction entry (below) is not protected from new misses in this manner.

An eviction is served like a request, in order behind the earlier requests to
its line. It sends SnpCleanInvalid to every holder, waits for each SnpResp and
for the memory side's Comp of every response with PassDirty, and then frees the
way. Requests for the victim line that were accepted before the eviction still
find their way, and their updates are kept until the eviction frees it.

Each bank has two eviction entries beside its request entries, so an eviction
never waits for a request entry. The filter chooses a victim only in a bank
that has a free eviction entry, and otherwise waits with the request until one
frees.

Filter updates
--------------

Each filter group reads one lookup or one update a cycle, and a
read-modify-write that has started writes before the next read. A group holds
up to two updates from each bank. An update shows at the ports when its entry
is freed: the next request of its line starts, or a full bank sends a
PCrdGrant.

A0 reads a waiting lookup ahead of every update, so the updates of a group,
and the entries that wait for them, wait as long as lookups of that group keep
arriving. A1 reads updates first while six or more wait in the group, and
lookups first again as soon as five or fewer wait. A lookup or an update that
follows an access to its own set by one cycle waits that cycle in either
stepping (the set lock). Only lookups free of the set lock go ahead of
updates, so a lookup that waits for the lock does not hold back an update.

Retries and protocol credits
----------------------------

Each bank has ``ENTRIES`` request entries (32), numbered from 0. Requests are
divided into two classes: reads (ReadShared, ReadUnique) and write-backs
(WriteBackFull, Evict). A bank counts, for each class, the PCrdGrants that it
has sent and that have not yet been used. Its margin is the number of its free
request entries less its unused grants of both classes.

* An accepted request takes the lowest free entry of its bank, which its slice
  tag shows.
* A request with AllowRetry set is accepted only if the bank's free entries
  outnumber its unused grants of both classes together. Otherwise the bank
  answers RetryAck with ``PCrdType = {1'b0, class, bank[1:0]}``, where class
  is 0 for reads and 1 for write-backs.
* A request with AllowRetry clear uses one unused grant of its own class in
  the bank of its address, whatever its PCrdType says, and always finds an
  entry. A request with AllowRetry clear for which no grant is outstanding is
  treated as if AllowRetry were set.
* While a bank has more free entries than unused grants, and a core pair waits
  for a grant, the bank sends PCrdGrant with the PCrdType of that class and
  bank to that core pair. Grants alternate between the classes when both wait,
  and go round the core pairs in order within a class.
* A bank counts up to 7 retried requests for each core pair and class. A core
  pair must not have more than 7 retried requests waiting for grants in one
  bank and class.

Kept entries in A1
~~~~~~~~~~~~~~~~~~

In A1 the last two request entries of each bank, 30 and 31, are kept for
write-backs. A kept entry is open while it is free and no unused write-back
grant is left to take it, so a bank has as many open kept entries as it has
free kept entries beyond its unused write-back grants. The rules above hold
with these changes:

* A write-back takes entry 30, else entry 31, while one of them is free, and
  the lowest free entry otherwise. A read takes the lowest free entry, which is
  never a kept one.
* A read with AllowRetry set is accepted only while the margin exceeds the
  number of open kept entries. A read is therefore retried when only kept
  entries are free, and a credited read always finds an entry below them. A
  write-back is accepted on the A0 rule.
* A retried read waits for a grant only while the margin exceeds the number of
  open kept entries by two, or by one in a cycle in which the bank accepts no
  request. A grant for a freed kept entry therefore goes to a write-back, and
  none is sent while no write-back waits. Grants alternate between the classes
  only while both may be granted, so write-backs can receive several grants in
  a row.

For example, with entry 0 and entry 30 free and one unused read grant, a new
read is retried in A1, because accepting it would leave the credited read only
entry 30. A0 accepts it into entry 0, and the credited read takes entry 30.

Ordering
--------

=======================================================  ==============================================================
Requests that meet                                       Outcome
=======================================================  ==============================================================
Two requests to one line                                 served one after the other, in the order of acceptance
A request and an eviction of one line                    in the order in which they reached the bank
Requests to one bank                                     allocated or retried in the order of their capture
Requests to different lines of one bank                  served in no fixed order
Requests to one bank while it is full                    each is retried; the credited return always finds an entry
A credited return and a new request in one cycle         the credited return has its entry; the new one may be retried
A new read and a credited read in A1                     the new read is retried unless entries below the kept ones
                                                         remain for both (see *Kept entries in A1*)
Misses to one filter set                                 each claims its own way; a new miss never takes a way
                                                         freed while misses of its set wait; the order among the
                                                         waiting misses is free (see *Filter capacity and evictions*)
Two requests to one filter set in flight                 the second access waits until the first has written the set
Requests to different lines of one filter group          no order between them
An update and a lookup waiting in one filter group       A0: the lookup first; A1: the update first while six or more
                                                         updates wait in the group (see *Filter updates*)
A response and the request of its line                   the response is counted by its own entry only
Two responses in one cycle                               impossible: one inbound response channel
Register access and a main reset                         see *Resets*
=======================================================  ==============================================================

A request is accepted in the cycle that its bank allocates it, which is also
the order of its acceptance relative to an eviction of the same line. The
order between flits of different transactions on one output channel is free.
The ``Order`` field of a request is ignored.

Latency
-------

Without contention, the first snoop or memory read of a request leaves the
slice at most 16 cycles after the cycle in which its flit was captured at
``chi_req_in_flit``, whichever bank serves it.

Register port
-------------

The register port is synchronous to ``mgmt_clk`` and uses a four-phase
handshake. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it sees ``reg_ack``. The slice raises
``reg_ack`` with ``reg_rdata`` and ``reg_err`` valid, the master then lowers
``reg_req``, and the slice lowers ``reg_ack``. Registers in the main domain are
reached through a handshake crossing, so an access to them takes several
``clk`` and ``mgmt_clk`` cycles. ``reg_addr[1:0]`` must be zero.

=======  ==============  ======  ======  ==========  ============================================================
Address  Name            Domain  Access  Reset       Fields
=======  ==============  ======  ======  ==========  ============================================================
0x00     ID              mgmt    RO      0x484E0100  identifier of the slice
0x04     SCRATCH         mgmt    RW      0x00000000  free for software
0x08     NODE_CONFIG     main    RW      0x00006040  [6:0] NODE_ID, [14:8] MEM_NODE_ID, other bits read 0
0x0C     STATUS          main    RO      0x00000000  [0] SWEEP_DONE
0x10     ERROR           main    W1C     0x00000000  [0] PARITY, [1] UNSUPPORTED, [2] UNEXPECTED, [3] LOST_UPDATE
0x14     PARITY_LOG      main    RO      0x00000000  [9:0] set, [12:10] way of the last parity error, [31:16] count
0x18     REQUESTS        main    RO      0x00000000  requests accepted, wrapping
0x1C     RETRIES         main    RO      0x00000000  RetryAck flits sent, wrapping
0x20     OCCUPANCY       main    RO      0x00000000  entries in use, eviction entries included, bank *b* in bits [8b+5:8b]
=======  ==============  ======  ======  ==========  ============================================================

An access to any other address, or with ``reg_addr[1:0]`` not zero, is
acknowledged with ``reg_err`` set and ``reg_rdata`` zero, and has no effect. A
write to a read-only register is acknowledged with ``reg_err`` set and has no
effect. A write is acknowledged with ``reg_rdata`` zero. ID, SCRATCH and
unmapped addresses are answered in the management domain. Every access to
addresses 0x08 to 0x20 crosses to the main domain, a write to a read-only main
register included.

Writing 1 to an ``ERROR`` bit clears it, unless its event recurs in the same
cycle. The counters and ``OCCUPANCY`` follow the banks by two or three cycles.
A write to ``NODE_CONFIG`` reaches the outgoing flits two cycles after it is
performed. The parity error count saturates at 65,535.

Filter parity
-------------

Each way holds ``tag[27:0]`` in bits 27:0, its state in 29:28, a parity bit over
tag and state in 30, a parity bit over the presence vector in 31, and the
presence vector in 63:32. Both parity bits are even. A lookup that reads a way
whose parity fails sets ``ERROR.PARITY``, logs the set and way, counts the
error, and uses the way as read. One error is logged and counted a cycle: the
lowest failing way of the lowest group. Errors in other groups in the same
cycle set ``ERROR.PARITY`` only. An update that finds no way with its line's
tag sets ``ERROR.LOST_UPDATE`` and writes nothing.

Resets
------

Both resets are asserted asynchronously at their pins. The management reset is
released through a two-stage synchronizer, so the management domain leaves
reset two ``mgmt_clk`` edges after ``mgmt_rst_n`` rises. It takes its reset
values at the first ``mgmt_clk`` edge after ``mgmt_rst_n`` falls, so a
``reg_ack`` raised before the fall can still be seen at that edge. The main
reset passes a two-stage synchronizer and then one register in each region of
the die, so the main domain takes its reset values at the second ``clk`` edge
after ``rst_n`` falls and leaves reset three ``clk`` edges after ``rst_n``
rises.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Port or register
     - Main reset alone (``rst_n``)
     - Management reset alone (``mgmt_rst_n``)
   * - CHI outputs
     - ``flitv`` and ``lcrdv`` low until the sweep ends
     - unaffected
   * - CHI inputs
     - ignored; flits sent without a credit are lost
     - unaffected
   * - Outbound credit counts
     - cleared
     - unaffected
   * - Banks and filter
     - emptied; the filter sweeps all sets to invalid (256 cycles) before any
       inbound credit is granted
     - unaffected
   * - NODE_CONFIG, STATUS, ERROR, PARITY_LOG, counters
     - reset values
     - unaffected
   * - ID, SCRATCH
     - unaffected
     - reset values
   * - Register port
     - a main-domain access is not acknowledged while the main domain is in
       reset; the crossing restarts
     - ``reg_ack`` low; an access in flight is dropped and the crossing
       restarts

Either reset also resets both halves of the register crossing: each reset is
synchronized into the other clock and clears that side's handshake. After the
reset ends, a ``reg_req`` that is still high is served as a new access, once.
An access to a main-domain register that was in flight when the main reset
asserted (from the rise of ``reg_req`` until ``reg_ack`` rises) is performed
after the main domain leaves reset, on the reset values. A write that was in
flight when the management reset asserted may or may not have taken effect.
An access to ID or SCRATCH is served normally during a main reset.

A reset of the main domain alone loses the filter's contents, so the system
must not leave lines of this slice in the core pairs across it. Because the
main reset is shared with the link layer of the mesh crosspoint, the mesh's
credit counts restart with the slice's.

An access in the first cycle after a reset ends is served normally: a request
flit sent with the first credit granted after the sweep, and a register access
raised in the first ``mgmt_clk`` cycle after ``mgmt_rst_n`` rises.
