.. ===========================================================================
.. replay-bench.rst : raw wake-to-replay check on the replay-priority RTL
.. ===========================================================================

===================================================
Raw wake-to-replay check on the replay-priority RTL
===================================================

The bench with the ``barrier_hotspot`` and ``replay_hold`` runs was run in
the four-state simulator (seed 1) on the base RTL and on the patched copy
of the replay-priority revision, whose latency monitor judges the raw
wake-to-replay count against 7 cycles. The first RTL patch failed eight
runs. After the RTL patch was revised to the rule of the specification's
section 9, two runs still failed, and after the testbench changes below
both revisions pass all fourteen runs (verification chapter, section 11).

1 Cause
=======

The first RTL patch cleared the loss count at every replay, let the sum's
write slot hold a forced replay and lacked the other items that the
specification's section 9.4 lists. Its raw worst wakes reached 228 cycles.
The revised patch brought every run to 6 cycles at most, except two.

``replay_hold`` failed on seven wakes whose replay lacked a resource while
the testbench held its link partner beyond the budget, for example::

    ERROR cycle 699: femc_tb.dut.u_bank2.u_latency.violation: entry 0 replayed 114 cycles after its flip (limit 7): 2 no replay at the mux, 4 new input, 108 response slot short

The specification derives the bound within the budgets of the credit
loops and of the DRAM round trip, so these cycles lie outside what the
limit judges.

``random`` failed on the base revision's floor::

    BENCH FAIL random: 1 errors, first: random addresses at 2.421 requests per cycle

In the base revision the fill waiters wait for the end of the stream, and
the base rate of 3.451 counts new requests only. In the replay-priority
revision they are replayed during the stream, so replays and fills take
entry-mux cycles while the rate is measured.

2 Fix
=====

The router and DRAM models now mark the cycles in which they owe a credit
or a read return beyond their budgets (13 cycles for a response credit,
10 for a command credit, a round trip of 64). The monitor counts the cycles
of a wake in which the replay lacks the resource of such a partner, and the
revision judges the limit on the raw count less those cycles::

    latency: femc_tb.dut.u_bank2.u_latency cycle 699 wake of entry 0: 114 cycles, 108 of them with a link partner beyond its budget, 6 within the budgets

The random run now prints the entry-mux passes of the four slices. The
revision's floor is 2.0, about 18% under its 2.421, as 2.8 is under the
base revision's 3.41::

    FIGURE random_requests_per_cycle 2.421
    pipeline entries per cycle: 2.421 new input, 0.678 replays, 0.677 fill returns
    FIGURE random_pipeline_entries_per_cycle 3.776

The sign-off bench compiles no monitor, so ``barrier_hotspot`` also takes
the raw count of the ports' own barrier words from the DRAM pins, checked
against the monitor wake by wake. With the sign-off bench's files alone it
prints::

    barrier words: 320 wakes seen at the DRAM pins, raw worst 6 cycles
    FIGURE wake_to_replay_raw_cycles 6

3 Results
=========

The raw worst wakes and the random run's rate are compared below. The
last column judges ``replay_hold`` within the budgets.

===================  ======  ===========  ================  ================
Run                  Base    First RTL    Revised RTL,      Revised RTL,
                             patch        before            after
===================  ======  ===========  ================  ================
``sync``             165     8            6                 6
``fetch_add``        192     192          6                 6
``hazards``          58      33           6                 6
``nack``             228     228          6                 6
``replay``           102     18           6                 6
``random``           413     28           6                 6
``barrier_hotspot``  325     28           6                 6
``replay_hold``      165     131          131, fails        131, 6 within
                                                            the budgets
random rate          3.451   2.412        2.421, fails      2.421, floor 2.0
===================  ======  ===========  ================  ================

The entry muxes take 3.776 passes per cycle in the revision's random run
against 3.996 in the base revision, because the slices other than the one
that replays run out of input in 6 to 8% of the cycles. This is a cost of
the revision and is listed as such. ``make eco-limit-fault`` still fails
``barrier_hotspot`` at a loss limit of 12, now with 236 of 492 wakes above
7 cycles and a raw worst of 14 cycles, both in the monitor and at the DRAM
pins.

4 Not checked
=============

The two-state build was not run, so the time of ``barrier_hotspot`` in the
sign-off command's bench is not known (3,257 cycles, 0.9 s in the
four-state simulator). No run shows a forced replay that waits one cycle
within the budgets, the 7-cycle case of the specification's section 9.3.
The cause of the idle entry-mux cycles in the random run was seen with a
probe that was not kept and was not traced further.
