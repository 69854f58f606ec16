.. ===========================================================================
.. verification.rst : top-level testbench, runs and reference model
.. ===========================================================================

============
Verification
============

The controller is verified at its top-level ports by one self-checking
testbench, ``femc_tb``, written from the specification and the interface
chapter rather than from the RTL. It drives the four network ports, models the
DRAM controller's four bank queues and an AHB-Lite master, and predicts every
response with a scoreboard that holds its own model of the banks. A Python
reference model of the same rules checks the transcripts that the testbench
prints.

1 Testbench structure
=====================

1.1 Files
---------

The testbench is built from the files below, all in ``tb/``.

=========================  ================================================================
File                       Contents
=========================  ================================================================
``femc_tb.sv``             top module: clocks, reset pins, the design as ``dut`` with every
                           top port, link partners, monitors, register access, end of run
``femc_tb_tests.svh``      the test sequences, included into the top module
``femc_tb_pkg.sv``         opcodes, SEC-DED code, address hash, scoreboard class
``femc_tb_router.sv``      router link partner of one network port
``femc_tb_dram.sv``        DRAM controller bank queue and memory of one bank
``femc_tb_ahb.sv``         AHB-Lite master on the fabric clock
``femc_tb_latency.sv``     latency monitor, bound into every ``femc_bank`` (section 6.2)
``femc_tb_costs.sv``       entry-mux cost monitor, bound into every ``femc_bank``
                           (section 6.4)
=========================  ================================================================

The testbench uses no DPI, writes no file and reads no signal inside ``dut``.
The two monitors are the exception: they read the slice's internal signals,
so they are not part of the testbench that the design description lists for
the sign-off command and are compiled beside it only for the project's own
runs.
The core clock period is taken from ``+period_ns`` and the fabric clock runs
at 2.5 ns. Each run is chosen with ``+test=NAME``, ends with ``BENCH PASS`` or
``BENCH FAIL`` and a reason, and has a watchdog of about twice its length
(7,000 to 80,000 core cycles).

1.2 Link partners
-----------------

Each router model holds the stimulus queue of its port. It starts with 16
request credits and sends a flit in every cycle in which it holds a request
and a credit that it may spend. It returns each response credit one per
cycle, unless the run withholds them. Each DRAM model takes commands at once
(writes ahead of a read in the same cycle), returns reads after a programmed
round trip (fixed, or drawn from a range so that returns overtake each other)
in order of due time, and holds 8 return credits. Both partners wait a
programmed number of cycles before they return or spend a credit, counted at
the pins as listed below. Fast partners and partners at their budgets are
set for chosen streams. The budget of the DRAM return credit is the DRAM
controller's share of the return loop (specification, section 10.3).

========================================  =======  ====  ======  ===========
Delay                                     Default  Fast  Budget  Other runs
========================================  =======  ====  ======  ===========
request credit pulse to the flit that     2        2     12
spends it
response flit to its credit               2        1     13      1 to 20
DRAM command to its credit                4        1     10      1 to 301
return credit pulse to the return that    2        2     4
spends it
========================================  =======  ====  ======  ===========

The DRAM model flips chosen bits of the next data return of a word, or of the
stored word, to inject ECC errors.

Each partner also marks the cycles in which it owes a credit or a read
return beyond its budget, for the latency monitor (section 11.2).

Every partner is reset with the core reset pin and leaves reset a programmed
number of cycles after the pin, so the two ends of each link can be released
apart by up to 10 cycles of pin time. After its own reset each partner stays
quiet for 16 cycles and then starts with the full credit count of the other
end, as rule D6 in the specification's section 6.3 requires.

1.3 Checks made in every cycle
------------------------------

The monitors and partners check the rules below in every cycle of every run.

=============================================  ==========================================
Check                                          Where
=============================================  ==========================================
response fields 0 while valid is low           router model
DRAM command fields 0 while valid is low       DRAM model
every qualified field 0 while its valid is     top module, also during a core reset
low                                            and before the partners leave reset
no transfer beyond the credits held            router and DRAM models
credit counts never above the initial count    router and DRAM models
read identifier not reused while outstanding   DRAM model
no flit or credit reaches a partner in reset   router and DRAM models
nothing sent in the 16 cycles after reset      top module
valid and credit low during a core reset       top module
``ahb_hreadyout`` low in a fabric reset,       AHB master
zero-wait OKAY on an idle bus
=============================================  ==========================================

Most of these checks, and the scoreboard's data and exactly-once checks, the
register and counter checks and the end-of-run credit checks, were seen to
fail once: on the design itself (idle DRAM fields, activity during a core
reset, NACKs, counters) or with a fault wrapper around the design that changed
one output at a time (an idle flit bit, a data bit, a dropped or an extra
credit, a repeated response, an early credit after reset, an ERROR on an idle
bus, a register bit). The wrapper was run from the build folder and is not
kept. Two more were seen to fail on the design itself: the top module's
check of qualified fields, on a response flit left in ``net_rsp<p>_flit`` for
one cycle at the edge where a core reset reaches the port unit, and the check
of read identifier reuse, on a FETCH_ADD's tracker entry released twice. The
check of a transfer beyond the DRAM command credits was seen to fail with a
mutant of the sign-off command (section 6.3). Not yet seen failing are the
checks of a transfer reaching a partner in reset, of ``ahb_hreadyout`` during
a fabric reset and of the first cycle of an AHB ERROR response.

At the end of every run the testbench waits until the controller is quiet and
checks that every request was answered exactly once, that every router holds
16 request credits and every DRAM model its command and return credits, the
error capture registers, the ID register and all 44 event counters.

2 Runs
======

The twelve runs below are the entries of the testbench in the design
description, run by the sign-off command in Verilator. A thirteenth run,
``xcheck``, is for the four-state simulator only. Two more runs,
``barrier_hotspot`` and ``replay_hold``, judge the replay-priority revision
and are described in section 11.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Contents
     - Cases covered
   * - ``opcodes``
     - registers after reset, unmapped offsets, writes to read-only
       registers, transfer sizes other than word; every opcode from every port
       to every bank in a checked order; opcodes 7 to 15 and misaligned
       addresses; COUNT_EN off and on, COUNT_CLEAR
     - interface sections 3, 9 and 10
   * - ``sync``
     - parking and waking of both kinds, FIFO order across ports; 16 LOAD_FE
       then 16 STORE_EF on one word from one port and from every port, cached
       and not; appends in every cycle between a wake and its replay; a woken
       waiter meeting a FETCH_ADD lock and an eviction; a second flip while the
       head is in replay; a woken head that finds its bit wrong again
     - review finding 8; second review cases 1 (both variants) and 5
   * - ``fetch_add``
     - hot counter of 64 threads with old values 0, k, 2k and so on, and at
       most 9 DRAM reads for it (combining); requests parked on a lock; 100
       parked addresses in every bank with sustained FETCH_ADD; LOAD or STORE
       placed at every distance from 32 to 64 cycles after a FETCH_ADD; a hot
       counter in every bank with LOADs queued between its FETCH_ADDs; 400
       FETCH_ADDs from port 0 to new words of bank 0 with response credits
       returned 20 cycles after the flit and a round trip of 64, and STOREs
       and FETCH_ADDs drawn at random, one per bank per cycle with fast
       partners, each stream read back word by word
     - review finding 4; second review case 4
   * - ``hazards``
     - requests in the first cycle that the links allow after reset; pairs on
       one word, one line and one set at distances 1 to 4, cached and with a
       fill; a fill replacing a resident line swept against requests to all
       four resident lines; a FETCH_ADD and a STORE_FULL swept around a fill's
       install; LOAD_FE, unrelated, STORE_EF in successive cycles and two parks
       two cycles apart; dirty lines of a set below 64, and of one of the top
       four sets, replaced and their bits read back
     - review findings 3 and 10; second review case 3
   * - ``nack``
     - FULL waiters on cached words in every entry but the reserved one and
       second waiters in every slot but the reserved one, NACK of the next
       entry and of the last slot, retries; a LOAD on a fresh lock with one
       entry free; 64 LOAD_FE misses ahead of 64 plain loads; every
       entry held by FULL waiters of one set, then a STORE_EF to a line that is
       not cached; with 72 waiters held in every bank, 60 rounds of a woken
       LOAD_FE head that meets a FETCH_ADD lock; cases placed at chosen
       wait-table entries (section 6.3); two LOAD_FE misses on one line that
       take the last two slots, the first NACKed when it moves off the fill,
       then a STORE_FULL to a line that is not cached
     - review finding 6; second review cases 1 and 2
   * - ``ecc``
     - single, check-bit and double errors on LOAD, LOAD_FE and FETCH_ADD
       returns and in stored words, the LOAD after each FETCH_ADD, an
       uncorrectable return shared by combined FETCH_ADDs, ECC counters and the
       error capture across releases; the capture of a bank's event that is
       checked first and leaves after another bank's, with one port's
       response credits withheld; an ECC event from every port to every
       bank with the capture read after each; uncorrectable FETCH_ADD returns
       in every bank whose check-bit pairs set each syndrome bit; triple
       errors of syndrome weight five on FETCH_ADD returns; FETCH_ADD returns
       whose syndrome has weight five with one half byte all ones; FETCH_ADD
       old values and sums on each of the 64 data bits; LOADs from every
       port in every cycle with a credit to new words of banks drawn at
       random, with response credits returned 20 cycles after the flit so
       that the response buffers back up, 6,000 with one data bit flipped
       in every return and then 2,000 with two, the ECC counters of each
       bank compared after each stream with the responses of its words,
       and at least one cycle in which two responses of one bank leave with
       an ECC status required in each stream (the port unit reports their
       events in the cycles of their checks, one a cycle for each bank)
     - review finding 12
   * - ``credits``
     - response credits withheld on one port and then on every port at full
       load; responses of every pair of ports queued in every bank and
       released together or one cycle apart; STOREs only with every port's
       response credits withheld; responses for every port queued in every
       bank, two buffers crowded, and each port's picks checked cycle by
       cycle against the response pick rule; FETCH_ADDs of two port pairs and
       of three ports on one bank, at every phase of the request allocator;
       DRAM write credits returned 300 cycles after each write; port p to
       bank p at full rate with a fill every 20 requests
     - review findings 2 and 7
   * - ``core_reset``
     - two core resets in mid-traffic with DRAM reads and response credits out
       and partners released 0 to 10 cycles after the pin in two patterns; a
       register read across the reset; accesses offered from the first cycle;
       three core resets of 30 cycles while LOAD and STORE responses leave on
       every port; a counter read cut by a core reset of 16 cycles started 0
       to 23 cycles after the read, which must give OKAY and the count from
       before the reset or 0
     - review finding 11; second review case 6
   * - ``fabric_reset``
     - fabric reset in mid-traffic with a register read cut off, a register
       access in the first cycle after it; a fabric reset with counting off;
       a CTRL write of 0x3 cut by a fabric reset of 16 cycles started 0 to 11
       fabric cycles after the slave has taken its data, after which bank
       0's PLAIN counter must read its count from before or 0 and count the
       next request
     - interface section 11
   * - ``replay``
     - flips on four words of each bank in consecutive cycles followed by 100
       cycles of input, then the second waiters; wake to response with no
       competing input
     - review finding 9
   * - ``workload``
     - every port offers a request every cycle, one per bank per cycle, all
       opcodes in the same order on every port, DRAM round trip 64 cycles;
       mixed streams of 10,900 requests a port, each to a new word and
       counted once their backlog has settled: LOAD and STORE, STORE and
       FETCH_ADD, LOAD and FETCH_ADD, and all three drawn at random with
       equal chance, and all seven opcodes drawn at random with the
       synchronizing ones on cached words chosen so that none parks, each
       with fast partners and with every partner at its budget, where the
       fast LOAD and FETCH_ADD mix spends its return credits 4 cycles after
       the pulse, and every FETCH_ADD word read back; LOAD-only and
       FETCH_ADD-only streams; a FETCH_ADD-only stream with DRAM command
       credits at their budget of 10 cycles
     - review findings 1 and 5
   * - ``random``
     - uniformly random addresses from every port in every cycle, DRAM
       returns out of order; synchronizing requests that are NACKed are
       retried after the stream, because with new input in every cycle the
       base revision replays no fill waiter and the wait table fills
     - review finding 1
   * - ``xcheck``
     - four-state: no output unknown from the release of reset, a LOAD_FE in
       the first cycle after reset
     - review finding 10

The counterexamples of the protocol models (``tests/cases/model_counterexamples.txt``)
are covered as listed below. The models use a tag cache of one way and
tables of two or three entries, so the runs rebuild each case at full size
and sweep its timing where it depends on a fill or a return.

=============================  =============================================================
Counterexample                 Test
=============================  =============================================================
replay_blocked_head_eviction   sync, woken waiter meets an eviction; model test
replay_blocked_head_lock       hazards, requests meeting a fill's install; model test
fill_reservation               nack, every entry held by FULL waiters of one set; model test
table_forward_from_s4          hazards, wait-table changes two requests apart
lock_release_in_flight         fetch_add, request meets the release of a lock; model test
in_replay_bit                  sync, second flip while the head is in replay
in_replay_clear_point          sync, second flip while the head is in replay
tag_forward_three_ahead        hazards, requests meeting a fill's install (one fill a line)
resource_reservation           nack, 64 LOAD_FE misses ahead of plain loads
waiter_link_flops              sync, 16 LOAD_FE then 16 STORE_EF; appends after a wake
wake_pending_picker            replay, flips on four words in consecutive cycles
move_reservation               nack, waiter moved off a fill at the slot limit; model test
=============================  =============================================================

The runs print the figures below, and a run fails when a figure misses its
floor. Most floors sit below the specification's figures, so that they catch
a lost cycle in the crossbars or the credit loops without judging the goal.
Every stream of the workload run is held to the goal of 4.0 requests per
cycle itself, and ``requests_per_cycle``, which the sign-off command judges,
is the lowest of them.

====================================================  ================  ==================================
Figure                                                Run               Floor
====================================================  ================  ==================================
``requests_per_cycle``                                workload          4.0 on the lowest of the run's
                                                                        streams, as the sign-off command
                                                                        judges it. The run also gives
                                                                        the activity for power.
``lockstep_requests_per_cycle``                       workload          4.0
``load_store_requests_per_cycle``                     workload          4.0
``load_store_budget_requests_per_cycle``              workload          4.0
``store_fetch_add_requests_per_cycle``                workload          4.0
``store_fetch_add_budget_requests_per_cycle``         workload          4.0
``load_fetch_add_requests_per_cycle``                 workload          4.0
``load_fetch_add_budget_requests_per_cycle``          workload          4.0
``load_store_fetch_add_requests_per_cycle``           workload          4.0
``load_store_fetch_add_budget_requests_per_cycle``    workload          4.0
``all_opcode_requests_per_cycle``                     workload          4.0
``all_opcode_budget_requests_per_cycle``              workload          4.0
``load_requests_per_cycle``                           workload          4.0
``fetch_add_requests_per_cycle``                      workload          4.0
``fetch_add_budget_requests_per_cycle``               workload          4.0
``random_requests_per_cycle``                         random            2.8, and 2.0 in the
                                                                        replay-priority revision
                                                                        (section 11.5)
``fetch_add_parked_requests_per_cycle``               fetch_add         3.2
``port_to_bank_requests_per_cycle``                   credits           0.9 per port
``wake_to_response_cycles``                           replay            at most the DRAM round trip + 16
``barrier_requests_per_cycle``                        barrier_hotspot   none, recorded
``stream_wake_raw_cycles``                            barrier_hotspot   none in the base revision, at
                                                                        most 7 in the replay-priority
                                                                        revision (section 11.6)
``stream_wake_budget_raw_cycles``                     barrier_hotspot   as ``stream_wake_raw_cycles``
====================================================  ================  ==================================

A rate is the number of request flits accepted at the network ports per core
cycle. The mixed streams are counted over cycles 6,000 to 10,800 of a stream
of 10,900 requests a port, because the backlog of answers that the response
path holds grows for a few thousand cycles before it settles (specification,
section 10.1). The FETCH_ADD stream at the DRAM credit budget is counted over
2,400 cycles after 600 of warm-up. Both end with requests still queued at
every port. The other streams are counted while the middle 80% of the queued
stream is sent.

3 Scoreboard and reference model
================================

3.1 Scoreboard
--------------

Every request enters the scoreboard when it is queued at its router, in the
order in which that port sends it. It is checked in one of two ways.

=========  ====================================================================
Mode       Check
=========  ====================================================================
exact      the scoreboard's model decides the request at once and gives its
           status and data, which the response must match
free       the opcode, port, tag, status class, NACK and the zero data of
           stores are checked at once, and the test checks the values
           afterwards (a multiset of values read against values written, an
           old-value sequence, or a value that the test derives itself)
=========  ====================================================================

The model decides exact requests in the order in which they are sent. That is
the bank's order wherever a word is used by one port, or by several ports far
enough apart in time, and wherever no request to the word can be overtaken
(the interface chapter, section 8.1). The tests keep every exact word inside
those limits. Fills, lock returns and replays complete at once in this model,
so exact words are warmed into the tag cache or touched only in ways whose
outcome does not depend on when a fill or a replay happens. A word used in
free mode is not predicted again in that run.

The model keeps the memory as 72-bit codewords, the full/empty bit of every
word, the FULL and EMPTY waiter lists of every word in FIFO order, and the
wait-table entries and waiter slots in use, with the reservation of one entry
and one slot for fills (rule D2). A core reset drops every unanswered request
and sets each full/empty bit back to the byte that the DRAM model holds.

3.2 Counters
------------

The counters are compared at the end of every run with the figures below.

=========================================  ===================================================
Counter                                    Expected value
=========================================  ===================================================
PLAIN, SYNC, FETCH_ADD, ERROR              requests sent to the bank while counting was on,
                                           exactly
NACK, ECC_CORRECTED, ECC_UNCORRECTABLE     responses with that status seen for the bank,
                                           exactly
FILL                                       metadata reads seen by the bank's DRAM model,
                                           exactly
PARK, WAKE                                 at least the model's count, at most three times
                                           the bank's requests
WAIT_HIGH                                  at least the model's high-water mark, at most
                                           ``WAIT_ENTRIES``
=========================================  ===================================================

The ecc run also reads the request, NACK, FILL and ECC counters of every bank
after the ECC events of each port and after the uncorrectable FETCH_ADD
returns, so that an event counted in the wrong bank is seen in the phase that
caused it. It reads the two ECC counters again after each of its LOAD streams
with an error in every return. In those streams two responses of one bank's
words leave in the same cycle, one through each read port of the bank's
response buffer, and both must be counted. The testbench counts such cycles
from the responses at the network ports, and the stream fails if it saw
none.

PARK, WAKE and WAIT_HIGH are held to bounds because fills and locks, which the
model completes at once, add parks, replays and entries in the controller.
The testbench holds its own copy of ``WAIT_ENTRIES`` in ``femc_tb_pkg``,
because it may not read a parameter of the design. It must equal the default
of ``femc_bank`` (119 at present), and the nack run derives its table sizes
from it.

3.3 Reference model
-------------------

``model/femc_ref.py`` is a transaction-level model of the controller at its
ports in Python with the standard library only. Given the order in which each
bank decides its requests, it gives every response, the memory and full/empty
bits, the waiter lists in FIFO order, waking, FETCH_ADD locks and combining,
NACK with the reservation of rule D2 and a wait-table size given as a
parameter, ECC outcomes, the error capture and the counters. By default fills,
lock returns and replays happen at once. A model built with explicit events
takes fill returns, FETCH_ADD returns and replays as separate steps placed by
the caller, which is how its own tests work through the second review's cases
1, 2 and 5, the counterexamples of the protocol models and combining. A FILL
or LOCK list replays one waiter at a time, a waiter that moves off it to its
word's list is NACKed when no other slot is free, and a FILL entry exists only
while waiters are parked on the fill. The tag cache is modelled with four ways
(one in the counterexample tests) and least-recently-used replacement, which
affects only the FILL counter and the bits lost in a core reset.

4 Transcript check
==================

With ``+transcript`` the testbench prints one line per accepted request flit
and per delivered response, in cycle order, together with error injections,
resets, register writes and register reads. The lines begin with ``TX``.

``model/check_transcript.py`` replays the requests of each transcript through
the reference model in the order in which they were accepted at the network
ports, and checks that every response agrees with the model in port, tag,
opcode, status and data, that every request got exactly one response, that
no response came without a request, and that the register reads agree. A
request marked free by the testbench is not replayed, and its word is not
predicted afterwards. Requests outstanding at a core reset may go unanswered.
A line that does not parse, or a transcript with no end, fails the check.

The checker's own test, ``tests/test_model.py``, runs the model through the
cases above and shows the checker failing on doctored transcripts: changed
data, changed status, a missing response, a duplicated response, a wrong
counter, an unparsed line, a missing end and an empty log.

5 Running
=========

The simulation targets are in ``tools/sim.mk``, which names the simulators and
their options. The main targets are listed below.

======================  ==========================================================
Target                  Action
======================  ==========================================================
``sim``                 build in Verilator and run the fourteen runs, with times and
                        figures in ``build/tb/summary.txt``
``sim-NAME``            one run
``sim-transcript``      every run with ``+transcript``, checked by the model
``check-model``         the model's and the checker's own tests
``xcheck``              the four-state ``xcheck`` run
``sim-4state``          chosen runs in the four-state simulator, on the base sources
                        or on another copy's file list (section 11.3)
======================  ==========================================================

Four plusargs help diagnosis and change no check: ``+transcript`` prints the
transcript of section 4, ``+dram_trace`` prints every DRAM command, return
and return credit with its cycle, ``+latency_trace`` prints every wake and
every delayed decision that the latency monitor counts, and ``+cost_trace``
prints every event that the cost monitor counts. Two more lower the latency
monitor's bounds (section 6.2).

``+dram_latency=N`` sets the DRAM models' round trip to N cycles in place of
the run's own. The random run draws its round trips from its own range and
is not changed by it. The log of a run with this plusarg names the round trip
it used.

6 Coverage, latencies and mutants
=================================

6.1 Coverage
------------

The sign-off command measures the lines and branches of each level's RTL
that the twelve runs reach, with one figure for all instances of a module,
and needs 90% of each. The figures before and after the cases added for
them are listed below.

==============  ===================  ===================  ===================  ===================
Level           Lines before         Lines after          Branches before      Branches after
==============  ===================  ===================  ===================  ===================
``femc_bank``   99.64% (1105/1109)   100% (1109/1109)     99.32% (438/441)     99.77% (440/441)
``femc_port``   100% (294/294)       100% (294/294)       100% (85/85)         100% (85/85)
``femc``        99.62% (1571/1577)   100% (1573/1573)     99.16% (591/596)     99.83% (593/594)
==============  ===================  ===================  ===================  ===================

The whole runs reach all 422 lines and 140 branches of ``femc_port``
(port-route-9, with the present testbench), and, with the testbench before
its settled streams, 99.82% of the lines (1124/1126) and 99.56% of the
branches (451/453) of ``femc_bank`` (bank-route-11) and 99.88% (1713/1715)
and 99.70% (661/663) of ``femc`` (top-route-13). Besides the
tracker's payload clock below, both the slice and the top leave one branch
of ``femc_bank_decide`` unreached, the NACK of a replayed request that
misses the tag cache while the wait table holds no FILL list for its line
and no free entry (two lines).

The items that were not reached at first are listed below with what was
done about each.

==================================================  =====================================================
Item                                                Outcome
==================================================  =====================================================
``femc_bank_decide``: NACK of a park on a locked    reached in the nack run, where a LOAD meets the lock
word when the LOCK list would take the last free    of the FETCH_ADD just ahead of it while one entry is
entry                                               free; its NACK and the retry's value are checked
``femc_bank_wait_table``: S3 view of an append to   reached in the nack run, where two requests to the
an empty FILL list by the request one ahead         line of a blocked head's own fill arrive while that
                                                    fill is in flight
``femc_ahb_slave``: acknowledge still high while    reached in the core_reset run by core resets of one
the link settles                                    to three cycles at every cycle of a register read;
                                                    the read must return 0 without ERROR
``femc_bridge_core``: core-side write to a word     excluded in the top's configuration: the fabric side
other than CTRL                                     sends a write across only for CTRL, loads the word and
                                                    the write flag together with the request and holds
                                                    both through a fabric reset too; the exclusion also
                                                    takes the reached CTRL arm out of the count
``femc_bank_tracker``: payload clock running        not reached: the gate opens without an enable only
without a payload write                             with ``scan_en`` at 1, which the runs hold at 0
==================================================  =====================================================

6.2 Wake-to-replay and tag-cache decision latency
-------------------------------------------------

The requirements limit the wake-to-replay latency to 7 cycles and the
tag-cache decision to 5 cycles after the bank's input register. The
specification (sections 10.5 and 10.6) counts the wake from the flip in S3,
as cycle 0, to the cycle in which the waiter passes the entry mux, and the
decision from the input register to S3. It gives the counts only for a
waiter or request that no other source holds at the entry mux, and states
that in the base revision every cycle won by new input or a fill return adds
one. It does not say which cycles of a longer wait count against the limit.
The monitor ``femc_tb_latency`` therefore counts as listed below, in every
slice, over every event of every run.

=========================  ============================  ===========================================
Figure                     Counted                       Cycles left out
=========================  ============================  ===========================================
``wake_to_replay_cycles``  from the S3 cycle of a flip   every cycle in which a replay is at the
                           that finds a list of the      entry mux, waiting or passing, because the
                           kind it wakes, to the first   mux then serves new input, a fill return
                           cycle in which a waiter of    or an older replay first
                           that list passes the entry
                           mux
``tag_decision_cycles``    from the cycle a new request  cycles behind older requests in the input
                           is in the slice's input       buffer, and cycles at its head during the
                           register to the cycle of its  start-up quiet time, without a response
                           decision in S3                slot, DRAM credit or tracker entry, or lost
                                                         to a fill return or to the sum write of the
                                                         fetch-and-add unit
=========================  ============================  ===========================================

A flip whose head has already passed the entry mux, and is decided after the
flip, counts 0. The monitor also fails a run when a new request is not in S3
exactly two cycles after it passes the entry mux, and it counts a cycle in
which the head of the input buffer could pass and does not. A run fails at
the first count above its limit. The raw counts, with nothing left out, are
printed as ``wake_to_replay_raw_cycles`` and ``tag_decision_raw_cycles``, and
the longest wait of a request behind fill returns and sum writes as
``tag_decision_lost_cycles``.

Every cycle of a wake is put in one class, and the classes of a wake add up
to its raw count. A cycle in which no replay is at the entry mux is the
bounded class. A cycle in which a replay passes it is counted as a replay
taken, whichever entry it belongs to. A cycle in which the replay at the mux
waits is counted as lost to a fill return, to new input or to the sum's
write slot, or as a cycle without a response slot, DRAM read credit, tracker
entry or DRAM write credit, in that order. The longest raw wake of a run is
printed with its slice, cycle and classes, and so is every wake above the
limit (the first 20 of them).

A cycle in which the replay at the mux lacks a response slot, DRAM credit
or tracker entry while the link partner that returns it is beyond its
budget is also counted as late (section 11.2). The worst raw count less
its late cycles is printed as ``wake_to_replay_in_budget_cycles``, and
every wake with late cycles is printed with both counts. The monitor also
counts the entry-mux passes of the four slices by source, from which the
random run prints ``random_pipeline_entries_per_cycle``.

The monitor reads signals inside the slices, so the sign-off command does
not compile it (section 1.1). It is compiled after ``tb/femc_tb.sv`` in the
same Verilator or four-state build of the simulation targets of section 5.
The worst figures of each run are listed below. They come from the
four-state simulator (``make sim-4state``, seed 1) on the base revision of
the mended RTL and testbench of commit 07bc2cf. The two-state build of the
simulation targets compiled the bench's test sequence, one coroutine of
54 MB of C++, for over 90 minutes on a loaded machine and was stopped, so
``make sim`` was not run at this revision. The sign-off command's own
two-state build of the same bench runs every run, without the monitor
(section 1.1).

====================  ======  ================  ===========  =========  ================  ===========  ========
Run                   Wakes   Wake, bounded     Wake, raw    Requests   Decision,         Decision,    Lost to
                                                                        bounded           raw          fills
====================  ======  ================  ===========  =========  ================  ===========  ========
``opcodes``           0       none              none         328        3                 3            0
``sync``              310     2                 165          1209       3                 11           8
``fetch_add``         404     2                 192          7764       3                 12           3
``hazards``           177     2                 58           1724       3                 33           30
``nack``              1342    2                 228          4214       3                 67           64
``ecc``               0       none              none         661        3                 3            0
``credits``           0       none              none         7760       3                 295          1
``core_reset``        0       none              none         2748       3                 7            1
``fabric_reset``      0       none              none         1617       3                 3            0
``replay``            36      2                 102          488        3                 3            0
``workload``          0       none              none         44032      3                 8            3
``random``            436     2                 486          12404      3                 29           16
``barrier_hotspot``   868     2                 312          5124       3                 10           6
``replay_hold``       24      2                 165          1396       3                 128          3
====================  ======  ================  ===========  =========  ================  ===========  ========

Both limits hold with a margin on the bounded counts, 2 of 7 and 3 of 5. The
requirement counts wake to replay raw, and the base revision meets 7 cycles
only while no new input or fill return competes at the entry mux, since its
entry mux lets new input win (specification, section 10.5). A woken waiter
waited up to 486 cycles at the entry mux in the random run (490 in the
two-state run of the 64-entry revision), and a burst of fill returns held a
new request at the head of the input buffer for 64 cycles in the nack run,
since a fill return always wins the entry mux. The replay-priority revision
is judged on the raw count less the cycles in which a link partner is
beyond its budget (section 11.2).

Each check was seen to fail once on a bound lowered by a plusarg. With
``+wake_replay_bound=1`` the replay run stops at cycle 319 on a waiter of
bank 0 that passed the entry mux 2 counted cycles after its flip. With
``+tag_decision_bound=2`` it stops at cycle 88 on the first request of port 0,
decided 3 cycles after the input register.

6.3 Mutation check
------------------

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic, and needs 26 and 14 of them caught. The results before
and after the checks of this section are listed below.

=====================  ===========  ===========  =====
Draw                   Before       After        Bar
=====================  ===========  ===========  =====
all modules            24 of 30     27 of 30     26
control logic          15 of 20     16 of 20     14
=====================  ===========  ===========  =====

The checks added for the survivors are listed below.

=================================================  ==========  ==========================================
Check                                              Run         Mutant behaviour it shows
=================================================  ==========  ==========================================
ECC event from every port to every bank, error     ecc         ECC event counted in, or captured with,
capture and counters read after each                           the wrong bank
responses of one bank for two ports, released      credits     a response arbiter granting two ports in
together or one cycle apart, every bank and pair               one cycle, so one response is lost
of ports
STOREs only with every port's response credits     credits     a bank taking requests while its own
withheld                                                       response queue is full
DRAM write credits returned 300 cycles late        credits     a STORE taken without a write credit
100 parked addresses in every bank                 fetch_add   wait-table entries up to 99 in every bank
hot counter in every bank with LOADs between       fetch_add   combining walks over lock lists
its FETCH_ADDs
=================================================  ==========  ==========================================

The survivors of the last run are listed below with the reason each one is
left.

=======  ================================================  ==========================================
Mutant   Change                                            Reason
=======  ================================================  ==========================================
6        bit 3 of the syndrome dropped from the            equivalent: the result differs only for
         uncorrectable flag of bank 1's FETCH_ADD          the syndrome 0x08, a single check-bit
         decoder                                           error, which is reported as corrected
11       bit 10 of bank 0's response tag set while its     not seen at a top port: the port unit
         valid is low                                      writes its response buffer only with
                                                           valid, so the idle tag is dropped there
17       bit 0 of the transfer state ignored in the        equivalent: only TRANSFER_ERROR has
         idle arm of the AHB slave's COUNT_EN copy         bit 0 set, and neither arm changes the
                                                           copy (state 3 is never entered)
93       the TRANSFER_ERROR arm skipped for                ``ahb_hrdata`` becomes 0 during the
         ``ahb_hrdata``                                    second cycle of an ERROR response while
                                                           the core side is in reset, and the
                                                           interface chapter does not define read
                                                           data in an ERROR response
99       bank 0's wait-table head rewritten by a           not yet shown: the combining walks of the
         combining walk when the walk does not write it    fetch_add run, hot counters with LOADs
                                                           between the FETCH_ADDs included, never
                                                           give a claim without a head write that
                                                           moves a list
100      bank 0's entry 99 keeps its blocked flag when     time only, as mutant 106 of the slice's
         it is allocated                                   draw below
106      bank 3's claim taken as valid in every cycle      not yet shown: the claimed entry outside
                                                           a walk has not been made to differ from a
                                                           real claim in any response
=======  ================================================  ==========================================

The top's draw was run again after the slice's checks below and still gives
27 of 30 and 16 of 20, with the same survivors. The port unit's own draw
gives 29 of 30 and 19 of 20 with the same testbench. Its survivors were
mutant 11 of the draw over all modules and mutant 91 of the control logic,
both in the separable allocator, which on that revision also served the
response direction. The checks added for mutant 91 are listed below. The
phase of the request allocator cannot be seen at the pins, so each case runs
at four consecutive cycle offsets, and the orders seen must equal those that
the rule of the port unit and top chapter, section 1.3, gives at four
consecutive phases.

=================================================  ==========  ==========================================
Check                                              Run         Mutant behaviour it shows
=================================================  ==========  ==========================================
FETCH_ADDs of ports 0 and 2 to one word of bank 0  credits     91: the request allocator's phase stays
and of ports 1 and 3 to one word of bank 1, sent               odd, so each bank's winners alternate
on the same edges, the order taken from the old                every transfer instead of every second
values against the rule
FETCH_ADDs of ports 0, 1 and 2 to one word of      credits     91: port 2 waits four transfers while
bank 2, each port granted within four transfers                ports 0 and 1 take turns
of the bank and in the order of the rule
=================================================  ==========  ==========================================

Each check fails with its mutant and passes on the RTL. The port unit's
whole sign-off run on port-route-6, with these checks and a check of the
response allocator's order that failed with mutant 11, catches 30 of 30 and
20 of 20.

The response pick of the port unit and top chapter, section 1.3, is checked
in the credits run cycle by cycle. Every port first spends its 16 credits on
responses of one bank, so its pointer rests on the bank after it. Responses
for all four ports then queue in every bank, one to six deep, so that two
buffers hold more than 16 of their 24 entries and two do not, and all ports
open on one edge. From its first pick on, each port must take exactly the banks, and
idle in exactly the cycles, that the rule gives. The testbench derives them
from the pointers, from the pairs' leads counted from the port unit's first
cycle out of reset (one cycle after its reset pin rises, because the unit
registers that pin), and from the entries in use, an entry being freed in the
cycle after its pick. A pick is seen at the pins two cycles after it is made
(section 1.4 of that chapter). Two queue patterns are each opened on an even
and on an odd cycle. The check passes on the RTL and was seen to fail on
copies of the port unit with each of the wrong rules below, in the
four-state simulator. In the first case the rule gives the picks
32330123123232, 23203231231323, 32330123123232 and 23203231231323 to ports
0 to 3 (banks by digit, a dot for an idle cycle), and the picks seen are
listed.

================================================  ======================================================================
Wrong rule                                        Picks seen in the first case, ports 0 to 3
================================================  ======================================================================
no priority for crowded buffers                   12302312323233 0123123323232.3 30123123232323 2301231232323.3
crowded at 16 entries or more                     32320323123132 23233012312323 32320323123132 23233012312323
crowded at more than 8 entries                    32323233012312 23232320323131 32323233012312 23232320323131
================================================  ======================================================================

The wrong rules of the pointers and the leads (pointer never moved, pointer
left on the bank picked, lead not swapped, ports 1 and 3 leading in the
first cycle after reset, a partner picking without regard to its lead, and
the crowded flag taken one cycle early) failed the same check with the
16-entry buffers and were not run again on the 24-entry buffers, whose pick
logic is the same.

A partner allowed to take the bank its lead took is stopped earlier, by the
response buffer's own assertions, and the port unit's pointer after reset is
not seen, because the credits run never has two banks waiting for a port at
its first pick after reset.

The bank slice has its own draw over the slice's modules, run through the
four slices of the top-level testbench. Its bars are the same. Its results
are listed below.

=====================  ===========  ===========  =====
Draw                   Before       After        Bar
=====================  ===========  ===========  =====
all modules            23 of 30     27 of 30     26
control logic          16 of 20     18 of 20     14
=====================  ===========  ===========  =====

Several survivors sit in one wait-table entry or one tag set. Entries are
taken lowest first, but a park in the cycle after another park takes the
highest free entry, so the nack run parks its holding waiters three cycles
apart and then places each case at the entry it needs. The checks added for
this draw are listed below.

=================================================  ==========  ==========================================
Check                                              Run         Mutant behaviour it shows
=================================================  ==========  ==========================================
FETCH_ADD returns with syndromes 0xF1, 0xF2,       ecc         6: a weight-five syndrome counted as one,
0xF4, 0xF8 and 0x8F, which are not data columns                so an uncorrectable return is reported
                                                               as corrected
a blocked head's own fill installed with an empty  nack        19: entry 85 left valid after that
list at entry 85, then the table filled to the                 install, so the reserved entry that a
reserved entry and a miss parked on it                         later fill park needs is taken
a woken head at entry 72 that meets a FETCH_ADD    nack        21: the head is never woken by the
lock, then a miss after four fills replace its                 install of its own fill
line
eight misses on one line during one fill, and      nack        22: entry 96 loses its in-flight flag,
one metadata read required for them                            and further fills of the line start
a woken head at entry 38 that finds its bit        nack        98: the head moves to the next waiter,
wrong and stays ahead of a second waiter                       so the first waiter is never answered
dirty lines of set 124 replaced and read back      hazards     100: dirty bits of set 124 cleared, so
                                                               the full/empty byte is not written back
=================================================  ==========  ==========================================

The four fills of the lock-then-miss case are sent two cycles apart, because
fill installs in consecutive cycles take the same rotating way (section 7).
The survivors of the last run are listed below. None of them changes what the
top ports see, other than the time of a response.

=======  ================================================  ==========================================
Mutant   Change                                            Reason
=======  ================================================  ==========================================
8        link start-up count of 17 cycles instead of 16    not seen at a top port: the port unit's
                                                           own quiet time and the crossbar stage
                                                           hold the first request until after the
                                                           slice's seventeenth cycle
14       data bit 27 in one row of the check code of the   not seen at a top port: the bank marks
         owner's answer                                    its FETCH_ADD answers as not to be
                                                           checked, and the port unit drops their
                                                           check byte
26       the reset of the dirty bits of set 110 written    equivalent at the ports: a dirty bit is
         to set 46                                         used only with its valid bit, and both
                                                           are written together on every tag write
97       the walk reads one waiter more in the cycle in    time only: the extra read takes the
         which it ends                                     waiter files' read port for one cycle and
                                                           its data is dropped, so a picker read
                                                           waits one cycle
106      entry 61 keeps its blocked flag when it is        time only: a stale flag makes a fill
         allocated                                         install wake the list's head, which
                                                           replays, finds its bit unchanged and stays
=======  ================================================  ==========================================

The read tracker grew to 80 entries after these draws (specification,
section 10.4), and the store-data buffer gained 16 flop rows for the
operands of entries 64 to 79. The changed RTL gives changed draws. The
whole runs on commit 4aa0e8e caught 26 of 30 in both the slice's and the
top's draw over all modules, each with one new survivor in those rows: the
slice's mutant 13 never writes them, and the top's mutant 24 writes an
operand into the neighbouring row. The workload run's FETCH_ADD stream is
the only run that keeps more than 64 reads out in a slice, and it added the
same operand every time and never read the words back. It now adds a
distinct operand per request and reads every word back, and both mutants
fail it with 160 wrong sums. The other survivors are those of the tables
above under new numbers (the slice's 14 is now 15, and the top's 11 is now
12). The draws of the whole runs on commit d615dfc are listed below.

=====================  ===========  ===========  =================================
Draw                   All          Control      Survivors
=====================  ===========  ===========  =================================
slice                  27 of 30     18 of 20     8, 15, 26; 97, 106
port unit              30 of 30     20 of 20     none
top                    27 of 30     16 of 20     6, 12, 17; 93, 99, 100, 106
=====================  ===========  ===========  =================================

The whole runs on the layouts of the present RTL (bank-route-11 and
top-route-13, with the port unit's run on port-route-8) draw again, and
their survivors are listed below. The slice's are the same mutants as
above. The top's 13 and 108 are the 11 and 106 of the table above under new
numbers (bank 0's response tag while its valid is low, and bank 3's claim
taken as valid in every cycle). The port unit's 103 holds the condition
``port_pick[port] != 4'b0`` at 1 in the logic of ``port_first``, the
response pick's pointer, so that the pointer is loaded in cycles without a
pick. The credits run, which checks the response pick cycle by cycle, did
not catch it, and the cause was not traced. No test was added for these
survivors.

=====================  ===========  ===========  =================================
Draw                   All          Control      Survivors
=====================  ===========  ===========  =================================
slice                  27 of 30     18 of 20     8, 15, 26; 97, 106
port unit              30 of 30     19 of 20     103
top                    27 of 30     16 of 20     6, 13, 17; 93, 99, 100, 108
=====================  ===========  ===========  =================================

The replay-priority revision's whole runs on bank-replay-3 and top-replay-3
drew, for the slice, 27 of 30 and 18 of 20 (survivors 8, 15, 26; 97, 106,
those of the base slice), and for the top 27 of 30 and 14 of 20,
at its limit (survivors 6, 13, 17; 93, 95, 99, 100, 107, 108). Its 95 and
107 stand beyond the base top's survivors: 95 held
``!(pick_found && (pick_entry == entry))`` at 0 in the logic of bank 0's
``waiting`` flags, and 107 held ``!kind[FIRST + member][1]`` at 0 in bank
1's picker flip vector. The same two mutations survived in this revision's
top on the layouts before, as 95 and 106. Neither was traced further.

6.4 Entry-mux costs
-------------------

Three behaviours of the slice cost cycles of the entry mux or hold a source
there. The monitor ``femc_tb_costs`` counts them in every slice, over every
event of every run, and prints the totals of the four slices as the figures
below. The counts measure the behaviours and have no limit.

=====================================  ==================================================
Figure                                 Counted
=====================================  ==================================================
``lock_rewake_replays``                replays of a head that a lock holds back, woken
                                       by the release of another word's lock and held
                                       back again, with no release of its own word since
                                       it was held back
``lock_rewake_mux_cycles``             cycles that those replays spent at the entry mux,
                                       waiting or passing
``lock_rewake_without_release``        replays of such a head held back again with no
                                       release at all since it was held back (woken by
                                       another source, such as a fill return)
``claim_wait_cycles``                  cycles in which F3 asks to claim its LOCK list and
                                       is refused because the list's head is in replay
``claim_starved_cycles``               those of the cycles above in which the head's
                                       replay has not yet passed the entry mux and the
                                       mux refuses a replay
``write_slot_hold_cycles``             cycles in which the fetch-and-add unit holds the
                                       write slot for its sum
``write_slot_held_cycles``             those of the cycles above in which the entry mux
                                       would have taken a fill return, new input or a
                                       replay without the hold
``write_slot_held_input_cycles``       those of the held cycles in which it was new input
=====================================  ==================================================

A head that a lock holds back is woken by every release of any lock,
because the release carries no search of its word, and a claim waits while
the head of its list is in replay. The write slot is held only after a sum
has waited seven cycles for a cycle without an S4 write. The figures of every
run of the base revision, from the four-state simulator (seed 1) on the
mended RTL, were 0 except the write slot's: the workload run held it for 39
cycles, in 28 of which it delayed new input, without lowering any stream's
rate, and the random run never held it. No run of the base revision
produced a lock re-wake or a claim wait, so those two costs are not measured
by its runs, which do not replay a head onto a locked word while another
lock is released. None of the three moves a requirement's figure in these
runs (workload 4.000 requests per cycle on every stream, random 3.453 in
the four-state run).

7 Not covered
=============

The testbench does not cover the items below.

* No run places a fill return against a forced replay of the
  replay-priority revision on purpose, as in review finding 9's case of
  flips at cycles 0 and 1 with a fill return at cycle 6. The replay run
  places the flips, and ``barrier_hotspot`` brings fill returns at times
  that it does not choose. In the revision's RTL such a fill return passes
  only while every read-tracker entry is busy, and the assertion
  ``replay_first_wins`` checks in every cycle of every run that no new
  input, and no fill return while an entry is free, passes a forced
  replay. The assertion failed the replay run on a copy, run from the
  build folder, whose input ready ignored the forced replay.
* The wake-to-replay and tag-cache decision latencies and the entry-mux
  costs are measured only by the simulation targets, because the sign-off
  command's testbench may not read signals inside the design. The
  exception is the raw wake count of ``barrier_hotspot``'s own barrier
  words, taken at the DRAM pins (section 11.6).
* Fill installs in consecutive cycles to one full set take the same
  rotating way, so the first installed line is replaced at once and its
  waiters need a second fill. This costs time only and is not checked.
* Order between ports in one cycle, and every case that the interface chapter
  leaves free, is checked only by multisets, sequences and exactly-once rules.
* Whether a fill's entry still counts while its last waiter moves off it is
  free, so the nack run places its last park and its NACK on a cached line
  rather than checking that case.
* Different values of ``WAIT_ENTRIES`` are not run, because the testbench may
  not override a parameter.
* Scan shift and ``scan_out`` are not exercised. ``scan_en`` is held at 0.
* ``ahb_hrdata`` is not checked while no read is in its data phase.
* Only the random run returns DRAM reads out of issue order (round trips of 40
  to 64 cycles). The other runs use one fixed round trip.
* The reference model completes fills and replays at once, so it checks only
  transcripts of words whose outcome does not depend on their timing.

8 Own layout checks
===================

Three scripts check the layout targets that the sign-off command does not
measure. Each prints PASS or FAIL for every item and exits with 1 when any
item fails. A database, report or view that is missing fails its item.

8.1 Clock report
----------------

``flow/clock_report.tcl`` runs in the router's session with the
environment of a flow stage (``LEVEL``, ``BUILD_DIR``, ``FLOW_DIR``,
``PLATFORM_DIR``, ``THREADS``, ``SDC_FILE``, ``BLOCK_LEFS`` and
``BLOCK_LIBS``), at the corner named by ``CORNER`` (SS or FF, one corner a
session). It reads ``build/LEVEL/final/final.odb`` with ``final.spef``, or
the database of the stage named by ``REPORT_STAGE`` (``cts``, ``place``)
with estimated parasitics, and writes
``build/LEVEL/STAGE/reports/clock_CORNER.rpt``. The partitions are run
first, because the top reads their reports of the stage named by
``PARTITION_STAGE`` (``final`` unless set).

For every clock the report gives the insertion delay (least, mean and
greatest) at the registers and at the register files, and the timer's setup
and hold skew between related registers. The items are listed below.

=========================================  ====================================================
Item                                       Rule
=========================================  ====================================================
every sink has a propagated arrival        each register and macro clock pin has an arrival
                                           from its clock
insertion of PARTITION (top)               the partition's report exists for the same corner
                                           and gives its mean insertion at the registers
INSTANCE against the top's registers       every top register on ``core_clk`` that drives or
(top)                                      is driven by one of the instance's pins lies within
                                           30 ps of the partition's arrival
INSTANCE against the top's mean arrival    the partition's arrival lies within 30 ps of the
(top)                                      mean arrival at the top's registers on ``core_clk``
INSTANCE against OTHER (top)               the arrivals of two partitions that share a net
                                           differ by 30 ps at most
``u_bankN`` talks to ``u_port`` (top)      the slice shares a net with the port unit
=========================================  ====================================================

The bound and the partition's arrival are defined in the constraints
chapter, section 7. The environment variable ``BALANCE_LIMIT`` can only
lower the bound. A partition's own report measures its insertion behind the
driver that its constraints put on the clock port, so the balance table also
lists the top's slew at each partition's clock pin, and the report shows the
clock tree path of each partition's timing view, which grows with that
slew.

8.2 Routed layout
-----------------

``scripts/check_routed.py LEVEL...`` reads ``build/LEVEL/final/final.def``
(``--def FILE`` names another for one level). The items are listed below.

=========================================  ====================================================
Item                                       Rule
=========================================  ====================================================
wires on every net with two or more        the DEF is routed, so that the items below do not
connections                                pass on an empty layout
every via known                            each via is defined in the DEF or the technology
signal and clock wires at or below M6      no wire or via of a signal or clock net above M6 in
(M7 at the top)                            a partition or above M7 at the top
no cell, signal wire or via, supply wire   nothing overlaps the slice's notch (308.256 to
or via, or pin in the notch or keep-out    338.256 um in x, 0 to 30 um in y) or the top's
                                           monitor keep-out (363.12 to 393.12 um, 0 to 30 um)
                                           on any layer
pin sides and bands, pin layers            as the floorplan check judges them at placement
routed utilization                         cells, taps and register files of a partition over
                                           its area less the notch, at most 78%
a buffer within 10 um of each port         every signal port but a clock meets exactly one
                                           buffer, placed within 10 um of its pin (Manhattan,
                                           pin to cell origin); a port that only tie cells
                                           drive is exempt; at the top, a port joined straight
                                           to partition pins passes when each of those pins
                                           passes in its partition's routed DEF
=========================================  ====================================================

A wire counts at its layer's default width, or at its own width on a supply
net. A signal wire runs on by half its width past its end points, a supply
wire ends flush, and a via counts as the box around its cuts and
enclosures. Shapes that only touch the edge of a keep-out pass. Fill and
decap cells are left out of the utilization, and the partitions at the top
are left out of the cell item. The 60% target of RTL freeze is judged on the
synthesized area at placement by the floorplan check.

8.3 Static drop split
---------------------

``scripts/ir_split.py`` reads ``build/signoff/LEVEL/report.json`` of a whole
sign-off run at each level (``--reports DIR`` names another folder and
``--report LEVEL=FILE`` one file). It runs no analysis. The items are listed
below.

=========================================  ====================================================
Item                                       Rule
=========================================  ====================================================
share in the limits                        each level's limits file sets ``ir_drop_pct``
shares add up within the rail limit        the top's share and the largest partition share add
                                           to 3% at most
register files at 4 mW                     ``[power] macro_mw`` of the bank slice's limits
                                           gives 4 mW for both register files
register file power in the run             the slice's ``macro_power_mw`` is at least 28 mW
                                           (seven files)
ir_drop_pct within its share               the level's figure is present and within its share
drop of each rail                          the report gives ``drop/VDD`` and ``drop/VSS``
VDD and VSS: top and worst partition       the top's drop and the worst partition's drop on the
                                           rail add to 3% at most
=========================================  ====================================================

8.4 Flat static drop
--------------------

The sign-off command's drop check at the top feeds each partition's whole
current into its grid at one node, and its worst drop lies on that node.
``scripts/ir_flat.py`` (``make check-ir-flat``) measures the drop that the
top's grid and the partitions' grids give together, with every partition
cell drawing its own current. ``scripts/flatten_def.py`` writes one DEF
from the top's routed DEF and each partition's, with the partitions' cells
and supply wiring moved to their instances' places, and a zero-power probe
cell on the partition's M6 under each of the top's M6 to M7 vias.
``flow/ir_flat.tcl`` then runs OpenROAD's grid analysis on VDD and on VSS,
one session each.

Every cell draws the total power that the whole sign-off run of its own
level gives it (``build/signoff/LEVEL/power/instances.tsv``), and each
register file 4 mW more, as the sign-off runs count them. The sources are
the top's M7 pin shapes at 0.7 V. Resistances come from the platform's
RC file at each layer's default width, because the analysis adds its
timer's own power to every cell with a Liberty view, so none is read.

==========================================  ===================================================
Item                                        Rule
==========================================  ===================================================
inputs, power reports                       every DEF and report is present and every line parses
every cell in the power report              each cell of each level has a power row of the same cell
power matched                               at most 1 uW of a report falls on no cell
OpenROAD session                            exit 0, no warning or error, every shape connected
layer resistance                            every layer and cut from M1 to M7 has a resistance
every powered cell in the voltage file      no powered cell is missing from the voltages
worst drop within 3%                        the worst cell on the rail, all levels together
top grid's share within 1.5%                the worst probe at a partition's pins
==========================================  ===================================================

On bank-route-11, port-route-8 and top-route-13 the check applied
430.4 mW, the top's own figure, to 539,862 cells, and passed. Its two grid
sessions took about 10 minutes on four threads. Every level's cells drew
the power of that level's whole sign-off run. The worst drop was 1.50%
(10.5 mV) on VDD and 1.58% (11.1 mV) on VSS, both on a slice's 64 x 64
register file, and the top grid's share at the partitions' pins 0.43% and
0.44%. The port unit's cells dropped 0.42% and 0.46%, and the top's own
cells 0.46% and 0.49%.

On the earlier build of runs bank-route-5, port-route-4 and top-route-5
(390.9 mW, 11.6 minutes and 7.9 GB on four threads; 1.50% and 1.58%), the
same method run on the slice alone gave the slice's own sign-off figure
(4.16 mV on VDD). In the slice's own run its M6 pins are ideal sources,
and in the flat run current reaches them only at the top's vias, 10.8 um
apart, so the slice's share of the flat drop (its register file at
10.5 mV against 4.1 mV alone) is larger than its own run shows.

The check leaves out dynamic drop, the chip's grid above M7, and glitch
power. It matches power to cells by name and cell, so it can't prove that
the partition layouts are those that the top was built with. The register
files are tied to one node each in the analysis, so their figure is an
average over their rails.

8.5 Bad inputs
--------------

Each script was run once on an input that must fail, with the results below.

=========================================  ====================================================
Input                                      Result
=========================================  ====================================================
clock report on the placed top, partition  every balance item fails (no tree, so arrivals
reports of the placed partitions           spread over nanoseconds), the sink item passes
clock report on the placed top without     both insertion items and every balance item fail
the partitions' reports
``tests/cases/routed_bank_faults.def``     all 11 items fail, as the comment at the head of the
                                           file lists
``tests/cases/ir_split_*.json``            3 items fail: the slice's VDD drop of 1.7% over its
                                           share, VDD at 1.4% + 1.7% = 3.1%, and 20 mW of
                                           register file power
``tests/cases/ir_flat_cut/`` (a slice      the VDD session fails: the slice's flop is
whose VDD M5 strap has no via to M6)       unconnected (PSM-0069), and the check stops
=========================================  ====================================================

8.6 Results
-----------

The tables of this section come from runs bank-route-11, port-route-8 and
top-route-13 (``make check-clocks``, ``make check-routed``). Every clock
balance item passes at SS and FF. The worst gaps are 19.2 ps (SS,
``u_bank2`` against the top's registers), 15.8 ps (SS, ``u_bank0`` against
the top's mean arrival) and 21.5 ps between a slice and the port unit (FF,
``u_bank1``). The clock insertion at the registers is listed below in ps.

==================  ==========  ===========  ==========  ===========
Sinks               SS mean     SS spread    FF mean     FF spread
==================  ==========  ===========  ==========  ===========
femc_bank           438.3       55.2         234.4       33.6
femc_bank files     429.7       12.9         231.4       7.3
femc_port           522.0       58.4         291.0       32.9
femc, core_clk      777.7       42.6         423.7       29.3
femc, fabric_clk    164.2       5.3          85.6        3.3
==================  ==========  ===========  ==========  ===========

The arrival of each partition's registers at the top (the top's arrival at
the clock pin, midway between early and late, plus the partition's own mean
insertion) is compared below with the mean of the top registers that share
a net with it, at SS.

==========  ===========  ===========  ==================  ==========
Instance    At pin       Arrival      Top registers mean  Worst gap
==========  ===========  ===========  ==================  ==========
u_bank0     323.6        761.9        754.2               18.4
u_bank1     326.0        764.3        753.3               15.0
u_bank2     323.8        762.1        762.1               19.2
u_bank3     340.5        778.8        773.5               7.0
u_port      257.6        779.6        776.9               7.1
==========  ===========  ===========  ==================  ==========

The slices' views give a clock tree path of 453.5 to 528.8 ps at SS and the
port unit's 524.4 to 590.0 ps, against their own mean insertion of 438.3
and 522.0 ps. The top's clock trim therefore places each partition by its
own mean insertion, as this check does (run record "Top clock trim on the
clock check's measure, top-route-12", section 2).

The routed check passed every item at every level, with a routed
utilization of 76.8% in the slice and 77.6% in the port unit. The port
buffer item judged 538 ports in the slice, 2,147 in the port unit and
2,025 at the top, 1,856 of them through a partition's buffer.

The static drop split reads whole sign-off reports; its result is given in
the README with the top's whole run.

9 Scan shift
============

Every scan flop of the controller is a kit SDFH or SDFL flop whose QN output
drives SI of the next stage. Each stage therefore inverts the bit it passes
on, and a chain of odd length returns its pattern inverted. The flow orders
the flops of each level into chains by place and writes the chain list
``build/LEVEL/place/chains.txt`` (a ``chain N CLOCK LENGTH`` line for each
chain, followed by its stages in order) and the clock edge of every flop in
``scan_flops.tsv`` beside it. The scan shift test takes the length, stage
order, clock edges and inversion of every chain from these two files, and the
netlist of the level must shift accordingly.

9.1 Chains
----------

The chains at each level's scan ports are listed below. At the top, bits 0 to
35 are the partitions' own chains, reached through the top's ports.

=============  ========================  =====================================  ==============
Level          Scan bits                 Chains                                 Clock
=============  ========================  =====================================  ==============
``femc_bank``  7:0                       chains 0 to 7 of the slice             ``clk``
``femc_port``  3:0                       chains 0 to 3 of the port unit         ``clk``
``femc``       7:0, 15:8, 23:16, 31:24   chains 0 to 7 of ``u_bank0`` to        ``core_clk``
                                         ``u_bank3``
``femc``       35:32                     chains 0 to 3 of ``u_port``            ``core_clk``
``femc``       37:36                     two chains of the top's own flops      ``core_clk``
``femc``       38                        one chain of the top's own flops       ``fabric_clk``
=============  ========================  =====================================  ==============

9.2 Testbench
-------------

``scripts/scan_shift.py`` copies the netlist, the chain list and the flop list
of one level into ``build/scan/LEVEL_STAGE/inputs`` and writes the files below
next to them. The hand-written testbench ``tb/scan/scan_shift_tb.sv`` includes
the three ``.svh`` files.

===================  ==========================================================
File                 Contents
===================  ==========================================================
``scan_chains.svh``  number of chains, and the length, latency and inversion of
                     each, from the chain lists
``scan_dut.svh``     the level's netlist as ``dut``, bound as in the next table
``scan_probes.svh``  a read of every listed stage's QN by its instance name
``cells.v``          the platform's cell models of every cell type in the
                     netlists, with LVT and SLVT cells as renamed copies of the
                     RVT models
``files.f``          the file list: ``cells.v``, the clock gate and register
                     file models of ``rtl/models``, the netlists and the
                     testbench
===================  ==========================================================

At the top, the partitions' netlists of the same stage are added, so the top
runs flat and every chain is driven and observed at the top's own ports. The
netlists start with every flop and register file unknown, and the cell models
run without their specify blocks. The ports are driven as listed below for the
whole run.

==================================  ===========================================
Port                                Value
==================================  ===========================================
``scan_en``                         1 from time 0
``clk``, ``core_clk``,              one 100 MHz clock (10 ns), the same for
``fabric_clk``                      every clock port
``rst_n``, ``core_rst_n``,          0 (asserted), or 1 with ``SCAN_RESET=1``
``fabric_rst_n``
``scan_in``                         the stimulus below, changed 1 ns after each
                                    rising edge
every other input                   X
==================================  ===========================================

The resets need no bypass in shift. The kit's scan flops have no asynchronous
clear, and the reset synchronizers (``femc_reset_sync``) and the flops beside
the partitions' reset pins are ordinary flops in the chains. A reset acts only
through D, which the scan multiplexer ignores while ``scan_en`` is high, so
either reset value must leave the shift unchanged. The functional inputs are
held at X, so any path from them into a chain would reach ``scan_out`` as an
unknown.

The run has three phases of N + 16 cycles each, where N is the latency of the
longest chain. In the pattern phase a one walks across ``scan_in``, then a
zero, for twice the number of chains in cycles, and each chain then gets a
pseudo-random stream of its own (xorshift32, seeded from the chain number and
``SCAN_SEED``). An all-zeros phase and an all-ones phase follow. Chains of
equal length are told apart only by their different streams.

9.3 Checks
----------

``scan_out`` is sampled 1 ns before each rising edge. In every cycle from the
one in which a chain has filled to the end of the run, its ``scan_out`` bit
must equal the bit driven one latency earlier, inverted when the chain's
length is odd. A mismatch or an X fails the chain. The latency of a chain of
rising-edge stages equals its length. A falling-edge stage catches its bit
half a cycle after the rising edge, so it adds no cycle behind ``scan_in`` or
a rising-edge stage, and one cycle behind another falling-edge stage. The
current netlists contain SDFH flops only, so this rule was run only on a small
hand-made netlist of eight chains with mixed edges, which is not kept.

The QN of every listed stage is also read by name in the last 16 cycles of the
pattern phase and in the last cycle of the all-zeros phase. Stage k (counted
from 0) must hold the bit that reached it through k + 1 stages, inverted
k + 1 times. The all-zeros fill leaves alternate stages at 1, which shows any
two listed stages an odd distance apart in the wrong order. The random cycles
show an even distance, and a pair of stages escapes them with a chance of
1 in 65,536. This read matters because two stages of one chain exchanged in
the netlist keep its length and inversion, and can't be seen at ``scan_out``.

A run passes when the log ends in ``SCAN PASS`` and the simulator exits with
0. The log gives a line for every chain with its length, latency, inversion,
the cycles in which it showed X while filling, the cycles checked and the
errors.

9.4 Running
-----------

The targets are in ``tools/scan.mk``, which holds the simulator's command
line. Each run uses one simulator thread and appends its level, stage, verdict
and run time to ``build/scan/summary.txt``. The targets are listed below.

================================================  =============================================
Target                                            Action
================================================  =============================================
``make scan-shift LEVEL=L``                       the final netlist
                                                  ``build/L/final/final.v``
``make scan-shift LEVEL=L SCAN_STAGE=place``      the placed netlist ``build/L/place/place.v``
``make scan-shift-all``                           the final netlists of all three levels
``make scan-shift-faults``                        the faults of section 9.5 on the slice, each
                                                  of which must fail
================================================  =============================================

The chain list and flop list are read from the stage's own folder when the
flow writes them there, and from ``place/`` otherwise, because the later
stages do not change the chains. A placement run after the final netlist was
written replaces them, so the script prints a note when the chain list is
newer than the netlist under test.

9.5 Check on bad inputs
-----------------------

``scan_shift.py`` can put one fault into its copies of the inputs. The faults
of ``make scan-shift-faults`` were run on the final netlist of bank-route-11,
and every one failed as listed below.

=============================================  ==============================  ==========================================
Fault                                          Option                          Result
=============================================  ==============================  ==========================================
SI nets of stages 100 and 105 of chain 2       ``--swap-si 2 100 2 105``       chain 2 fails from its first filled cycle
swapped, which leaves a chain of 3,448                                         (5,202 errors), the five looped stages
stages and a loop of five                                                      read X
SI nets of stage 100 of chains 0 and 1         ``--swap-si 0 100 1 100``       chains 0 and 1 fail (1,728 errors
swapped, which crosses two chains of equal                                     each)
length
chain 5 listed one stage short (3,452)         ``--drop-stage 5``              chain 5 fails (5,216 errors, one an X)
stages 40 and 41 of chain 3 exchanged in the   ``--swap-listed 3 40 41``       20 stage errors, ``scan_out`` passes
list
stages 40 and 42 of chain 3 exchanged in the   ``--swap-listed 3 40 42``       20 stage errors, ``scan_out`` passes
list
=============================================  ==============================  ==========================================

The SI fault on stages 10 and 20 of the top's chain 38 failed the run of the
placed flat top of an earlier layout in the same way (2,504 errors on chain
38, 465 stage errors). It was not run on top-route-13, whose build keeps no
placed netlist.

9.6 Results
-----------

The results of the runs on bank-route-11, port-route-8 and top-route-13 are
listed below. Run times are wall-clock times of compile and run together,
with one simulator thread.

=============  ======  ======  =======  =======  =============  ======
Level          Stage   Chains  Stages   Cycles   Run time       Result
=============  ======  ======  =======  =======  =============  ======
``femc_bank``  final   8       27,622   10,407   13 s           pass
``femc_port``  final   4       20,037   15,078   7 s            pass
``femc``       final   39      132,459  15,078   110 s          pass
=============  ======  ======  =======  =======  =============  ======

The run time of the flat top depends on the load of the machine (a second
run took 151 s), and its simulation needed up to 4.5 GB. The slice's final
netlist also passes with the resets held released (``SCAN_RESET=1``, 16 s).
The placed netlists were not run on these layouts, whose builds keep none.

9.7 Not covered
---------------

The scan shift test leaves the items below to other checks.

* Timing. The runs are zero-delay, without SDF, so hold along the chains and
  the 10 ns shift period are left to timing analysis. The simulator keeps a
  bit launched on a clock edge from reaching a flop whose clock arrives
  through buffers on the same edge. A simulator that does not will report
  false mismatches on a netlist with a clock tree.
* Capture. ``scan_en`` stays high, so the D paths, the clock gates' functional
  enables and the change of ``scan_en`` between shift and capture are not
  exercised.
* The register files, which are in no chain.

10 Flat timing
==============

The sign-off command times the top with each partition as a macro, from the
partition's Liberty view, so paths inside a partition are never seen with
the clock arrival, slews and loads that the top gives them. The flat check
times the whole controller at once. It reads the final netlist of every
level, links the top with the partitions' netlists in place of their
macros, and reads the top's extracted parasitics and each partition's
parasitics once for every copy (``read_spef -path``). Clocks are propagated
through the top's tree and on through each partition's own tree.

10.1 Runs
---------

``flow/flat_timing.tcl`` runs in the router's session, one corner a session
(``CORNER`` is SS or FF), with both modes loaded as two scenes. The modes
are those of sign-off: ``constraints/femc.sdc`` read with ``MODE`` set to
``func`` and to ``shift``, after ``::clock_tree_built`` is set. The register
files have a typical view only, and only the bank's constraints derate them,
so the script sets the same 10% derates on them in both modes.

``make flat-timing`` copies the final netlist and parasitics of the three
levels and the partitions' abstracts and views into ``build/flat/inputs``,
and runs the sessions below, one thread each. It never starts the flow, so
the final files of every level must exist. The partitions and the top with
views are timed first, so that the flat summary can show their figures in
columns beside each copy. Only the two flat sessions decide the result.

=====================================  ======================  ==========================
Session                                Constraints             Output
=====================================  ======================  ==========================
each partition alone, SS and FF        the partition's own     ``build/flat/PARTITION/``
top with the partitions' views, SS     ``femc.sdc``            ``build/flat/femc_views/``
and FF
top flat, SS and FF                    ``femc.sdc``            ``build/flat/femc/``
=====================================  ======================  ==========================

Each session writes ``CORNER/summary.txt`` with one table for each mode,
``units.tsv`` with the same figures, the path reports ``MODE.setup.rpt`` and
``MODE.hold.rpt``, the 20 worst paths through a partition boundary
(``MODE.boundary_setup.rpt``, ``MODE.boundary_hold.rpt``), the constraint
check (``MODE.check_setup.rpt``) and the annotation report
(``parasitics.rpt``, with the loaded nets among them in
``unannotated.rpt``).

10.2 Summary table
------------------

The rows of the summary are listed below. The worst slack is given inside
each unit (from and to cells of one partition copy, or of the top's own
cells) and for paths through the input and output pins of each copy.

=============================  ================================================================
Row                            Content
=============================  ================================================================
worst slack, TNS               worst setup and hold slack and their sums over failing endpoints
failing endpoints              endpoints with negative slack (counted up to 10,000 a group)
state                          met, pending (listed in ``flow/pending``) or FAIL
from input ports, to output    worst slack of paths from the level's inputs or to its outputs
ports
inside UNIT                    worst slack of paths that start and end in the unit
into, out of INSTANCE          worst slack of paths through the copy's input or output pins
setup alone, hold alone        the partition timed alone, or the top timed with the views for
                               the top's own cells, its ports and all paths
loaded nets unannotated        drivers without parasitics whose net reaches another pin or port
unloaded drivers unannotated   drivers of nets with no load, counted only
unconstrained endpoints        endpoints that ``check_setup`` names and to which no path is timed
endpoints bounded only         register inputs reached only through ``set_max_delay`` (the first
                               stages of the reset synchronizers), counted only
inputs that drive nothing      unused input ports, which ``check_setup`` also names, counted only
=============================  ================================================================

10.3 Pass rule
--------------

A flat session fails, and ``make flat-timing`` exits with 1, on any of the
following:

* negative setup or hold slack in either mode that no row of
  ``flow/pending`` covers,
* a loaded net without parasitics,
* an unconstrained endpoint,
* a session that stops before its summary is written, or a line of the
  annotation or constraint report that the script does not read.

A pending row of this check has the key ``femc:flat:ITEM``, where ``ITEM``
is ``setup/MODE/CORNER`` or ``hold/MODE/CORNER`` and may contain ``*``, and
then a reason. ``femc:flat`` alone covers every item. A row of this check
without a reason stops the session. The summary ends with PASS, with OPEN
and the pending items, or with FAIL and the reasons.

10.4 Not covered
----------------

* The typical corner, which sign-off also times, and a second RC set, which
  the kit does not have.
* Crosstalk. Coupling capacitance is counted to ground.
* Whether a pending row still covers a failure. A row is read per corner,
  and nothing reports a row that no longer matches.

10.5 Results
------------

The flat runs of top-route-14 (on bank-route-11 and port-route-9) are
listed below in ps, for the functional mode. Shift mode meets setup by
508.9 ps and hold by 4.2 ps at SS.

==========  ============  ============  ====================================
Corner      Setup         Hold          Worst path
==========  ============  ============  ====================================
SS          -6.0          +4.2          setup from ``u_bank3`` to the DRAM
                                        write-data ports, hold into
                                        ``u_bank3``
FF          +187.3        +4.9          hold inside ``u_port``
==========  ============  ============  ====================================

The setup miss at SS covers five paths (TNS 12.1 ps) from ``u_bank3``'s
DRAM write-data registers, each behind five hold buffers of the slice's eco
stage, to the die's ``dram_wr3_data`` ports; ``u_bank2``'s paths meet by
0.5 ps. The top timed with the partitions' views gives those ports
+55.6 ps. The miss stands in ``flow/pending`` as a listed miss, and the run
ends OPEN rather than failing. On top-route-13 the same slices met flat
setup by 8.9 ps at SS. The worst paths inside the partitions have the slack that
each partition has when timed alone. The replay-priority revision's flat
run (``make eco-flat-timing``) gives the same setup miss at SS, hold
+3.9 ps at SS and +4.9 ps at FF. In top-route-5, before the port registers
were placed at their pins, the flat run missed setup by 8.0 ps on
``net_rsp0_flit[1]`` out of the port unit.

11 Replay-priority revision
===========================

In the replay-priority revision a replay that has lost the entry mux four
times in a row goes first (specification, section 9), and the
wake-to-replay limit of 7 cycles is judged on the raw count. The revision
is simulated from the copy that ``make eco-source`` makes in
``build/eco/source``, with the RTL patch and then the testbench patch
applied. The testbench patch changes four checks, listed below, and adds
the wait-table cases of section 11.8.

=====================================  =========================================  ===============================
Check                                  Base revision                              Replay-priority revision
=====================================  =========================================  ===============================
wake to replay, latency monitor        bounded count at most 7                    raw count less the late cycles
                                                                                  (section 11.2) at most 7
wake to replay, DRAM pins              printed                                    raw count at most 7
(``barrier_hotspot``)
tag decision                           cycles lost to a fill return or a sum      also those lost to a replay
                                       write left out                             that has lost four times
``random_requests_per_cycle``          at least 2.8                               at least 2.0 (section 11.5)
=====================================  =========================================  ===============================

11.1 Runs
---------

Two runs were added for the revision. Both pass on the base revision,
where the monitor judges only the bounded count, and both are in the
simulation targets' list of runs but not in the design description.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Contents
   * - ``barrier_hotspot``
     - Four rounds of 320 cycles in which every port sends one request in
       every cycle, to each bank in turn, so that every bank has new input
       in every cycle. Each port parks LOAD_FE and STORE_EF waiters on its
       own word of the bank's barrier line and flips it, ports 0 and 1 wait
       for full and ports 2 and 3 for empty on a fifth word of the line,
       STORE_FULL misses to new lines of eight sets keep fill returns coming
       back, and FETCH_ADD sums return while each bank takes twelve STOREs
       in a row, so they wait for the write slot. The fifth words are
       checked as multisets of the values written and read, and every other
       response by the model. The raw wake counts of the ports' own words
       are also taken at the DRAM pins (section 11.6). Two more phases park
       40 LOAD_FE waiters on the empty words of five cached lines in every
       bank and run a LOAD and STORE stream over all banks at the round trip
       of 64 cycles, once with fast partners and once with every partner at
       its budget. From cycle 6,000 of the stream, once its backlog has
       settled, a STORE_EF in the stream flips one waited word every 15
       cycles, each bank in turn, and the raw counts of these 160 wakes are
       taken at the DRAM pins as well.
   * - ``replay_hold``
     - Each port streams one request per cycle into its own bank around a
       STORE_EF that flips a word with one parked LOAD_FE, so the woken
       waiter reaches the entry mux with new input behind it. Each case is
       swept over the number of requests ahead of the flip, one count per
       bank, so that the waiter's fourth loss falls just before or just
       after the cycle in which the write slot is held or a resource has
       run out.

The cases of ``replay_hold`` are listed below. In every case but the
first a resource runs out only because the testbench holds a link partner
beyond its budget, and the phase names the partner and the budget.

=======================  ====================================================  ==========
Case                     Set-up                                                Requests
                                                                               ahead
=======================  ====================================================  ==========
sum write slot held      a FETCH_ADD ahead of the STOREs, its sum returning    24 to 31
                         while S4 writes in every cycle
response slots short     response credits withheld at every port for 150       30 to 33
                         cycles, STOREs
read credits short       DRAM command credits returned 80 cycles after each    8 to 11
                         command, LOADs
write credits short      the same, STOREs                                      5 to 8
tracker entries short    DRAM round trip of 200 cycles, LOADs                  70 to 73
=======================  ====================================================  ==========

The counts depend on the pipeline's timing. Each range was cut from a wider
sweep so that the waiter's fourth loss falls on both sides of the cycle in
which the slot is held or the resource runs out. A change of the slice's
timing can move that cycle out of the range, and the case then passes
without showing anything, which ``+latency_trace`` makes visible.

11.2 Link partners beyond their budgets
---------------------------------------

The specification's section 9.3 derives the bound of 7 cycles with new
input in every cycle and fill returns and sum writes competing, while the
link partners keep their budgets (interface chapter, section 6.3). Beyond
them, it states, each missing credit or entry adds the cycles until the
link partner returns one. The requirement judges the raw count with new
input in every cycle and fill returns and sum writes competing, and names
no partner that holds credits or data beyond those budgets.

Each partner model marks the cycles in which it owes something for longer
than its budget, as listed below with the cycles that ``replay_hold``
holds it for.

===========  ==========================================  =======  ============
Partner      Owed                                        Budget   Held in
                                                                  ``replay_hold``
===========  ==========================================  =======  ============
router       a response credit                           13       150
DRAM model   a read or write command credit              10       80
DRAM model   a read return, leaving out the cycles       64       200
             without a return credit
===========  ==========================================  =======  ============

The latency monitor counts a cycle of a wake as late when its class is a
missing response slot and a router is late, or a missing DRAM read credit,
write credit or tracker entry and the DRAM model of its own slice is late.
The monitor takes its slice's number from its instance name, because the
slice holds none. A wake with late cycles is printed with its raw count,
its late cycles and the count within the budgets, and the worst count
within the budgets of a run is printed as
``wake_to_replay_in_budget_cycles``. The replay-priority revision judges
the limit of 7 on that count. A wake without late cycles, which is every
wake of every run but the four stall phases of ``replay_hold``, is judged
on its raw count, and so is every in-budget cycle of a late wake. The
sum's write slot holds no partner, so that phase is judged raw.

11.3 Running
------------

The runs were made in the four-state simulator with seed 1 and two
threads, one revision at a time, with the commands below.

====================  ========================================================================
Sources               Command
====================  ========================================================================
base                  ``make sim-4state SIM_THREADS=2 SIM_4STATE_TESTS="..."``
replay priority       ``make eco-files``, then ``make sim-4state SIM_THREADS=2
                      SIM_4STATE_TESTS="..." SIM_4STATE_FILELIST=build/eco/source/files.f
                      SIM_BUILD=build/eco/tb``
bad input             ``make eco-limit-fault``
====================  ========================================================================

``SIM_4STATE_TESTS`` held the twelve runs of section 2 and the two runs
above. The fourteen runs took 15 to 16 s of wall time for each revision,
with the two revisions run side by side. The target passes no further
plusargs, so the counts of wakes above 7 cycles come from the simulator
command of the same runs repeated with ``+latency_trace`` added, which
changes no check.

11.4 Results
------------

Both revisions pass every run in the four-state simulator with seed 1, on
the RTL and testbench of commit 68ded5b (run record "Settled mixed streams
and port-route-9"), and every figure of this section was counted there.
Every response of both revisions matched the scoreboard, and ``xcheck``
passed in both revisions. The transcripts of ``barrier_hotspot``,
``replay_hold`` and ``random`` passed the model's check (section 4) in both
revisions on commit 07bc2cf and were not checked again on this commit. The
wakes of each run are listed below. ``opcodes``, ``ecc``, ``credits``,
``fabric_reset`` and ``workload`` have no wake in either revision.
``barrier_hotspot`` counts the 320 wakes of its stream phases with its
rounds'.

===================  =====  =======  ====  =====  =======  ====  =======  ======  =======
Run                  Base                  Replay priority
-------------------  --------------------  ----------------------------------------------
\                    Wakes  Bounded  Raw   Wakes  Bounded  Raw   Within   Over 7  Over 7
                                                                 budgets  raw     within
                                                                                  budgets
===================  =====  =======  ====  =====  =======  ====  =======  ======  =======
``sync``             310    2        165   310    2        6     6        0       0
``fetch_add``        404    2        192   404    2        6     6        0       0
``hazards``          177    2        58    173    2        6     6        0       0
``nack``             1342   2        228   1669   2        6     6        0       0
``core_reset``       0      none     none  8      1        4     4        0       0
``replay``           36     2        102   36     2        6     6        0       0
``random``           447    2        397   21     2        6     6        0       0
``barrier_hotspot``  1188   2        2498  806    2        6     6        0       0
``replay_hold``      24     2        165   24     2        131   6        7       0
===================  =====  =======  ====  =====  =======  ====  =======  ======  =======

The seven wakes of ``replay_hold`` with late cycles in the replay-priority
revision are listed below. The other seventeen, the sum write slot phase
included, have no late cycle and a raw count of 6 at most.

=======================  ====  ===  ====  =======  =================================================
Case                     Bank  Raw  Late  Within   Classes
                                          budgets
=======================  ====  ===  ====  =======  =================================================
response slots short     2     114  108   6        2 no replay, 4 new input, 108 response slot
response slots short     3     113  108   5        2 no replay, 3 new input, 108 response slot
read credits short       1     76   70    6        2 no replay, 4 new input, 70 read credit
read credits short       2     75   70    5        2 no replay, 3 new input, 70 read credit
read credits short       3     74   70    4        2 no replay, 2 new input, 70 read credit
write credits short      3     77   71    6        2 no replay, 4 new input, 71 write credit
tracker entries short    3     131  125   6        2 no replay, 4 new input, 125 tracker
=======================  ====  ===  ====  =======  =================================================

Every cycle in which those replays lacked their resource fell while the
partner was beyond its budget. Judged on the raw count, as the testbench
did before the late cycles were counted, the same seven wakes fail the
run. In the base revision the same run has 16 wakes with late cycles and
a worst count of 39 within the budgets, which the base revision does not
judge.

The rates of the two revisions are compared below in requests per cycle.
``random_pipeline_entries_per_cycle`` counts the passes of the four entry
muxes (new input, replays and fill returns) over the same window as the
random run's rate, and is printed only where the latency monitor is
compiled.

========================================  ======  ===============  ==============
Figure                                    Base    Replay priority  Floor
========================================  ======  ===============  ==============
``lockstep_requests_per_cycle``           4.000   4.000            4.0
``load_requests_per_cycle``               4.000   4.000            4.0
``fetch_add_requests_per_cycle``          4.000   4.000            4.0
``fetch_add_parked_requests_per_cycle``   4.000   4.000            3.2
``port_to_bank_requests_per_cycle``       0.954   0.913            0.9
``random_requests_per_cycle``             3.453   2.433            2.8 and 2.0
``random_pipeline_entries_per_cycle``     4.000   3.782            none
``barrier_requests_per_cycle``            3.938   3.415            none
========================================  ======  ===============  ==============

The tag-cache decision keeps its bounded count of 3 in every run of both
revisions. Its raw count reaches 131 cycles in ``nack`` and 129 in
``replay_hold`` in the replay-priority revision, and 295 in ``credits`` in
both, where resources are withheld on purpose.

The cost monitor (section 6.4) counts lock re-wakes in one run of the
replay-priority revision. In the traffic ahead of each of the first two
core resets of ``core_reset``, every slice replays the heads of wait-table
entries 0 to 3 once more after the release of another word's lock. This
gives 32 re-wakes and 64 cycles at the entry mux, each after a release. No
run of either revision has a claim wait.

11.5 Random run rate and floor
------------------------------

The base revision's floor of 2.8 requests per cycle fails on the
replay-priority revision, whose random run reaches 2.433. In the base
revision the waiters of the run's fill misses lose the entry mux to new
input until the stream ends, the wait table fills, and the NACKed requests
are retried after the stream (12,404 requests in all). In the
replay-priority revision they are replayed during the stream and none is
NACKed (8,104 requests), so replays and the fills that they start take
entry-mux cycles from new input while the rate is measured. The entry-mux
passes of the four slices in the measured window are listed below for
three seeds. They were counted on the RTL before the slice's response
output, return credits and sum writes were mended; on the mended RTL, seed
1 gives 3.453 requests and 4.000 passes per cycle in the base revision and
2.433 and 3.782 in the replay-priority revision, and the floors below stand.

====  ========  =====  =======  =====  =====  ========  =====  =======  =====  =====
Seed  Base                                    Replay priority
----  --------------------------------------  --------------------------------------
\     Requests  New    Replays  Fill   All    Requests  New    Replays  Fill   All
====  ========  =====  =======  =====  =====  ========  =====  =======  =====  =====
1     3.453     3.456  0.228    0.314  3.998  2.430     2.429  0.675    0.673  3.776
2     3.448     3.449  0.235    0.316  4.000  2.422     2.424  0.680    0.671  3.776
3     3.445     3.449  0.230    0.320  3.999  2.419     2.420  0.685    0.680  3.784
====  ========  =====  =======  =====  =====  ========  =====  =======  =====  =====

A rate that the requirements only ask to be recorded gets a floor 18% under
the lowest rate measured on the revision, rounded to a tenth. The base
floor of 2.8 follows this rule from the sign-off bench's 3.409. For the
replay-priority revision the lowest rate is 2.419 (seed 3), 82% of it is
1.984, and its floor is 2.0. The revision's floor is lower because a rate
counts new requests only, and about a third of the entry-mux passes in the
window are replays and fill returns that the base revision leaves for after
the stream.

The entry muxes are also busy in fewer cycles, 3.782 passes per cycle
against 4.000 on the mended RTL, which is a cost of the revision. On the
RTL before the mend, in cycles 400 to 2500 of seed 1 the entry muxes of
banks 0, 1 and 3 had nothing to take in 166, 151
and 135 cycles, with their input buffers empty, while bank 2's took a
source in every cycle. Requests for a slice that replays wait in the port
unit and hold its buffers and the routers' credits, which points
to the other slices' input running dry. This was measured with a probe run
from the build folder and not kept, and the cause was not traced further.

11.6 Raw figure in the sign-off bench
-------------------------------------

The sign-off command's bench compiles neither monitor (section 1.1). The
command requires a bench that reads no signal inside the design, and it
runs the same bench on the synthesized and final netlists, in which the
slice is flattened to cells and the signals that the monitor reads do not
exist. It builds the RTL and netlist benches with the same defines, so no
define can leave the monitor in the RTL runs alone.

``barrier_hotspot`` therefore also counts the raw wake of each port's own
barrier word at the DRAM pins of the top. A LOAD_FE always parks on such a
word before the STORE_EF that flips it, because both come from one port in
order. The STORE_EF's write command leaves the slice two cycles after its
decision in S3, and the woken LOAD_FE's read command four cycles after it
passes the entry mux, so the raw count is the gap between the two commands
less two. Without the monitor the run prints this count as
``FIGURE wake_to_replay_raw_cycles``. With the monitor it prints it as
``wake_to_replay_pin_cycles`` and fails unless every wake seen at the pins
is one that the monitor ended with the same slice, flip cycle and raw count.
The waiters woken during the run's two stream phases are counted in the
same way, as ``stream_wake_raw_cycles`` and
``stream_wake_budget_raw_cycles``. All 640 wakes matched in both revisions
on commit 68ded5b, and the comparison failed once in a copy, run from the
build folder, whose flip cycle at the pins was one cycle early. The
replay-priority revision fails the run when a pin count exceeds 7.

The run was repeated in the four-state simulator with the sign-off bench's
files, without the monitors, on commit 07bc2cf, before the stream phases
were added. It printed a raw figure of 306 cycles on the base revision and
6 on the replay-priority revision, and on the copy with a loss limit of 12
it failed with 14. The pin count covers the 320 wakes of
the ports' own words, not those of the shared fifth words, which only the
monitor counts.

The replay-priority revision's bench needs the files, defines and
plusargs below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Value
   * - RTL
     - the files of the base design description, from the patched copy
       ``build/eco/source/rtl``, made by ``make eco-source``
   * - Bench files
     - ``femc_tb_pkg.sv``, ``femc_tb_router.sv``, ``femc_tb_dram.sv``,
       ``femc_tb_ahb.sv`` and ``femc_tb.sv`` from ``build/eco/source/tb``,
       with that folder as the include folder, and neither monitor
   * - Defines
     - none
   * - Plusargs
     - ``+test=barrier_hotspot`` as a run of its own, with no
       ``+wake_replay_bound``. The other runs are those of the base
       description.

The sign-off command accepts twelve runs, and the base description holds
twelve, so one must give way to ``barrier_hotspot``. ``replay_hold`` adds
nothing there, because without the monitor it checks responses only.
``barrier_hotspot`` takes 21,120 cycles, against about 246,000 cycles for
the twelve runs of the base description, of which ``fabric_reset`` takes
5,683.

The sign-off command's design check (``--only design``) passed all 14 of
its items on the base configuration with the changed bench, and on a trial
configuration in the build folder with the files above and
``barrier_hotspot`` in place of ``fabric_reset``. Its items include the
count of runs and the places where the bench reaches inside the design,
none in both. The trial configuration was not kept.

11.7 Check on a bad input
-------------------------

``make eco-limit-fault`` copies the patched sources, raises
``REPLAY_LOSS_LIMIT`` to 12 and runs ``barrier_hotspot``. The target
passes only when the run ends with the monitor's failure and with the
failure at the DRAM pins, so a run that does not compile or stops early
fails it. It passes on commit b5b3f3c. The run counted 558 of 846 wakes
above 7 cycles within the budgets, with a raw worst of 14 cycles at the
monitor and at the pins in the barrier rounds and in both stream phases,
against none of 806 and 6 at the limit of 4. The log holds the lines
below.

.. code-block:: text

   barrier words: 320 wakes seen at the DRAM pins, raw worst 14 cycles
   FIGURE wake_to_replay_pin_cycles 14
   waiters woken during a fast stream: 160 wakes seen at the DRAM pins, raw worst 14 cycles
   waiters woken during a stream at the budgets: 160 wakes seen at the DRAM pins, raw worst 14 cycles
   BENCH FAIL barrier_hotspot: 3 errors, first: barrier words: raw wake-to-replay count of 14 cycles at the DRAM pins (limit 7)
   FIGURE wake_to_replay_raw_cycles 14
   BENCH FAIL latency: 558 bounds exceeded

11.8 Wait-table cases for the mutation check
--------------------------------------------

The sign-off command's mutant check draws the same mutants for both
revisions. Three mutants that the base revision's ``random`` and
``fetch_add`` runs catch survive in the replay-priority revision, which
then catches 25 of 30 against a bar of 26. Each changes one or two
wait-table entries, and the forced replays empty the table before those runs bring a
woken list to it. The testbench patch therefore adds a last phase to the
``nack`` run, in which banks 0, 2 and 3 park waiters three cycles apart up
to the entry and run a case of section 6.3 there. The phase adds 1,120
cycles to the run, which ends at cycle 17,858 against a watchdog of 34,000.
The cases are listed below.

=================================================  ==========  ==========================================
Case                                               Run         Mutant behaviour it shows
=================================================  ==========  ==========================================
eight misses on one line parked on a fill list at  nack        9: with no fill or lock list waiting
entry 52 of bank 0, woken by the install                       below it, the picker names entry 53 for
                                                               entry 52 (and 55 for 54), so the list is
                                                               never replayed
a woken head at entry 90 of bank 2 that meets a    nack        25: entry 90 is left out of the picker's
FETCH_ADD lock and is woken by its release                     search for FULL and EMPTY lists, so the
                                                               head never replays after the release
a second LOAD_FE appended to the FULL list at      nack        102: an append to entry 114 allocates it
entry 114 of bank 3, both waiters answered in                  again, so the list's head moves to the
order                                                          second waiter and the first is never
                                                               answered
=================================================  ==========  ==========================================

Each mutant was run in the check's own two-state bench, built with every
mutant compiled in and the patched testbench, with ``+test=nack``. The
first failure of each run is listed below. Without a mutant the run passes,
and so do the other eleven runs of the sign-off list.

=======  ======  =========================================================================
Mutant   Errors  First failure
=======  ======  =========================================================================
9        24      LOAD_FEs on the words of the fill list read the values of later
                 STORE_EFs, and the eight STORE_FULLs on the list are never answered
25       2       port 2 tag 0432 LOAD_FE not answered within 600 cycles
102      3       port 3 tag 0446 LOAD_FE not answered, and tag 0447 answered with the
                 value meant for tag 0446
none     0       BENCH PASS
=======  ======  =========================================================================

All twelve runs of the sign-off list also pass in the four-state simulator
on the replay-priority revision with the new phase.

With these cases the check (``--only mutants`` on the revised slice)
catches 27 of 30 and 18 of 20, with the base revision's survivors, mutants
8, 15, 26, 97 and 106.

At release 1.0 the revised top's whole run drew its own mutants, and
caught 25 of 30 against 26 and 14 of 20 against 14 (run record "Release
1.0: sign-off of both revisions"). The whole run on the mended layouts
catches 27 of 30 and 14 of 20 (section 6.3). Mutant 0 of that draw reads bank 2's wait-table entry 65
as a FILL or LOCK list in the picker's search for FULL and EMPTY lists,
and mutant 105 leaves bank 1's entries 0 to 31 out of that search. The
search serves only wakes that a lock's release, a fill's install or a
rewake set, since this revision confirms every flip wake at once, and no
run brought such a wake to those entries. The ``nack`` run therefore ends
with a further phase, "heads woken by a release at wait-table entries 65
and 0": bank 2 parks waiters up to entry 65 and bank 1 parks none, and
each runs the case of entry 90 above (a head that meets a FETCH_ADD lock
and a miss, woken by the release and the install). The case is written
from the mutants' text and the table's allocation order. With it the
check (``--only mutants`` on the revised top) catches 26 of 30 and 14 of
20. Mutant 0 fails the ``nack`` run in the new phase ("port 2 tag 04e1
LOAD_FE not answered within 600 cycles"), and the unmutated run passes,
ending at cycle 19,831 against a watchdog of 34,000. Mutant 105 still
survives: bank 1's head of the new phase does not show it, and the cause
was not traced.

11.9 Not covered
----------------

* The two-state build of the simulation targets was not run, so the time
  of ``barrier_hotspot`` in the sign-off command's two-state bench is not
  known. Verilator's lint pass read the base bench, the patched bench and
  the patched bench without monitors without error.
* No run shows the 7-cycle case of the specification's section 9.3, a
  forced replay that waits one cycle within the budgets for a response
  slot or a DRAM write credit. The worst count within the budgets is 6 in
  every run, and the stall phases of ``replay_hold`` are beyond the budgets.
* No run was made to refuse a wake (flips in five consecutive cycles with a
  forced replay short of a resource), which the specification leaves
  without a bound.
* A missing response slot is counted late while any router is late, not
  only the router of the port whose responses fill the slots.
* A cycle's class belongs to the slice, not to a wake, so a cycle counted
  as new input for a wake may be one in which another entry's replay was
  at the entry mux.
* Values on the shared words of ``barrier_hotspot`` are checked as
  multisets, so the order between ports there is not checked.
* The cases of section 11.8 reach their entries only while entries are
  taken lowest first. A change of the allocation order moves them off
  those entries without a failure.
* In the sign-off command's coverage of the revised slice (whole run on
  bank-replay-3), the NACKs of a request that misses the tag cache while
  the wait table lacks free entries are not reached (two branches and four
  lines of the slice's decision logic), nor a speculative wake that the
  wait table does not confirm (one branch, two lines). Forced replays keep
  the wait table from filling while a miss arrives. Lines and branches
  stay above the 90% limit (99.47% and 99.13%). The base revision's whole
  run on bank-route-11 reaches all of them but the NACK of a replayed
  request (section 6.1).
* In the revised top's mutant check, mutant 13 (the port unit's request
  arbiter of input 2 starting its rotation one place off) survives: it
  lowers the random-address rate to 2.001, over this revision's floor of
  2.0, and no run checks the arbiter's order. Mutant 105 (bank 1's first
  group of 32 entries left out of the picker's search for FULL and EMPTY
  lists) survives the case of section 11.8 aimed at it.
