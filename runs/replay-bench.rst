.. ===========================================================================
.. replay-bench.rst : raw wake-to-replay check on the replay-priority RTL
.. ===========================================================================

===================================================
Raw wake-to-replay check on the replay-priority RTL
===================================================

The bench with the ``barrier_hotspot`` and ``replay_hold`` runs was run in
the four-state simulator (seed 1) on the base RTL and on the patched copy
of the replay-priority revision, whose latency monitor fails a wake above
7 raw cycles. The base revision passed all fourteen runs. The patched
revision failed eight of them, and the random run also on its rate
(verification chapter, section 11).

1 Cause
=======

In six of the eight failing runs the first wake above the limit waited
behind one other replay::

    ERROR cycle 228: femc_tb.dut.u_bank0.u_latency.violation: entry 118 replayed 10 cycles after its flip (limit 7): 1 no replay at the mux, 1 replays taken, 8 new input
    LATENCY femc_tb.dut.u_bank0.u_latency cycle 238 wake of entry 117: 18 cycles, 0 bounded (3 replays taken, 15 new input)

The RTL patch clears the loss counter when a replay is taken, so every
replay queued behind another loses four times again. The specification
(section 9) and the fix of review finding 9 clear it only when the replay
queue is empty. The barrier hot spot and the directed run also show two
sources that hold a replay after its fourth loss, the sum's write slot and
a short resource::

    ERROR cycle 220: femc_tb.dut.u_bank0.u_latency.violation: entry 0 replayed 9 cycles after its flip (limit 7): 2 no replay at the mux, 4 new input, 3 sum write slot
    ERROR cycle 699: femc_tb.dut.u_bank2.u_latency.violation: entry 0 replayed 114 cycles after its flip (limit 7): 2 no replay at the mux, 4 new input, 108 response slot short

2 Fix
=====

The RTL was not changed here. A copy of the patched RTL whose counter clears
only on an empty replay queue was run from the build folder to see what
that rule would leave, and was not kept. The raw worst wakes are compared
below.

===================  ======  ================  ====================
Run                  Base    Replay priority   Counter cleared on
                                               an empty queue
===================  ======  ================  ====================
``sync``             165     8                 6
``fetch_add``        192     192               8
``hazards``          58      33                6
``nack``             228     228               8
``replay``           102     18                6
``random``           413     28                6
``barrier_hotspot``  325     28                9
``replay_hold``      165     131               131
===================  ======  ================  ====================

With that rule the queued replays pass, and the write slot (9 cycles), a
burst of six replays ahead of a wake (8 cycles) and the short resources of
``replay_hold`` remain. Each of these needs either a change of the entry
mux or a bound in the specification that the count stays within.

3 Not checked
=============

The random run's rate of 2.412 requests per cycle (floor 2.8, base 3.451)
was not examined beyond the count of requests and NACKs. The two-state
build was not run, so the runs' time in the sign-off command's bench is not
known. ``make eco-limit-fault`` fails the raw check at a loss limit of 12
(raw worst 121 cycles), but the patched RTL fails it too, so the check was
seen to pass a run with wakes only on the copy above.
