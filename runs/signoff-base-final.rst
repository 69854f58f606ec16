.. ===========================================================================
.. signoff-base-final.rst : sign-off of the final base revision
.. ===========================================================================

=======================================
Sign-off of the final base revision
=======================================

``make -j 2 signoff-base SIGNOFF_ARGS=--record`` was run on a clean clone of
commit d615dfc with an empty ``build/``. It rebuilt every level to GDS in
about five minutes, with DEF files byte-identical to those of runs
bank-route-9, port-route-7 and top-route-10 (and the revised slice's to
bank-replay-2's), then ran the sign-off command (version 1.6d) on the slice,
the port unit and the top, one at a time with ``-j 4``, and the own checks of
the base revision. Lines below are copied from the command's output, with
its notes left out.

Commit d615dfc differs from the record of the earlier clean run
(signoff-release-base) by the narrowed tracker assertion and by one change
to the testbench: the workload run's FETCH_ADD stream now adds a distinct
operand per request and reads every word back. At the 64-cycle round trip a
slice holds more than 64 reads, so the operands of tracker entries 64 to 79
pass through the store-data buffer's flop rows. No run had checked a sum made
there, and two mutants in those rows survived: the slice's mutant 13 (rows
never written) and the top's mutant 24 (an operand written into the
neighbouring row). Both fail the new check with 160 wrong sums in the
four-state simulator, with the mutation applied by hand to a copy of the RTL,
and the RTL passes.

1 Slice and port unit
=====================

Both partitions were signed off, in 4,416 s and 3,310 s. The slice's lines
are given below; the port unit's 26 checks passed in the same way::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 364 s
    PASS  lvs          7 of 7 items passed, 525 s
    PASS  bench        15 of 15 items passed, 1424 s
    PASS  slack        36 of 36 items passed, 1620 s
    PASS  rtl          7 of 7 items passed, 1724 s
    PASS  coverage     3 of 3 items passed, 2389 s
    PASS  clocks       10 of 10 items passed, 2904 s
    PASS  ir           2 of 2 items passed, 3794 s
    PASS  gatesim      24 of 24 items passed, 3916 s
    PASS  drc          3 of 3 items passed, 3935 s
    PASS  mutants      2 of 2 items passed, 4416 s
    SIGNOFF PASS femc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS femc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The slice's other 15 groups (placement, size, structure, grid, design,
crossings, macros, parasitics, electrical, corners, routing, exceptions,
constrained, sdc and power) passed as well.

The main figures of both runs are listed below, in ps where not named.

=====================================  ===========  ===========
Figure                                 femc_bank    femc_port
=====================================  ===========  ===========
setup, func, SS                        +2.6         +24.6
hold, func, SS                         +21.6        +14.5
setup, func, TT                        +83.1        +94.1
hold, func, TT                         +12.9        +11.0
setup, func, FF                        +121.3       +123.9
hold, func, FF                         +8.3         +2.4
setup, shift, SS                       +7596.1      +7467.1
hold, shift, FF                        +8.3         +2.4
clock skew                             46.1         39.7
lines / branches covered (%)           100 / 99.78  100 / 100
mutants caught (all / control)         27/30, 18/20 30/30, 20/20
static drop, worst rail (%)            0.67         0.26
power (mW)                             94.9         16.2
placed cells                           101,826      64,336
=====================================  ===========  ===========

The slice's survivors are mutants 8, 15, 26, 97 and 106, the five of the
verification chapter, section 6.3. Mutant 13 is now caught by the workload
run.

2 Top
=====

The top's first whole run was ended by the kernel's out-of-memory killer
about 30 minutes in, while two mutant proofs of 15 GB each ran beside the
command's own 17 GB and a side job of a few GB. It was made again in the
same checkout and build, alone, with ``-j 4 --record`` and a 16 GB swap file
added to the machine, and took 8,505 s, most of it in DRC::

    PASS  slack        36 of 36 items passed
    OPEN  electrical   12 of 13 items passed, 806 s
            fail port_buffers: 1856 ports meet logic with no buffer or pad between [open: tool: ...]
    OPEN  ir           0 of 2 items passed, 2097 s
            fail drop/VDD: 2.224 % (at most 1.5), 15.6 mV at u_bank0 (183.845, 49.054) [open: tool: ...]
            fail drop/VSS: 2.3904 % (at most 1.5), 16.7 mV at u_bank0 (184.091, 49.053) [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 2329 s
    PASS  mutants      2 of 2 items passed, 4963 s
    PASS  drc          3 of 3 items passed, 8505 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN femc (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Nothing is open but the three 'tool:' rows, whose reasons are still true of
the command as installed (version 1.6d). Its figures are setup +4.2 ps and
hold +25.0 ps at SS, setup +169.3 ps and hold +9.1 ps at FF, setup +552.4 ps
in shift mode, clock skew 50.5 ps, 100% of lines and 99.83% of branches
covered, 27 of 30 and 16 of 20 mutants caught, and 397.8 mW.

3 Own checks
============

The own checks of the base revision ran after the whole runs, in the same
``make signoff-base``. ``make check-ir`` and ``make check-ir-flat`` read the
top's report and ran before the top's second run had made one, so both were
run again in the same checkout once it had. Each is listed below with its
result on this build.

=====================  ======  ==============================================
Check                  Result  Figures
=====================  ======  ==============================================
check-flow             pass    0 router markers at every level; setup +7.0,
                               +12.5, +13.0 ps at SS (router's own report)
check-floorplan        pass    pin sides, keep-outs, layers, chains
check-routed           pass    a buffer within 10 um of every port (1,856 of
                               the top's through a partition's buffer)
check-slvt             pass    8.1%, 9.5%, 4.1% of placed cells
check-clocks           pass    worst 24.3 ps at SS, 26.8 ps at FF (limit 30)
check-ir               fail    VSS 2.39% + 0.62% = 3.01% (limit 3%) and
                               2.39% against the top's 1.5% share, the
                               single-node figure of the 'tool:' rows;
                               VDD 2.22% + 0.67% = 2.90% passes
check-ir-flat          pass    VDD 1.50%, VSS 1.58% (limit 3%); top grid's
                               share 0.43% and 0.44% (limit 1.5%)
equiv-all              pass    every level equivalent to its RTL (40 s, 13 s,
                               2 s)
scan-shift-all         pass    8, 4 and 39 chains; 123,768 stages at the top
flat-timing            pass    SS func +8.0 / +15.5 ps, FF func +169.3 /
                               +5.2 ps, SS shift +552.3 / +15.5 ps, FF shift
                               +700.0 / +5.2 ps (setup / hold)
=====================  ======  ==============================================

4 Replay-priority slice beside the base runs
============================================

Parts of the replay-priority slice's sign-off were run in the repository's
own build folder while the base revision's runs went on, on the same ECO
database as bank-replay-2. They are checks ahead of that revision's whole
run, which is not part of this record.

``signoff run signoff/femc_bank_replay.toml --only
slack,electrical,lvs,drc,corners,parasitics,clocks`` passed all seven
groups, with setup +2.8 ps and hold +21.6 ps at SS, and setup +120.4 ps
and hold +8.3 ps at FF::

    PASS  lvs          7 of 7 items passed, 174 s
    PASS  electrical   13 of 13 items passed, 983 s
    PASS  slack        36 of 36 items passed, 986 s
    PASS  clocks       10 of 10 items passed, 2774 s
    PASS  drc          3 of 3 items passed, 2992 s

``--only mutants`` on the patched RTL failed the draw over all modules::

    FAIL  mutants      1 of 2 items passed, 1650 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The draw is the base revision's. Mutants 9, 25 and 102, which the base
revision's random and fetch_add runs catch, survive there, because forced
replays empty the wait table before those runs bring a woken list to the
entries that the mutants change. The replay-priority testbench gained the
wait-table cases of the verification chapter, section 11.8, for them.
With them, ``--only mutants`` passes on commit 5f05e63, with 27 of 30 and 18
of 20 caught and the base revision's survivors (8, 15, 26, 97 and 106)::

    PASS  mutants      2 of 2 items passed, 1374 s

5 Not run or open
=================

- The three 'tool:' rows of the top, each with its own check passing, and
  ``make check-ir`` as a listed miss (pending row ``own:check-ir:femc``).
- ``make signoff-base`` itself ended in failure, on the killed top run and
  on check-ir; the top's run and the two drop checks were made again in the
  same checkout afterwards.
- The replay-priority revision's whole runs (``make signoff-replay``).
- CI was not run by hand on commit d615dfc or later.
