.. ===========================================================================
.. signoff-replay-part.rst : first sign-off groups of the revised slice
.. ===========================================================================

==================================================
Sign-off groups of the replay-priority slice
==================================================

The slice of run bank-replay-2 (the ECO stage on bank-route-9, built in the
repository's own build folder with ``make eco-source eco-stage-femc_bank``
at commit 3d5e54e, on a copy of the base build) was
checked by the sign-off command (version 1.6d) with its own configuration,
``signoff/femc_bank_replay.toml``. Only the groups below were run, with
``--only lock,design,bench,frozen,goals -j 2``, while the base top's whole
run went on beside it. Lines are copied from the command's output::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  frozen       7 of 7 items passed, 154 s
            note: placement: frozen.except allows 10 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  bench        15 of 15 items passed, 299 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PARTIAL femc_bank_replay (not signed off): 5 passed

The figures of the run are compared with the base slice's whole run of the
same build below.

==========================================  ==========  ==============
Figure                                      Base        Replay priority
==========================================  ==========  ==============
bench_wake_to_replay_raw_cycles (goal 7)    not run     6
bench_requests_per_cycle (workload)         4           4
bench_load_requests_per_cycle               4           4
bench_fetch_add_requests_per_cycle          4           4
bench_random_requests_per_cycle             3.414       2.494
bench_barrier_requests_per_cycle            not run     3.381
bench_port_to_bank_requests_per_cycle       0.954       0.913
cells_added                                 n/a         19
cells_moved                                 n/a         3
cells_removed                               n/a         7
cells_resized                               n/a         7
eco_cells_added_moved (goal 300)            n/a         22
nets_rerouted                               n/a         71
==========================================  ==========  ==============

The command counts the three renamed spare flops as added and removed, so
its 22 cells added and moved differ from the project's own count of 19
(``make eco-count``: 16 added, 3 moved).

A second run with ``--only slack,electrical,frozen,mutants`` was stopped
after its frozen group passed, because the machine's free memory fell under
5 GB while the base top's whole run was at its peak (about 30 GB). The
revised slice's slack, electrical, mutant, coverage, gate-level, layout and
deck checks, and the revised top, are not yet run by the sign-off command.
The ECO stage's own timing reports give the revised slice +4.8 ps setup at
SS and +8.4 ps hold at FF (``runs/bank-replay-eco.rst``).
