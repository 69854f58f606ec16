==========
Bank slice
==========

1 Design
========

The bank slice ``femc_bank`` owns a quarter of the channel's words. It takes
one request per core cycle from the port unit, keeps the full/empty bits of
its cached lines, parks synchronizing requests whose bit is wrong, replays
them when the bit flips, executes fetch-and-add, and sends its data traffic to
its own queue in the DRAM controller. All four slices share one layout, so the
slice holds no bank number and its only parameter, ``WAIT_ENTRIES``, is never
overridden.

The slice is built as a pipeline that never stalls after its entry mux. Every
resource that a request may need is reserved when it passes the entry mux,
and every state change is made by the request that reaches S4. A request sees
the effects of all older requests, including the one a cycle ahead of it.

Every port of the slice is registered in ``femc_bank`` next to its pin. The
ports are those of the interface chapter, section on partition ports, and the
request input register counts as cycle 0 of the pipeline. Every output field
is driven to 0 while the valid that qualifies it is low, from reset on.

The reset pin ``rst_n`` is registered by one flop without reset, and that flop
drives every reset of the slice. The port unit registers its reset the same
way, so both partitions leave reset in the same cycle and no path from the top
reaches the slice's reset tree.

2 Units
=======

The slice top holds the pin registers and one instance of each unit. The units
are listed below with their RTL modules.

=========================  ===============================================================
Module                     Function
=========================  ===============================================================
``femc_bank``              pin registers and unit instances
``femc_bank_entry``        input buffer, entry mux, resource reservation, link start-up
``femc_bank_tag``          four tag files, valid and dirty flops, forwarding, write-back
                           register (S5), victim choice
``femc_bank_wait_table``   wait table, search in S2, list views in S3, replay picker
``femc_bank_waiter``       waiter data and metadata files, links, free slots, head read
                           path (R1, R2), replay queue
``femc_bank_tracker``      64-entry read tracker, fetch-and-add locks, return lookup
``femc_bank_store_data``   store-data buffer
``femc_bank_fetch_add``    SEC-DED correction of returns, adder, re-encoding
``femc_bank_decide``       S3 decision and the S3 and S4 stage registers
``femc_bank_dram``         read and write command credits, fill queue, return credits
``femc_bank_response``     response queue and response credits
``femc_bank_fifo``         flop queue with a gated payload array
``femc_bank_find_first``   lowest set bit of a vector
``femc_bank_pkg``          codes, sizes and stage records
=========================  ===============================================================

3 Pipeline
==========

3.1 Stages
----------

Each stage holds one request. The work of each stage is listed below.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
S0     input buffer of eight entries, filled from the input register
S1     entry mux and resource reservation, tag-file read address, search keys
S2     tag data, forwarding from S4 and S5, way compare, wait-table search with the
       S4 changes merged, lock compare, free-entry and free-slot candidates,
       store-data read address, SEC-DED correction of a FETCH_ADD return
S3     correction of every view by the request in S4, full/empty check, outcome,
       speculative head read, operands of a FETCH_ADD
S4     FETCH_ADD sum, tag write, wait-table, link and waiter-file writes, tracker
       and store-data writes, DRAM command, response, event strobes
S5     write-back register of the last tag write
R1     waiter-file read, started by S3 or by the picker
R2     read data registered at the register-file pins, then the replay queue
=====  ==========================================================================

The entry mux serves four sources. A fill-queue entry (a metadata return or a
FETCH_ADD return) goes first, new input second and a replay last. A source of
lower priority is taken when those above it are idle or lack a resource.

3.2 Latencies
-------------

A request in the input register in cycle 0 is written to the input buffer at
the end of that cycle, passes the entry mux in cycle 1 and is decided in S3 in
cycle 3, against the specification's limit of 5. A flip decided in S3 in cycle
0 starts the speculative head read at the end of that cycle. The data is in R2
in cycle 2, and R2 feeds the entry mux directly while the replay queue is
empty, so the woken waiter passes the entry mux in cycle 2. Each cycle in which
the entry mux takes new input, a fill-queue entry, or waits for a credit while
the waiter is at the head of the replay queue adds one cycle.

4 Memories and tables
=====================

4.1 Register files
------------------

The slice has seven two-port register files. No valid or control bit is kept
in a register file, and no row is used before it is written. The tag rows are
qualified by the valid flops, and every other row is reached only through a
list, lock or tracker entry that was written with it. Their use is listed
below.

===================  ===========  =========================================  =================================
Memory               Wrapper      Row contents                               Written and read
===================  ===========  =========================================  =================================
tag ways 0 to 3      128 x 64     tag [24:0], full/empty bits [32:25]        written in S4, read address in S1
store-data buffer    64 x 64      FETCH_ADD operand, then the running sum    written in S4, read address in S2
waiter data          128 x 64     data of a parked store, FETCH_ADD operand  written in S4 of a new park,
                                                                             read in R1
waiter metadata      128 x 64     tag [15:0], port [17:16], opcode [20:18],  as waiter data
                                  check byte [28:21], word key [63:29]
===================  ===========  =========================================  =================================

The metadata row holds the whole word key, so a replay needs nothing from the
wait table but its entry number. A row written at the same edge that takes
its read address returns the old contents, so the waiter path keeps the
written values and uses them in R2.

4.2 Flop tables
---------------

The flop tables of one slice are listed below with their widths.

=================  ============  =====  =====================================================
Table              Entries       Bits   Fields
=================  ============  =====  =====================================================
tag state          512           2      valid, dirty of each set and way
wait table         WAIT_ENTRIES  57     valid 1, kind 2, key 35, head 7, tail 7,
                                        wake-pending 1, in-replay 1, blocked 1, fill in
                                        flight 1, empty list 1
waiter links       128           7      next slot of each slot
free slots         128           1      one bit a slot, with a count
read tracker       64            63     busy 1, kind 2, lock 1, draining 1, poisoned 1,
                                        key 35, tag 16, port 2, opcode 4
input buffer       8             134    request fields and the cycle stamp
replay queue       4             145    metadata and data rows, entry, kind, slot
fill queue         8             136    kind, key, data, owner tag, port, opcode, tracker
response queue     8 + 8         133    pipeline half and DRAM return half
=================  ============  =====  =====================================================

``WAIT_ENTRIES`` is 119 by default. The first synthesis counted the slice's
cells from 32 to 144 entries, and 119 entries come nearest the estimate of
67,000 cells in the specification's section on cells against the sign-off
capacity. The wait table is kept in groups of 32 entries. Key and kind change only on
allocation, and each group has one clock gate on them. The tracker payload and
the payload arrays of every queue are gated the same way. The cycle stamp
feeds only the latency assertions and is removed by synthesis.

5 Forwarding
============

Every table is written at the end of S4 from the registered S3 decision, so
the decision logic never drives a table in the cycle it is made. A request in
S2 therefore misses the writes of the two requests ahead of it, and its
tag-file row misses a third.

The request in S2 merges the changes of the request in S4, which are known
from its record. For the tag files it takes the entry written by S4 or held
in S5 on a set-and-way match, ahead of the row read. For the wait table it
adds an entry that S4 allocates on a matching key and drops an entry that S4
frees. For the locks it adds a lock that S4 takes on the same word and drops
one that S4 releases. The free-entry and free-slot vectors include the S4
changes before the lowest and the highest free position are found.

The store-data buffer is read at the end of S2 and written at the end of S4.
A lock list can replay its next FETCH_ADD right behind the return that stores
the running sum, so the write made at the read's own edge and the write made
by the request one ahead are both forwarded to the value used in S3.

The request in S3 is corrected by the request one ahead, now in S4. The word
and line matches between the two were compared in S2 and registered. Entries
are unique for a kind and a key, so a key match names the entry that the
request ahead changed. The corrected items are the tag entry of each way, the
existence, head, tail, in-replay, blocked, fill and empty bits of each list,
the lock and its draining state, the link of the replayed slot, and the free
entry and slot. The free entry is the lowest candidate, or the highest if the
request ahead took the lowest, or the entry that the request ahead freed.

6 Resources
===========

6.1 Reservation
---------------

A request passes the entry mux only when every resource that its opcode may
need is reserved. An unused reservation is returned from S4. The needs of each
source are listed below.

=========================================  =======  ===========  ============  ========
Source                                     Tracker  Read credit  Write credit  Response
=========================================  =======  ===========  ============  ========
new LOAD, FETCH_ADD or LOAD_FE             yes      yes          no            yes
new STORE                                  no       no           yes           yes
new STORE_EF, STORE_FULL or STORE_EMPTY    yes      yes          yes           yes
new request with error                     no       no           no            yes
replay                                     yes      yes          yes           yes
metadata return                            no       no           yes           no
FETCH_ADD return                           no       no           yes           yes
=========================================  =======  ===========  ============  ========

A synchronizing request reserves a read because a miss issues a metadata read.
A replay reserves everything because a replay from a lock list may release the
lock and write the sum.

6.2 Credits and queues
----------------------

The credit counts at reset are listed below.

======================  =====  =================================================
Link                    Count  Held by
======================  =====  =================================================
request input           8      port unit, one credit for each input-buffer entry
response                16     slice, toward the port unit's buffer
DRAM read commands      16     slice
DRAM write commands     16     slice
DRAM returns            8      DRAM controller
======================  =====  =================================================

A DRAM return is looked up in the tracker at the pin register. Data returns go
straight to the return half of the response queue, and metadata and FETCH_ADD
returns to the fill queue. Both hold eight entries, so the eight return
credits always find a free slot. A credit goes back each time a slot of
either frees, and two can free in one cycle, so the owed credits are counted
and sent one a cycle. The pipeline half of the response queue holds eight
responses and is reserved at the entry mux. The two halves leave by round
robin under the port unit's credits.

7 Decision
==========

7.1 Outcomes
------------

S3 gives every request exactly one outcome. The outcomes of new requests and
replays are checked in the order below.

======================================================================  ===============================================
Condition                                                               Outcome
======================================================================  ===============================================
new request with error                                                  ERROR response
replay from a draining lock list, FETCH_ADD                             combined with the lock's sum (section 9)
replay from a draining lock list, other opcode                          lock released, waiter stays at the head and is
                                                                        woken again
replay, word locked otherwise                                           stays at the head, blocked
new request, word locked or lock list present                           parks on the LOCK list
LOAD, STORE, FETCH_ADD                                                  proceeds (FETCH_ADD takes the lock)
synchronizing request, line missing                                     parks on the FILL list, or stays blocked if a
                                                                        replay, and starts the fill if none is in flight
LOAD_FE or STORE_EF with its bit right and no other waiter of its kind  proceeds and flips the bit
STORE_FULL, STORE_EMPTY                                                 proceeds, flips the bit if it differs
LOAD_FE or STORE_EF otherwise                                           parks on its own list, or stays at its head
no entry or slot for the park                                           NACK
======================================================================  ===============================================

A NACK of a new request changes no state. A NACK of a replay takes the waiter
out of its list and frees its slot. A waiter that leaves a LOCK or FILL list,
and a NACKed waiter of any list, sets the list's wake-pending bit again while
waiters remain, so that the next head is replayed.

7.2 Reserved entry and slot
---------------------------

A park on a FILL list, and a fill that a blocked head starts, may take the last
free entry and the last free slot. Any other park needs two free entries when
it allocates a list, and a new request needs two free slots. A replayed waiter
that moves to a FULL or EMPTY list keeps its own slot, so it needs no free
slot.

8 Wakes and replays
===================

A flip wakes the head of the list of the kind that the new value satisfies.
S3 reads that head speculatively from the registered search result, before
the flip is decided. S4 confirms the read when the flip happened, the list was
not in replay and the replay queue has room, and sets the entry's in-replay
bit. Otherwise S4 sets the wake-pending bit.

The picker reads the head of an entry whose wake-pending bit is set and whose
in-replay bit is clear, whenever the read port is free of a speculative read
and the replay queue, R1 and R2 together hold fewer than four replays. FULL
and EMPTY lists go ahead of FILL and LOCK lists, and within each class the
lowest entry goes first. Each group of 32 entries finds its lowest waiting
entry of each class, and the groups are then compared, which keeps the search
to a 32-bit priority tree and a four-way choice. The choice is registered and
checked again in the cycle it is used. The in-replay bit is cleared by the S4 write of the replay's
own decision.

9 Fetch-and-add
===============

A FETCH_ADD that proceeds takes a tracker entry with its lock bit set, writes
its operand to the store-data buffer at that entry and issues its read. Later
requests to the locked word park on the word's LOCK list.

The read's return passes the entry mux as a FETCH_ADD return. S2 corrects the
data, S3 selects the operand from the store-data buffer and S4 adds it. The
buffer's read data arrives late in S3, so the operands are registered there
and the sum replaces the write and store data of the S4 record (fields
``write_sum`` and ``store_sum``). The owner is answered with the old value,
re-encoded by the slice, and status ECC_CORRECTED when the return was
corrected. If the word has no LOCK list, the sum is written and the lock is
released in the same S4. Otherwise the lock enters the draining state, the sum
replaces the operand in the store-data buffer and the LOCK list is woken.

Each FETCH_ADD at the head of a draining LOCK list is combined when it is
replayed. It is answered with the running sum, which then grows by its
operand. When the head is not a FETCH_ADD the sum is written, the lock is
released and the head is replayed again after the write. When the last waiter
is combined the sum is written and the lock released at once.

An uncorrectable return makes the lock poisoned. The 72 returned bits are kept
(the data in the store-data buffer, the check byte in the tracker's tag field)
and written back unchanged at the release. The owner and every combined
FETCH_ADD are answered with status ECC_UNCORRECTABLE and the returned 64 bits.
A combined FETCH_ADD of a lock whose return was corrected is answered with
status OK, since its value did not come from DRAM.

10 Fills
========

A synchronizing request that misses parks on the line's FILL list, and the
first one allocates the FILL entry and issues the metadata read. The return
passes the entry mux as a fill. It installs the line in the lowest invalid way,
or in the way named by a two-bit counter that advances with every install,
and writes back the full/empty byte of a dirty victim. The FILL entry's list
is then woken, and every blocked head on the line is woken by a search of the
line.

11 Event strobes
================

Each strobe is a one-cycle pulse from a pin register, one cycle after the S4
of the request that it counts. A request is counted once, at its first
decision, and a replay is not counted again as a request. The strobes are
listed below.

=================  ===============================================================
Output             Pulses for
=================  ===============================================================
``ev_plain``       a new LOAD or STORE
``ev_sync``        a new LOAD_FE, STORE_EF, STORE_FULL or STORE_EMPTY
``ev_fetch_add``   a new FETCH_ADD
``ev_error``       a new request answered ERROR
``ev_park``        a request that joins a list, new or moved from a LOCK or FILL list
``ev_wake``        a flip that finds a waiter of the kind that the new value satisfies
``ev_nack``        a NACK response
``ev_fill``        a metadata read issued
``ev_wait_used``   wait-table entries in use, registered every cycle
=================  ===============================================================

12 Rules D1 to D6
=================

The ordering rules of the specification, section 2.2, are implemented as
listed below.

====  ===========================================================================
Rule  Implementation
====  ===========================================================================
D1    A replayed head that meets a lock or a miss keeps its place and sets its
      blocked bit, and a miss starts the fill (a FILL entry with an empty list if
      none exists). A lock release searches the word and wakes the blocked FULL,
      EMPTY and FILL heads on it. A fill install searches the line and wakes the
      blocked FULL, EMPTY and LOCK heads on it.
D2    Section 7.2.
D3    Section 5. The S4 changes are merged in S2 and the changes of the request
      one ahead are applied in S3.
D4    The release passes the pipeline itself. It is the S4 of the FETCH_ADD
      return that finds no LOCK list, or of the replay that ends the draining of
      the list, and the sum is issued in that cycle. Requests behind it see the
      word unlocked through the forwarding of section 5.
D5    The in-replay bit is set when the head is read and cleared by the S4 write
      of that replay's decision. A flip on an entry in replay sets only its
      wake-pending bit, and the picker skips the entry.
D6    The entry mux stays closed for 16 cycles after reset, so no response,
      command or credit leaves before then. Credit counters start full.
====  ===========================================================================

The specification, section 2.2, rule 4, describes D4 as a compare of the
release with S2 to S4. The slice takes the other form that D4 allows, in which
the release passes the pipeline, and the two are alike at the ports.

13 Assertions
=============

The latencies and invariants are checked by concurrent assertions in the RTL,
because the testbench sees only the ports. Each is disabled while ``rst_n`` is
asserted or unknown, so the four-state simulation does not check the state
before the synchronized reset has reached the slice. They are listed below.

==========================  ====================  ================================================
Assertion                   Module                Property
==========================  ====================  ================================================
tag_decision_latency        decide                a request taken in its first cycle in S0 is
                                                  decided 3 cycles after the input register
wake_to_replay              waiter                a flip that finds the replay queue empty
                                                  reaches the entry mux in 2 cycles plus each
                                                  cycle it waits there
wake_within_limit           waiter                such a flip is replayed within 7 cycles when
                                                  it does not wait
watch_bounded               waiter                while such a flip is watched, the cycles in
                                                  which it is not held at the entry mux stay
                                                  within 7
one_outcome_new, _replay    decide                exactly one outcome for every request
replay_is_head              decide                a replay is the head of its source list
no_slot_leak                waiter                an empty wait table holds no slot
slot_count_match            waiter                the free-slot count equals the free bits
free_count_match            wait_table            the free-entry count equals the free bits
unique_list, unique_fill    wait_table            one entry for a kind and a key
one_lock                    tracker               one lock for a word
``reserved_*``              decide                a command or response has its reservation
response_slot_reserved      response              a queued response had a reserved slot
``*_credit_range``          dram, response        no credit counter over- or underflows
return_slots                dram                  return credits and return slots add up to 8
no_overflow, no_underflow   fifo                  no queue overflows or underflows
replay_room                 waiter                at most four replays in flight
==========================  ====================  ================================================

14 Decisions beyond the plan
============================

The decisions below were taken while building the slice.

1. The three search ports share one key compare for each entry, because all
   three search for the key of the same request. Ports A and B are the FULL
   and EMPTY lists of the word, and port C gives two hit vectors, FILL by line
   and LOCK by word.
2. A FETCH_ADD return and a metadata return pass the entry mux like requests,
   so fills, lock releases and the combining of FETCH_ADDs take effect at one
   point in the bank's order.
3. FETCH_ADDs are combined one replay at a time, at the rate at which a list
   replays, with the running sum in the store-data buffer. A hot counter
   therefore advances by one FETCH_ADD every few cycles, not one a cycle.
4. A new request parks behind an existing LOCK list even after its lock has
   been released, so that requests delayed by one lock keep their order. A
   replay from another list is blocked only by a lock that is held.
5. A replayed head that needs a fill when no entry is free is NACKed, since no
   fill would wake it.
6. A wait-table entry has two more bits than planned (fill in flight, empty
   list), and the tracker three more (draining, poisoned, FETCH_ADD kind).
7. New input takes the entry mux only after the quiet cycles of D6, and the
   input buffer accepts requests from the end of reset.

15 Verification status
======================

The RTL is linted with Verilator at ``-Wall`` for ``WAIT_ENTRIES`` of 32, 119
and 144 with no warning. The only waiver (``femc_bank.vlt``) covers fields of
the shared stage records that a unit does not read.

The status of the top-level testbench runs on this RTL (Verilator, core period
0.833 ns, seed 1) is listed below. Cycles are core cycles from time 0.

=============  ======  ==========================================================
Run            Result  First failure
=============  ======  ==========================================================
opcodes        pass
sync           pass
fetch_add      fail    sustained FETCH_ADD at 2.151 requests per cycle against
                       the testbench floor of 3.2
hazards        pass
nack           fail    cycle 314, bank 2: LOAD_FE key 0x476 NACKed, because the
                       testbench and the reference model assume 128 entries
ecc            pass
credits        pass
core_reset     pass
fabric_reset   pass
replay         pass
workload       fail    cycle 969, bank 3: FETCH_ADD key 0x815 NACKed with the
                       waiter slots held by undrained LOCK lists, and the
                       FETCH_ADD stream at 2.192 requests per cycle
random         fail    cycle 472, bank 3: LOAD_FE key 0x60692207a NACKed with
                       the waiter slots held by FILL waiters not yet replayed
xcheck         pass    four-state run, no assertion and no unknown output
=============  ======  ==========================================================

The remaining failures have two causes in the slice. First, a FETCH_ADD
return takes an entry-mux cycle, so a stream of FETCH_ADDs to distinct words
costs two cycles each. Second, the FETCH_ADDs parked on a lock are combined
one replay at a time, and a replay wins the entry mux only in a cycle without
new input. Under sustained input the LOCK lists of the workload run are
therefore never drained, and the FILL waiters of the random run are never
replayed, until the waiter slots run out. The reference model combines the
FETCH_ADDs at the head of the list when the lock's read returns and frees the
FILL and LOCK entries at the install or the return, as the specification's
section 2.2, rules 4 and 5, describe. The slice keeps those entries until the
last waiter leaves, which also differs from the model in the nack run at 128
entries (cycle 3133, bank 3: LOAD_FE key 0x4006 is NACKed when it moves from
its FILL list to a FULL list).

A trial synthesis of the earlier revision at the slow corner gave 68,000
cells. The placed slice missed 833 ps on the path from the S4 record into the
replay picker and had almost no margin on the path from the store-data buffer
through the adder. Both paths are shortened in this revision (sections 8 and
9), and synthesis and layout have not been rerun on it.
