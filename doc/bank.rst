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
``femc_bank_tracker``      80-entry read tracker, fetch-and-add locks and their LOCK
                           lists, return lookup
``femc_bank_store_data``   FETCH_ADD operands, 64 register-file rows and 16 flop rows
``femc_bank_fetch_add``    FETCH_ADD returns: correction, adder, LOCK-list walk, sum
                           write and lock release
``femc_bank_decide``       S3 decision and the S3 and S4 stage registers
``femc_bank_dram``         read and write command credits, fill and FETCH_ADD queues,
                           return credits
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
       S4 changes and a lock release merged, lock compare, free-entry and free-slot
       candidates
S3     correction of every view by the request in S4 and by a lock release,
       full/empty check, outcome, speculative head read
S4     tag write, wait-table, link and waiter-file writes, tracker and store-data
       writes, DRAM command, response, event strobes
S5     write-back register of the last tag write
R1     waiter-file read, started by S3 or by the picker
R2     read data registered at the register-file pins, then the replay queue
=====  ==========================================================================

The entry mux serves three sources. A metadata return from the fill queue goes
first, new input second and a replay last. A source of lower priority is taken
when those above it are idle or lack a resource. FETCH_ADD returns do not pass
the entry mux (section 9).

In the replay-priority revision the replay goes first once it is forced.
A loss count (``replay_losses``, three bits) counts the cycles in which an
offered replay is neither forced nor taken, and clears only in a cycle in
which no replay is offered. A replay is forced while the count is 4
(``REPLAY_LOSS_LIMIT``) or while R2 and the replay queue hold three
waiters. A forced replay holds new input, and with it the request credit.
After a cycle with a free read-tracker entry it also passes the write slot
of a waiting sum and goes ahead of a fill return; after a cycle without one
it waits as any replay does (``tracker_free_q``, the tracker's free flag
registered beside the entry mux, since the tracker forms it from all 80
entries far away). The
response queue then sends the pipeline part ahead of its other two parts.
The specification
gives the rule and its bound (section 9). The revision's RTL and testbench
are kept as patches that make applies to a copy of the sources, and they
pass every testbench run in the four-state simulator (verification
chapter, section 11.4).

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
store-data buffer    64 x 64      FETCH_ADD operand                          written in S4, read when the
                                                                             return leaves its queue
waiter data          128 x 64     data of a parked store, FETCH_ADD operand  written in S4 of a new park,
                                                                             read in R1 or by the walk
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
wait table         WAIT_ENTRIES  58     valid 1, kind 2, key 35, head 7, tail 7,
                                        wake-pending 1, in-replay 1, blocked 1, lock
                                        wait 1, fill in flight 1, empty list 1
waiter links       128           7      next slot of each slot
free slots         128           1      one bit a slot, with a count
read tracker       80            70     busy 1, kind 2, lock 1, LOCK list valid 1,
                                        LOCK list entry 8, key 35, tag 16, port 2,
                                        opcode 4
input buffer       8             134    request fields and the cycle stamp
replay queue       4             145    metadata and data rows, entry, kind, slot
fill queue         8             136    key, data, tracker (metadata returns)
FETCH_ADD queue    12            136    key, data, owner tag, port, opcode, tracker
response queue     16 + 12 + 4   133    pipeline, DRAM return and fetch-and-add parts
=================  ============  =====  =====================================================

The fetch-and-add unit holds about 700 flops of its own: the three stage
registers of a return, the running sum, the walk's cursor and its two read
stages.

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

The fetch-and-add unit changes the same tables outside the pipeline, and its
changes are merged the same way. A lock release clears the lock from the
compare in S2 and from the lock view in S3. A LOCK list that the release
frees is dropped from the search in S2 and from the view in S3, and its entry
joins the free-entry candidates in S2. A waiter slot freed by the walk joins
the free-slot candidates in S2. The walk's other changes (the head of its
claimed list and the empty-list bit) need no forwarding, because no replay of
the claimed list is in flight and an append reads the empty-list bit from its
flop in S4.

The request in S3 is corrected by the request one ahead, now in S4. The word
and line matches between the two were compared in S2 and registered. Entries
are unique for a kind and a key, so a key match names the entry that the
request ahead changed. The corrected items are the tag entry of each way, the
existence, head, tail, in-replay, blocked, fill and empty bits of each list,
the lock, the link of the replayed slot, and the free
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
=========================================  =======  ===========  ============  ========

A synchronizing request reserves a read because a miss issues a metadata read.
A replay reserves everything because its opcode is known only from the waiter
files. A FETCH_ADD's sum takes its write credit in F3, in the cycle of its
write, beside any reservation of the entry mux in that cycle. The sum takes
the last credit only while no head at the entry mux may reserve a write,
which is while the fill queue and the replay source are empty and the input
buffer's head is not a write. That view is built from registers, so the sum
does not wait for the mux's choice, and the two never spend the same credit.
The answers of the fetch-and-add unit take slots of the fetch-and-add part of
the response queue, which the unit counts.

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
straight to the return part of the response queue, metadata returns to the
fill queue and FETCH_ADD returns to the FETCH_ADD queue. The queues and their
sizes are listed below.

==========================  =======  ===============  ============================
Queue                       Entries  Parameter        Filled by
==========================  =======  ===============  ============================
response, pipeline part     16       RESPONSE_DEPTH   S4, in slots reserved at the
                                                      entry mux
response, return part       12       RETURN_DEPTH     data returns
response, fetch-and-add     4        WALK_DEPTH       the owner's answer and the
part                                                  walk
FETCH_ADD queue             12       RETURN_DEPTH     FETCH_ADD returns
fill queue                  8        RETURN_CREDITS   metadata returns
==========================  =======  ===============  ============================

The slice counts the return credits out (``credits_out``, 8 at reset), which
are those held by the DRAM controller or on their way to it. Any of them may
come back as a return of any kind, so a credit is sent, one per cycle, only
while fewer than eight are out and the fill, FETCH_ADD and return queues each
have room for every credit out and the new one. The data and FETCH_ADD queues
are four entries deeper than the credit count, so a credit goes back as soon
as a return takes its slot while they hold four returns or fewer. A return
that waits for the response output or the fetch-and-add unit therefore does
not hold its credit. A fill return holds its credit until it passes the entry
mux.

The three parts of the response queue leave under the port unit's credits.
The pipeline part goes first while four or fewer of its slots are free
(``RESPONSE_URGENT``), and when the other two parts are empty. Otherwise the
return and fetch-and-add parts take turns. The pipeline part's reserved slots
are thus the buffer that the other parts draw on, and the entry mux waits for
a response slot only when all sixteen are spent. The flag of more than four
free slots (``pipe_room``) is a register loaded from the next free count, so
the grant starts from flops.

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
replay, word locked                                                     stays at the head, blocked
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
waiters remain, so that the next head is replayed. The exception is a
FETCH_ADD that takes the lock (section 9.2).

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

9.1 Returns
-----------

A FETCH_ADD that proceeds takes a tracker entry with its lock bit set, writes
its operand to the store-data buffer at that entry and issues its read. The
tracker entry also records the word's LOCK list, when the FETCH_ADD is
replayed from one or when a later request allocates one while the lock is
held. Later requests to the locked word park on that list.

The return is looked up at the pin register and goes to the FETCH_ADD queue,
and from there to the fetch-and-add unit without passing the entry mux. The
stages of the unit are listed below.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
F0     head of the FETCH_ADD queue taken, store-data read address
F1     SEC-DED correction of the returned word, operand from the store-data buffer
F2     owner answered with the old value, re-encoded, and the sum added from the
       registered operands, LOCK list of the lock looked up for F3
F3     LOCK list claimed from its registered copy and walked, sum written with
       its write credit, lock released
W1     waiter-file read data of the walk
W2     read data registered, waiter combined
=====  ==========================================================================

F0 to F3 advance together. F2 waits for a slot in the fetch-and-add part of
the response queue, and F3 waits for its walk and then for a cycle without a
write from S4 in which a write credit is left (section 9.3). F3 empties in
the cycle of its write even while F2 waits, so each sum is written and each
lock released once. A return whose word has no LOCK list is written and
released in its first cycle in F3 when that cycle allows the write, so the
unit can take one return per cycle.

9.2 Combining
-------------

When the tracker entry names a LOCK list, F3 claims it. The claim waits while
the list's head is in replay, and the picker skips a claimed list. The walk
then reads one waiter a cycle from the head, following the links. A waiter
whose opcode is FETCH_ADD is combined in W2. It is answered with the running
value, its operand is added to the running value, it is removed from the head
of the list and its slot is freed. The walk reads the next waiter before it
knows whether the current one is combined, and that read is dropped when the
walk stops. The walk stops at the first waiter that is not a FETCH_ADD, or
after the last waiter of the list. It pauses when it reaches the tail and goes
on if a waiter is appended before the tail is combined.

The walk takes the waiter files' read port after the speculative head read of
S3 and ahead of the picker. It issues a read only while the fetch-and-add part
of the response queue has room for every waiter in W1 and W2, so it waits for
response slots and never stalls the pipeline.

The claim and the walk start from flops, so no table lookup lies ahead of the
read port's grant. The tracker keeps a registered copy of the LOCK list of
the lock in F3. Every cycle it takes the next state of the tracker entry that
F3 holds after the edge (the entry of F2 when the unit advances), with that
cycle's list write from S4 and the release merged, so the copy always equals
the entry. The wait table registers the tail of the claimed list the same
way, with an allocation or append by S4 merged. The claimed entry is the same
in the cycle of the claim and in every later cycle of the walk, so the walk
compares its slots with the registered tail. The walk's read request then
depends only on registered state, and the read-port grant on registered
requests and the speculative read of S3.

Every combined FETCH_ADD gets the status of the return, so it is
ECC_CORRECTED when the return was corrected. An uncorrectable return is kept
as it came. The owner and every combined FETCH_ADD are answered with status
ECC_UNCORRECTABLE and the returned 64 bits, no operand is added, and the 72
returned bits are written back unchanged.

A FETCH_ADD replayed from a LOCK list that takes the lock does not wake the
next waiter of its list. The rest of the list stays parked until the walk at
the return of that lock.

9.3 Release
-----------

The release is the cycle in which F3 issues the write of the final sum. The
write needs a cycle without a write from S4 and a write credit, which the sum
takes in that cycle (section 6.1). While the sum waits it keeps its tracker
entry and its lock. When it has waited 31 cycles (``SUM_WAIT_LIMIT``), the
entry mux stops taking sources that may write in S4 until the sum is
written, so S4 is free of writes three cycles later. The limit is long
because, when every request writes, a cycle without an S4 write comes only
with a FETCH_ADD in S4, as often as sums come. Sums then queue for tens of
cycles, and an early hold would cost the entry mux a cycle each time. The
write slot is never held during a claim or a walk, because those may wait for
a replay to pass the entry mux. The release cycle has the effects below.

=========================================  ====================================================
Item                                       Effect of the release
=========================================  ====================================================
tracker entry and lock                     freed, and cleared from the lock compare in S2 and
                                           the lock view in S3
request in S2 or S3 on the word            sees the word unlocked
claimed LOCK list, emptied by the walk     freed, and dropped from the search in S2 and the
and not appended in that cycle             view in S3
claimed LOCK list otherwise                woken, so its remaining waiters replay in order
LOCK list allocated in S4 on this lock     woken, so the request that saw the lock is replayed
head held back by a lock                   woken (lock-wait bit, including the request in S4)
=========================================  ====================================================

The sum is issued to DRAM in the release cycle, so every read of the word by a
request that sees it unlocked is issued later.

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
decision, and a replay is not counted again as a request. A request answered
with ERROR pulses ``ev_error`` alone. The strobes are listed below.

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
      none exists). A FULL, EMPTY or FILL head held by a lock also sets its
      lock-wait bit, and every lock release wakes the heads with that bit set,
      since the release carries no search of its word. A head held by another
      lock replays and is held again. A lock's own LOCK list is woken by its
      release (section 9.3). A fill install searches the line and wakes the
      blocked FULL, EMPTY and LOCK heads on it.
D2    Section 7.2.
D3    Section 5. The S4 changes are merged in S2 and the changes of the request
      one ahead are applied in S3.
D4    The release is the cycle in which the fetch-and-add unit issues the sum
      and is compared with the requests in S2 to S4 (section 9.3). A lock hit in
      S2 and S3 is cancelled, and a LOCK list written in S4 on the released lock
      is woken for replay.
D5    The in-replay bit is set when the head is read and cleared by the S4 write
      of that replay's decision. A flip on an entry in replay sets only its
      wake-pending bit, and the picker skips the entry.
D6    The entry mux stays closed for 16 cycles after reset, so no response,
      command or credit leaves before then. Credit counters start full.
====  ===========================================================================

This is the form of D4 that the specification, section 2.2, rule 4,
describes.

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
``*_credit_range``          dram, response        no credit counter over- or underflows, no more
                                                  than eight return credits are out, and a sum
                                                  takes the last write credit only while no
                                                  head may reserve a write
response_slot_range         response              the pipeline part's free slots stay within 16,
                                                  and ``pipe_room`` equals more than four free
write_wanted_covers         dram                  every write reservation has a head that may
                                                  write
write_spend_held            dram                  the entry mux and a sum spend no more write
                                                  credits than are held
return_slots                dram                  each return queue has room for every return
                                                  credit out
no_overflow, no_underflow   fifo                  no queue overflows or underflows
replay_room                 waiter                at most four replays in flight
return_holds_lock           fetch_add             a return in F3 holds its lock
write_ends_f3               fetch_add             after its write F3 is empty or holds the next
                                                  return
combined_answered_once      fetch_add             at the release every combined FETCH_ADD has been
                                                  answered once and the walk is empty
answer_room, owner_or_walk  fetch_add             one answer a cycle, always with a free slot
walk_in_claim               fetch_add             the walk runs only on a claimed list
release_once                tracker               the sum of a lock is written once, at its
                                                  release, by a lock that is held
release_apart               tracker               a release and an S4 tracker free never meet
walk_list_match             tracker               the registered LOCK list of F3 equals the
                                                  tracker entry of its held lock
locked_match                tracker               the locked bit of S2 equals the OR of the merged
                                                  hit vector
claim_is_lock               wait_table            the claimed entry is a valid LOCK list
claim_tail_match            wait_table            the registered tail equals the claimed list's
                                                  tail
claim_not_replayed          wait_table            a claimed list has no replay in flight
walk_free_used              waiter                a slot freed by the walk is in use and is not
                                                  freed or allocated by S4
sum_write_alone             dram                  the sum write never meets an S4 write
==========================  ====================  ================================================

14 Decisions beyond the plan
============================

The decisions below were taken while building the slice.

1. The three search ports share one key compare for each entry, because all
   three search for the key of the same request. Ports A and B are the FULL
   and EMPTY lists of the word, and port C gives two hit vectors, FILL by line
   and LOCK by word.
2. A metadata return passes the entry mux like a request, so a fill takes
   effect at one point in the bank's order. A FETCH_ADD return does not. The
   fetch-and-add unit answers, combines and releases beside the pipeline, and
   its changes are merged into S2 and S3 like those of S4.
3. The write credit of a FETCH_ADD's sum is taken in F3 in the cycle of its
   write, not at the entry mux. Sixteen write credits held for a
   whole DRAM round trip would limit a FETCH_ADD stream to sixteen per round
   trip. Taken at the entry mux, the testbench's sustained FETCH_ADD run
   measured 1.198 requests per cycle against its floor of 3.2.
4. A new request parks behind an existing LOCK list even after its lock has
   been released, so that requests delayed by one lock keep their order. A
   replay from another list is blocked only by a lock that is held.
5. A replayed head that needs a fill when no entry is free is NACKed, since no
   fill would wake it.
6. A wait-table entry has three more bits than planned (fill in flight, empty
   list, lock wait), and the tracker entry records the word's LOCK list.
7. New input takes the entry mux only after the quiet cycles of D6, and the
   input buffer accepts requests from the end of reset.
8. The walk leaves a list that it empties in the wait table, with its
   empty-list bit set, until the release frees it. Only the release changes
   whether a LOCK list exists outside S4.

15 Verification status
======================

The RTL is linted with Verilator at ``-Wall`` for ``WAIT_ENTRIES`` of 32, 119
and 144 with no warning. The only waiver (``femc_bank.vlt``) covers fields of
the shared stage records that a unit does not read.

The status of the top-level testbench runs on this RTL (Verilator, core period
0.833 ns, seed 1) is listed below. Cycles are core cycles from time 0. No RTL
assertion fails in any run.

=============  ======  ==========================================================
Run            Result  Figures and first failure
=============  ======  ==========================================================
opcodes        pass
sync           pass
fetch_add      pass    4.000 requests per cycle with 100 parked addresses
                       (floor 3.2), hot counter of 64 FETCH_ADDs in 2 DRAM reads
hazards        pass
nack           pass
ecc            pass
credits        pass    0.978 requests per cycle from port to bank
core_reset     pass
fabric_reset   pass
replay         pass    30 cycles from a flip's store to the waiter's response
workload       pass    3.895 requests per cycle sustained (floor 3.8), LOAD stream
                       3.902 (floor 3.5), FETCH_ADD stream 3.721 (floor 3.2)
random         pass    3.341 requests per cycle
xcheck         pass    four-state run, no assertion and no unknown output
=============  ======  ==========================================================

15.1 Placed slice
-----------------

The slice has been synthesized and placed with the project's flow
(floorplan, scan chains, global and detailed placement). Timing is at the
slow corner with ideal clocks, a 5% derate and 10% on the register files.
The results are listed below.

============================  ===============
Item                          Result
============================  ===============
setup worst slack             +37.7 ps
setup total negative slack    0 ps
hold worst slack              -8.6 ps
cells after synthesis         76,115
cells after placement         82,284
area, utilization             17,253 um², 66%
============================  ===============

The hold misses are on input ports and scan inputs, which have no clock
tree yet at this stage. The worst setup paths run from the claimed flag of
the fetch-and-add unit through the picker's search to the picked entry, and
through the adder of the running sum.

In the first placement of the four-stage unit, every worst path started at
the tracker id in F3 and looked up the LOCK list in the tracker and the tail
in the wait table before the walk asked for the read port (slack -335 ps).
The registered list and tail of section 9.2 remove both lookups from that
cycle. The next worst path was the lock compare of S2, where the S2 key
reaches 64 comparators through a long buffer tree. Its locked bit is now the
OR of the compares of live locks, with the lock taken by S4 added after the
tree, and it meets the clock.
