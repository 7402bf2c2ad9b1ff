Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from the
plan alone. Each finding below gives the failing case, its severity, the fix
that the specification now carries, and the test or run that shows the fix
holds. Test names are runs of the slice's testbench (``+test=NAME``) or model
checks, as listed in *Verification plan*. A bench run passes when it passes
in the whole sign-off of the bank and of the filter at fbc4275, on the
slice's RTL and, at gate level, on each partition's synthesized and final
netlist from three random starts and an all-ones start. The other results
name their run.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 20 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-1
     - One arbiter grant a cycle for the whole filter array serves at most 333
       to 500 requests per 1,000 cycles, because a request needs a lookup and
       a read-modify-write update.
     - serious
     - One arbiter per macro group, four groups. Groups are selected by a fold
       of the set bits, so streams spread too.
     - ``workload``: requests_per_kcycle; ``groups``: all four groups busy
     - passes, 1,000 requests per 1,000 cycles
   * - DR-2
     - A woken entry's lookup overtakes its predecessor's update and reads
       memory while the line is still unique elsewhere.
     - serious
     - An entry frees, and wakes its successor, only after the filter has
       acknowledged its update's write and its data-moved flit has arrived.
     - ``order``: ReadUnique then ReadShared of one line from two core pairs;
       WriteBackFull then a read of the same line
     - passes
   * - DR-3
     - Two misses to a full set a cycle apart both choose the same victim.
     - serious
     - Set lock from read to write; victim choice and mark are one
       read-modify-write.
     - ``filter``: back-to-back misses to one full set from two banks;
       pipeline model
     - passes
   * - DR-4
     - A miss evicts a line whose ReadUnique is in flight, so the new unique
       copy is never recorded.
     - serious
     - The eviction goes to the victim's own bank and links behind its
       earlier requests; updates on an evicting way are kept.
     - ``filter``: ReadUnique of V in flight while a miss chooses V;
       protocol model
     - passes
   * - DR-5
     - Dirty data has no path, so a snooped dirty line never completes and a
       later read fetches stale memory.
     - serious
     - Forwarding snoops with SnpRespFwded; PassDirty makes the entry wait
       for the memory side's Comp.
     - ``order``: ReadShared of a line held dirty; read behind a WriteBackFull
       with a slow memory Comp
     - passes
   * - DR-6
     - A request links behind an entry that frees in the same cycle and never
       wakes.
     - serious
     - An entry freeing in a cycle is left out of that cycle's compare.
     - ``order``: head freed in the cycle a new request for its line arrives
     - passes
   * - DR-7
     - A PCrdGrant reserves nothing, so a credited return can find its bank
       full.
     - serious
     - PCrdType names bank and class; each bank offers retriable requests
       only the free entries beyond its unused grants.
     - ``retry``: a full bank with a credited return racing new requests
     - passes
   * - DR-8
     - Lookups replayed from the banks keep a group busy, so the update that
       ends an eviction never gets a grant.
     - serious
     - Parked lookups take no grants and wait for a wake; eight-record update
       queue per group with an occupancy count.
     - ``filter``: many misses to one full set; pipeline model with the A0 and
       A1 arbiters
     - passes
   * - DR-9
     - A main reset alone strands the link credits.
     - serious
     - The main reset is shared with the crosspoint's link layer; the
       specification says so, with the filter's contents lost.
     - ``resets``: main reset in mid-traffic with the link partner reset
       with it, then a request on the first credit
     - passes
   * - DR-10
     - The register crossing loses or invents an access when one domain
       resets alone.
     - serious
     - Both halves of the handshake reset with either reset; a main-domain
       access is not acknowledged during a main reset.
     - ``resets``: each reset alone during a register access, after odd and
       even access counts, and an access in the first cycle after each
       reset
     - passes
   * - DR-11
     - An eviction needs an entry in a bank that is full of requests waiting
       for that eviction.
     - serious
     - Two eviction entries per bank beside the request entries.
     - ``filter``: every bank full with misses to full sets; protocol model
     - passes
   * - DR-12
     - A gated register group whose enable is low during reset never sees its
       synchronous reset.
     - minor
     - The synchronized reset is ORed into every clock gate's enable.
     - four-state simulation after reset with every enable low
     - passes on the RTL with both clock gate models and on the final netlists
       of all three levels (simulations beside the bench, 9d0efd1)
   * - DR-13
     - The channel loads were undercounted and a 10 um channel overflows.
     - serious
     - Every channel is 12 um; evictions go to the victim's bank, so result
       lanes carry no victim tag; north lanes run over the filter's macros.
     - global route of the top with channel usage; channel table recounted
       in *Plan of the slice*; the own channel check on the routed top
     - The filter routes with its 10 um west edge gap. The top routes with no
       violation after 233 (fbc4275) and 221 (2ac360c) tracks of global route
       overflow, and its channels measure 11.88 to 11.988 um (fbc4275 and
       2ac360c).
   * - DR-14
     - The IR-drop split fails at the top.
     - serious
     - 2.5% for the top and 0.5% for each partition; bumps given as points
       over their pads; finer bump pitch over the filter if needed.
     - signoff ir at each level
     - Bank 0.361% and 0.346%, filter 0.459% and 0.416% (764d208), against
       0.5%. Top 1.05% and 1.78% (ef7a7af) against 2.5%, after its M3 straps
       were halved in pitch and the west region got M6 straps of its own
       (3.69% and 3.30% at ce82b4d). The split reads 1.51% and 2.20% against
       3% a rail.
   * - DR-15
     - The single inbound and outbound response channels cannot carry a
       request's responses every cycle.
     - serious
     - The workload mix is derived so that no channel needs more than one
       flit a cycle; reads need no completion flit.
     - ``workload``: per-channel utilisation
     - passes, REQ in 100%, RSP in 72%, SNP out 1.2%, REQ out 49.8%, RSP out
       49.5%
   * - DR-16
     - Utilization was divided by the outline, and the SRAM hold buffers were
       left out.
     - minor
     - Cores sized from measured area at the target utilization, hold
       buffers counted, utilization measured over the core.
     - the own utilization check on the routed partitions
     - Bank 46.0% and filter 53.7% of their routed cores (7ad44f6), within 3
       points. The bank stood at 50.6% before the cores allowed for layout
       growth.

Cases of the second review
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 20 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Result
   * - DR-17
     - A miss in a set with one free way does not claim it, so two misses are
       promised the same way and one line's presence is lost.
     - serious
     - A missing lookup writes its tag into the free way in the same
       read-modify-write; a miss then costs four accesses.
     - ``filter``: two misses to a set with one free way; two parked lookups
       woken by one freed way
     - passes
   * - DR-18
     - After a dirty line is shared by a forwarding snoop, memory is stale and
       the next shared read is served from it.
     - serious
     - ReadShared snoops with SnpNotSharedDirtyFwd and DoNotGoToSD; dirty
       data goes to memory and the entry waits for its Comp.
     - ``order``: dirty line shared, then a third core pair's read
     - passes
   * - DR-19
     - A forwarding snoop to a holder that has dropped its clean copy is
       answered without data, and the read hangs.
     - serious
     - SnpResp to a forwarding snoop makes the entry send ReadNoSnp.
     - ``order``: read ahead of the holder's Evict
     - passes
   * - DR-20
     - RespSepData with memory's CompData gives a read two completions.
     - serious
     - No completion flit for reads; CompData from memory or the forwarding
       core completes, CompAck closes.
     - every run: one completion per read at the requester
     - passes
   * - DR-21
     - In A1 a credited read can return to find only entries reserved for
       write-backs.
     - serious
     - Grant counts per class in A0; in A1 a request is accepted only if
       every unused grant still has an entry its class may use.
     - ``retry`` on both steppings; ``kept`` on A1: a new read racing a
       credited return is refused while only kept entries are free
     - passes on A0 and A1 sources
   * - DR-22
     - Group selection by address bits 15 and 14 puts a sequential stream in
       one group at a third of the rate.
     - serious
     - The group is those bits folded with the set bits below them.
     - ``workload``: sequential and strided streams
     - passes, 1,000 requests per 1,000 cycles at strides of 1, 2, 16 and 64
       lines
