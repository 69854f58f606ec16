=============
Design review
=============

1 Plan review
=============

The plan was reviewed before any design work. Each finding was shown with a
failing case worked through the plan, and the plan was then corrected. The
findings are listed below with the test or run that covers each. Testbench
runs are named by their ``+test`` argument, the protocol models are the
message model and the pipeline model run by ``make model``, and the cell
counts come from synthesis. The status is that of the twelve testbench runs
and the model runs on commit 2856eae, where all twelve runs pass in Verilator
and in the four-state simulator, except where a row names a later run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18 10

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - With four saturated ports and random banks, a port whose head flit
       loses its bank holds back flits for idle banks, giving about 2.6
       requests per cycle. The response crossbar blocks the same way.
     - serious
     - Four virtual output queues in every request and response buffer, and a
       separable allocator with one iteration.
     - ``+test=workload``, ``+test=random``
     - passes: workload 4.000 requests per cycle, random 3.414 (recorded)
   * - 2
     - A fill return takes the entry mux while a registered ready is still on
       its way back, so three requests arrive that the buffer cannot hold.
       Lowering ready earlier caps the bank at three requests in four cycles.
     - serious
     - Credit flow control from the port unit to the bank, with an input
       buffer deeper than the credit loop.
     - ``+test=credits``
     - passes
   * - 3
     - Two STORE_EF to one empty word three cycles apart: the second reads
       the tag row before the first one's write, finds the word empty and
       overwrites the value. A fill is missed the same way.
     - serious
     - Write-back register S5, and forwarding from S3, S4 and S5 on a
       set-and-way match carrying the whole entry, fills included.
     - ``+test=hazards``, pipeline model
     - passes, and the pipeline model
   * - 4
     - Each FETCH_ADD held a LOCK entry for a whole DRAM round trip, so 32
       entries sustained 0.71 per cycle, and a table full of barrier waiters
       stalled or NACKed the releasing FETCH_ADD.
     - serious
     - The lock is kept in the FETCH_ADD's read-tracker entry. Only requests
       that park on a locked word take a LOCK entry, and the FETCH_ADDs at
       the head of that list are combined with the one in flight.
     - ``+test=fetch_add``, and the pipeline model for small tables because
       the testbench cannot change ``WAIT_ENTRIES``
     - passes: sustained FETCH_ADD 4.000 per cycle
   * - 5
     - An 80-cycle DRAM round trip with 64 tracker entries gives 0.8 reads per
       cycle in a bank.
     - serious
     - A loaded round-trip budget of 64 core cycles (53 ns) at the pins. The
       tracker has 80 entries, the round trip plus the cycles that a data
       read or a FETCH_ADD holds its entry inside the slice (specification,
       section 10.4). The first RTL had 64 entries and reached 3.902 and
       3.721 requests per cycle.
     - ``+test=workload`` with LOAD-only and FETCH_ADD-only streams at that
       latency, floors at 4.0; fails with ``+dram_latency=80``
     - passes: LOAD stream 4.000 and FETCH_ADD stream 4.000 per cycle at 64
       cycles (sign-off bench, run bench1 on the 80-entry slice); 3.902 and
       3.721 at 80 cycles
   * - 6
     - Misses fill the read tracker with metadata reads, a plain LOAD stalls
       S1 to S4, and the fill return that would free an entry cannot pass the
       stalled entry mux, so the bank deadlocks.
     - serious
     - A request passes the entry mux only with its tracker entry, command
       credit and response slot reserved, and fill returns wait in their own
       queue (rule 9).
     - ``+test=nack``, pipeline model
     - passes, and the pipeline model
   * - 7
     - The router withholds one port's response credits while the bank keeps
       issuing loads for other ports, and their returns meet a full response
       queue and are lost.
     - serious
     - The return channel carries credits granted from free response-queue
       and fill-queue slots.
     - ``+test=credits``
     - passes
   * - 8
     - A waiter's row is read for replay while a second waiter appends behind
       it, so the replay carries a stale link, the second waiter is never
       answered and its slot leaks. An append also needed two writes on one
       write port.
     - serious
     - Links in a 128 x 7-bit flop array, written on append and read when the
       head proceeds.
     - ``+test=sync``, pipeline model
     - passes, and the pipeline model
   * - 9
     - Flips on two words two cycles apart under continuous input: the second
       wake is dropped by the single replay register. In the replay-priority
       revision the seven-cycle limit was reached with no margin.
     - serious
     - A wake-pending bit per entry with a picker, a four-entry replay queue,
       a speculative head read in S3, and flip wakes ahead of fill and lock
       replays. In the replay-priority revision a loss count cleared only
       when no replay is offered, a replay forced after four losses or by
       three waiters in the replay path, and a forced replay that passes the
       sum's write slot and beats a fill return while a tracker entry was
       free in the cycle before, and sends the pipeline's responses first.
     - ``+test=replay``, pipeline model; ``+test=barrier_hotspot`` and
       ``+test=replay_hold`` for the replay-priority revision
     - passes in both revisions in the four-state simulator; replay-priority raw wake at most 6 cycles within the link budgets
   * - 10
     - Valid and dirty bits kept in the register files are unknown after
       reset, so a LOAD_FE in the first cycle compares unknown ways and a
       random dirty way can be written back.
     - serious
     - Valid and dirty bits in resettable flops.
     - ``+test=hazards``, four-state run
     - passes, and the four-state run
   * - 11
     - A core reset with reads outstanding: a stale return for identifier 0
       answers a new load, and full credit counters meet DRAM queues that
       still hold old commands.
     - serious
     - The core reset is the reset of the channel's core domain and also
       resets the router's link logic and the DRAM controller's bank queues.
       Each receiver grants its full credit count after reset.
     - ``+test=core_reset``
     - passes
   * - 12
     - A FETCH_ADD return with two bad bits was summed and re-encoded, so
       every later LOAD of the word returned a wrong value marked good.
     - serious
     - On an uncorrectable return the 72 bits are written back unchanged, and
       the FETCH_ADD and those combined with it are answered as
       uncorrectable (rule 10).
     - ``+test=ecc``
     - passes
   * - 13
     - The slice's cell ceiling of 134,000 lies far above the sign-off
       command's capacity of about 110,000 cells per level, so an oversized
       synthesis would pass the size check.
     - moderate
     - No change to the ceiling, which is twice the estimate because
       synthesis settings alone move the count by half. Cells are counted at
       the first synthesis of each level, and ``WAIT_ENTRIES`` is set to keep
       within the capacity.
     - synthesis cell count of each level
     - recorded in runs size-1 to size-3: 67,028 cells at 119 entries first, 75,867 after the fetch-and-add redesign, under 110,000

2 Later review
==============

A second review of the plan worked six more cases through it. Each case held
for the plan and is answered by a rule of the specification, listed below
with its test.

.. list-table::
   :header-rows: 1
   :widths: 4 50 16 18 12

   * - No.
     - Case
     - Rule
     - Covered by
     - Status
   * - 1
     - A woken waiter that meets a FETCH_ADD lock or a tag miss on replay is
       never woken again, so the word stays full with its waiters parked.
     - D1 (rule 3)
     - ``+test=sync``, lock and eviction variants
     - passes
   * - 2
     - With every entry and slot held by FULL waiters of one set, a STORE_EF
       to an uncached line is NACKed on every retry, because its fill needs an
       entry, and its waiter is never woken.
     - D2 (rule 6)
     - ``+test=nack``
     - passes at the testbench's size; the bank NACKs a moving waiter with no other slot free, as the models do, and the nack run repeats the pipeline model's counterexample (closed)
   * - 3
     - LOAD_FE X, an unrelated request and STORE_EF X in successive cycles:
       the S2 search misses the park made two requests ahead, so the flip
       wakes nobody. Two parks two cycles apart can also take one entry.
     - D3 (rule 1)
     - ``+test=hazards``
     - passes
   * - 4
     - A request parks on a lock in the cycle that lock is released with an
       empty list, and no owner remains to replay it.
     - D4 (rule 4)
     - ``+test=fetch_add``
     - passes
   * - 5
     - A second flip queues a waiter that is already being replayed, which
       can answer it twice and give it another waiter's value.
     - D5 (rule 3)
     - ``+test=sync``
     - passes
   * - 6
     - Credits sent just after reset are lost when the two ends of a link
       leave reset in different cycles.
     - D6 (start-up rule)
     - ``+test=core_reset``
     - passes

3 Review of the response-path change
====================================

The change that gives each response buffer 24 entries, returns a bank's
credits as soon as the buffer has room for every credit out, and reports the
ECC events when the port unit checks a response was reviewed against its RTL
and documents. The credit count, reset, the pick rule and the event timing
were worked through cycle by cycle, and in a unit bench of the response
input with a model of the bank's credit logic, kept outside the repository.
The credit invariant, the pick rule, the event timing and the assertions
held. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The port unit and top chapter gave the credit two cycles after its
       response reached the pins; the RTL gives three.
     - minor
     - Text corrected.
     - port unit and top chapter, section 1.5
   * - 2
     - After a reset, with eight entries in use and one credit owed, the
       text promised a credit that the RTL withholds, since the rule counts
       every credit out, not the entries free.
     - minor
     - The rule is stated as the RTL applies it.
     - port unit and top chapter, section 1.5; specification, section 10.3
   * - 3
     - Read literally, the text counted a response in the pin register
       neither as owed nor as out, which would let a credit go back that
       leaves 25 responses for 24 entries.
     - minor
     - Text corrected: the response counts as out until it has passed the
       pin register.
     - port unit and top chapter, section 1.5
   * - 4
     - Comments and chapters still described the 16-entry buffers, credits
       returned at the grant and ECC events per network port.
     - minor
     - Comments of the response buffer, counters and capture, the choices
       of the port unit and top chapter, the verification chapter's credits
       and ecc runs and the specification's sizes corrected.
     - not a test
   * - 5
     - The testbench predicted the error capture from the first ECC flit to
       leave, while the RTL captures the first event checked; every capture
       check followed a single event, so a wrong order would pass.
     - minor
     - A case in which bank 2's event is checked first and leaves after bank
       3's, with port 0's response credits withheld.
     - ``+test=ecc``, capture of the first event checked

