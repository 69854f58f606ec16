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
=========================  ================================================================

The testbench uses no DPI, writes no file and reads no signal inside ``dut``.
The core clock period is taken from ``+period_ns`` and the fabric clock runs
at 2.5 ns. Each run is chosen with ``+test=NAME``, ends with ``BENCH PASS`` or
``BENCH FAIL`` and a reason, and has a watchdog of about twice its length
(7,000 to 24,000 core cycles).

1.2 Link partners
-----------------

Each router model holds the stimulus queue of its port. It starts with 16
request credits, sends at most one flit per cycle while it holds a credit, and
returns one response credit per cycle unless the run withholds them. Each DRAM
model takes commands at once (writes ahead of a read in the same cycle),
returns reads after a programmed round trip (fixed, or drawn from a range so
that returns overtake each other) in order of due time, returns
command credits three cycles after each command and holds 8 return credits.
The DRAM model flips chosen bits of the next data return of a word, or of the
stored word, to inject ECC errors.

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
kept. The check of a transfer beyond the DRAM command credits was seen to
fail with a mutant of the sign-off command (section 6). Not yet seen failing
are the checks of read identifier reuse, of a transfer reaching a partner in
reset, of ``ahb_hreadyout`` during a fabric reset and of the first cycle of an
AHB ERROR response.

At the end of every run the testbench waits until the controller is quiet and
checks that every request was answered exactly once, that every router holds
16 request credits and every DRAM model its command and return credits, the
error capture registers, the ID register and all 44 event counters.

2 Runs
======

The twelve runs below are the entries of the testbench in the design
description, run by the sign-off command in Verilator. A thirteenth run,
``xcheck``, is for the four-state simulator only.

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
       counter in every bank with LOADs queued between its FETCH_ADDs
     - review finding 4; second review case 4
   * - ``hazards``
     - requests in the first cycle that the links allow after reset; pairs on
       one word, one line and one set at distances 1 to 4, cached and with a
       fill; a fill replacing a resident line swept against requests to all
       four resident lines; a FETCH_ADD and a STORE_FULL swept around a fill's
       install; LOAD_FE, unrelated, STORE_EF in successive cycles and two parks
       two cycles apart; dirty lines of a set below 64 replaced and their bits
       read back
     - review findings 3 and 10; second review case 3
   * - ``nack``
     - FULL waiters on cached words in every entry but the reserved one and
       second waiters in every slot but the reserved one, NACK of the next
       entry and of the last slot, retries; 64 LOAD_FE misses ahead of 64 plain loads; every
       entry held by FULL waiters of one set, then a STORE_EF to a line that is
       not cached; with 72 entries held in every bank, 60 rounds of a woken
       LOAD_FE head that meets a FETCH_ADD lock and then a miss
     - review finding 6; second review case 2
   * - ``ecc``
     - single, check-bit and double errors on LOAD, LOAD_FE and FETCH_ADD
       returns and in stored words, the LOAD after each FETCH_ADD, an
       uncorrectable return shared by combined FETCH_ADDs, ECC counters and the
       error capture across releases; an ECC event from every port to every
       bank with the capture read after each; uncorrectable FETCH_ADD returns
       in every bank whose check-bit pairs set each syndrome bit; triple
       errors of syndrome weight five on FETCH_ADD returns; FETCH_ADD old
       values and sums on each of the 64 data bits
     - review finding 12
   * - ``credits``
     - response credits withheld on one port and then on every port at full
       load; responses of every pair of ports queued in every bank and
       released together or one cycle apart; STOREs only with every port's
       response credits withheld; DRAM write credits returned 300 cycles
       after each write; port p to bank p at full rate with a fill every 20
       requests
     - review findings 2 and 7
   * - ``core_reset``
     - two core resets in mid-traffic with DRAM reads and response credits out
       and partners released 0 to 10 cycles after the pin in two patterns; a
       register read across the reset; accesses offered from the first cycle
     - review finding 11; second review case 6
   * - ``fabric_reset``
     - fabric reset in mid-traffic with a register read cut off, a register
       access in the first cycle after it; a fabric reset with counting off
     - interface section 11
   * - ``replay``
     - flips on four words of each bank in consecutive cycles followed by 100
       cycles of input, then the second waiters; wake to response with no
       competing input
     - review finding 9
   * - ``workload``
     - every port offers a request every cycle, one per bank per cycle, all
       opcodes, DRAM round trip 64 cycles; then LOAD-only and FETCH_ADD-only
       streams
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
=============================  =============================================================

The runs print the figures below, and a run fails when a figure misses its
floor. The floors sit below the specification's figures, so that they catch a
lost cycle in the crossbars or the credit loops without judging the goal.

=======================================  ============  ==================================
Figure                                   Run           Floor
=======================================  ============  ==================================
``requests_per_cycle``                   workload      3.8 (the goal of 4.0 is judged by
                                                       the sign-off command), and the
                                                       activity for power
``load_requests_per_cycle``              workload      3.5
``fetch_add_requests_per_cycle``         workload      3.2
``random_requests_per_cycle``            random        2.8
``fetch_add_parked_requests_per_cycle``  fetch_add     3.2
``port_to_bank_requests_per_cycle``      credits       0.9 per port
``wake_to_response_cycles``              replay        at most the DRAM round trip + 16
=======================================  ============  ==================================

A rate is the number of request flits accepted at the network ports per core
cycle, counted while the middle 80% of the queued stream is sent.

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
caused it.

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
``sim``                 build in Verilator and run the twelve runs, with times and
                        figures in ``build/tb/summary.txt``
``sim-NAME``            one run
``sim-transcript``      every run with ``+transcript``, checked by the model
``check-model``         the model's and the checker's own tests
``xcheck``              the four-state ``xcheck`` run
``sim-4state``          chosen runs in the four-state simulator
======================  ==========================================================

Two plusargs help diagnosis and change no check: ``+transcript`` prints the
transcript of section 4, and ``+dram_trace`` prints every DRAM command, return
and return credit with its cycle.

6 Mutation check
================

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
100      bank 0's entry 99 keeps its blocked flag when     not yet shown: entry 99 is reached by the
         it is allocated                                   100 parked addresses, but never while a
                                                           blocked flag is left from an earlier use
106      bank 3's claim taken as valid in every cycle      not yet shown: the claimed entry outside
                                                           a walk has not been made to differ from a
                                                           real claim in any response
=======  ================================================  ==========================================

The bank slice has its own draw over the slice's modules, run through the
four slices of the top-level testbench. Its bars are the same. Its results
are listed below.

=====================  ===========  ===========  =====
Draw                   Before       After        Bar
=====================  ===========  ===========  =====
all modules            23 of 30     23 of 30     26
control logic          16 of 20     16 of 20     14
=====================  ===========  ===========  =====

The checks added in the hazards, nack and ecc runs for this draw (section 2)
did not catch any of its survivors. The survivors are listed below with what
is known of each.

=======  ================================================  ==========================================
Mutant   Change                                            Reason
=======  ================================================  ==========================================
6        one bit of a partial count of the syndrome        not yet shown: triple errors of syndrome
         stuck at 0 in the fetch-and-add decoder's         weight five on FETCH_ADD returns do not
         corrected flag                                    reach the changed count
8        link start-up count of 17 cycles instead of 16    not seen at a top port: the port unit's
                                                           own quiet time and the crossbar stage
                                                           hold the first request until after the
                                                           slice's seventeenth cycle
14       data bit 27 in one row of the check code of the   not seen at a top port: the port unit
         owner's answer                                    checks an answer's check byte only for
                                                           words read from DRAM, and the sums
                                                           written back use another encoder
19       a fill entry never freed at an install with an    not yet shown: the nack run's rounds of
         empty list                                        woken heads meeting a lock do not give a
                                                           replayed head a miss
21       entry 72's blocked flag cleared in every cycle    not yet shown, for the same reason
22       a fill entry marked in flight at its install      not yet shown
26       the reset of one set's dirty bits written to      equivalent at the ports: a dirty bit is
         the set 64 away                                   used only with its valid bit, and both
                                                           are written together on every tag write
97, 98,  control logic of the combining walk and of the    not yet shown
106      wait-table head and blocked flags
100      dirty bits cleared in every cycle after reset     not yet shown: the hazards run's dirty
                                                           lines replaced and read back pass with it
=======  ================================================  ==========================================

7 Not covered
=============

The testbench does not cover the items below.

* The replay-priority revision's case of flips at cycles 0 and 1 with a fill
  return at cycle 6 (review finding 9) needs the revised design.
* The wake-to-replay and tag-cache decision latencies are internal. The replay
  run bounds only the time from a flip's response to its waiter's response.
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
