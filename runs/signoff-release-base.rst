.. ===========================================================================
.. signoff-release-base.rst : make signoff of the base revision
.. ===========================================================================

===================================================
Sign-off of the base revision from a clean checkout
===================================================

``make -j 2 signoff SIGNOFF_ARGS=--record`` was run on a clean clone of
commit 0a1ac24 with an empty ``build/``. It rebuilt every level to GDS in
about 25 minutes, with the same figures as runs bank-route-9, port-route-7
and top-route-10 (setup +7.0, +12.5 and +13.0 ps at SS, hold +8.4, +5.2
and +8.5 ps at FF, 101,826 and 64,336 cells in the partitions), and the
same routed pictures byte for byte. It then ran the sign-off command
(version 1.6d) on each level, one at a time with ``-j 4``, and the own
checks. Lines are copied from the command's output; notes are left out.

1 Slice and port unit
=====================

Both partitions were signed off, in 4,860 s and 2,767 s. The slice's lines
are given below; the port unit's 26 checks passed in the same way::

    PASS  size         2 of 2 items passed, 38 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  structure    6 of 6 items passed, 72 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  lvs          7 of 7 items passed, 287 s
    PASS  equiv        6 of 6 items passed, 583 s
    PASS  crossings    2 of 2 items passed, 656 s
    PASS  parasitics   3 of 3 items passed, 2773 s
    PASS  electrical   13 of 13 items passed, 2773 s
    PASS  slack        36 of 36 items passed, 2778 s
    PASS  corners      11 of 11 items passed, 2778 s
    PASS  rtl          7 of 7 items passed, 2832 s
    PASS  macros       11 of 11 items passed, 2961 s
    PASS  bench        15 of 15 items passed, 3076 s
    PASS  routing      6 of 6 items passed, 3185 s
    PASS  power        3 of 3 items passed, 3519 s
    PASS  ir           2 of 2 items passed, 3911 s
    PASS  exceptions   3 of 3 items passed, 3971 s
    PASS  constrained  19 of 19 items passed, 3973 s
    PASS  clocks       10 of 10 items passed, 3973 s
    PASS  sdc          20 of 20 items passed, 3974 s
    PASS  coverage     3 of 3 items passed, 4136 s
    PASS  gatesim      24 of 24 items passed, 4258 s
    PASS  drc          3 of 3 items passed, 4393 s
    PASS  mutants      2 of 2 items passed, 4860 s
    SIGNOFF PASS femc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS femc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The main figures of both runs are listed below, in ps where not named.

=====================================  ===========  ===========
Figure                                 femc_bank    femc_port
=====================================  ===========  ===========
setup, func, SS                        +2.6         +24.6
hold, func, SS                         +21.6        +14.5
setup, func, FF                        +121.3       +123.9
hold, func, FF                         +8.3         +2.4
setup, shift, SS                       +7596.1      +7467.1
hold, shift, FF                        +8.3         +2.4
lines / branches covered (%)           100 / 99.78  100 / 100
mutants caught (all / control, %)      86.7 / 90.0  100 / 100
static drop, worst rail (%)            0.67         0.26
power (mW)                             94.8         16.2
placed cells                           101,826      64,336
=====================================  ===========  ===========

2 Top
=====

The top's whole run passed its layout, timing, bench and coverage groups and
showed the three items of the 'tool:' rows, as before. Its gate-level runs
failed, all 24 of them, on an RTL assertion of the slice, which the top's
gate-level runs keep because they simulate the partitions from their RTL::

    OPEN  electrical   12 of 13 items passed, 771 s
    PASS  slack        36 of 36 items passed, 773 s
    PASS  bench        16 of 16 items passed, 1824 s
    OPEN  ir           0 of 2 items passed, 1854 s
    PASS  lvs          7 of 7 items passed, 1902 s
    PASS  coverage     4 of 4 items passed, 2177 s
    FAIL  gatesim      0 of 24 items passed, 2192 s
            fail synth/test=opcodes: fails from seed1, ones: %Error: femc_bank_tracker.sv:316:
            Assertion failed in femc_tb.dut.u_u_bank2.u_tracker.walk_list_match

The run was then ended by the kernel's out-of-memory killer, at about
4,400 s, while its mutant proofs (two processes of 15.5 GB) ran beside a
CI run that had been started on the same machine. Its drc, mutants and
levels checks and its verdict were not reached.

The assertion compares F3's registered LOCK list with the table entry of
F3's identifier whenever that entry is busy and locked. The identifier has
no reset and is read only while F3 is valid. With 80 entries and 7 bits, a
random power-up state can leave it past entry 79, where the RTL reads
outside the table, and the gate-level runs start from random and all-ones
states. The slice's own gate-level runs simulate its netlist, which holds
no assertion, and the benches start from zero, so neither saw it. Commit
4aa0e8e narrows the assertion to identifiers inside the table. Synthesis of
every level gives byte-identical netlists after the change.

The top's whole run was made again in the repository's own build folder on
commit 4aa0e8e, on copies of the same layouts (byte-identical DEF and
netlists) and of the partitions' whole-run reports, with ``-j 4 --record``.
It took 8,460 s, most of it in DRC. Every gate-level run now passes::

    PASS  slack        36 of 36 items passed, 841 s
    PASS  bench        16 of 16 items passed, 1850 s
    PASS  power        4 of 4 items passed, 1915 s
    PASS  lvs          7 of 7 items passed, 1992 s
    OPEN  ir           0 of 2 items passed, 2021 s
    PASS  coverage     4 of 4 items passed, 2024 s
    PASS  gatesim      24 of 24 items passed, 2250 s
    PASS  mutants      2 of 2 items passed, 4519 s
    PASS  drc          3 of 3 items passed, 8460 s
    FAIL  levels       0 of 2 items passed, 0 s
            fail femc_bank: build/signoff/femc_bank/report.json says PASS, but changed since: rtl/bank/femc_bank_tracker.sv
            fail femc_port: build/signoff/femc_port/report.json says PASS, but changed since: rtl/bank/femc_bank_tracker.sv
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL femc (not signed off): 26 passed; failed: levels; open: ir, electrical

The levels check fails because the partitions' runs predate the assertion
change, as it should. Its figures are setup +4.2 ps and hold +25.0 ps at
SS, setup +169.3 ps and hold +9.1 ps at FF, 100% of lines and 99.83% of
branches covered, 26 of 30 mutants and 16 of 20 control mutants caught,
and 397.4 mW. The open items are the three 'tool:' rows, whose figures on
this build are 2.22% (VDD) and 2.39% (VSS) at ``u_bank0``'s single node,
and 1,856 ports.

3 Own checks
============

The own checks ran after the whole runs, in the same ``make signoff``. Each
is listed below with its result on this build.

=====================  ======  ==============================================
Check                  Result  Figures
=====================  ======  ==============================================
check-flow             pass    0 router markers and 0 wiring faults at every
                               level; setup +7.0, +12.5, +13.0 ps at SS, hold
                               +8.4, +5.2, +8.5 ps at FF
check-floorplan        pass    pin sides, keep-outs, layers, chains
check-routed           pass    a buffer within 10 um of every port
check-slvt             pass    8.1%, 9.5%, 4.1% of placed cells
check-clocks           pass    worst 24.3 ps at SS, 26.8 ps at FF (limit 30)
check-ir               fail    no sign-off report of the top, whose run was
                               killed; the partitions' shares passed (slice
                               0.67%, port unit 0.26%, limit 1.5%)
check-ir-flat          pass    VDD 1.50%, VSS 1.58% (limit 3%); top grid's
                               share 0.43% and 0.44% (limit 1.5%)
equiv-all              pass    every level equivalent to its RTL
scan-shift-all         pass    39 chains, 123,768 stages at the top
flat-timing            pass    SS func +8.0 / +15.5 ps, FF func +169.3 /
                               +5.2 ps, SS shift +552.3 / +15.5 ps, FF shift
                               +700.0 / +5.2 ps (setup / hold)
=====================  ======  ==============================================

``make signoff`` therefore ended in failure, on the top's whole run and on
check-ir, which reads that run's report.

4 Not run or open
=================

- Whole runs of the slice and the port unit on commit 4aa0e8e, so that the
  top's levels check passes, and then one ``make signoff`` from a clean
  checkout of the final commit.
- The three 'tool:' rows of the top stay open, each with its own check
  passing (``make check-ir-flat``, ``make check-routed``).
- ``make check-ir`` failed in this run for want of the top's report. Run
  again on the top's second report, it fails on the top's single-node
  figure, the cause of the 'tool:' rows: 2.39% against the top's 1.5%
  share, and 2.39% + 0.62% = 3.0% on VSS against the rail's 3% (VDD 2.22% +
  0.67% = 2.9% passes). The flat check, which gives each partition cell its
  own power, reads 1.58% on VSS for the whole rail.
- The replay-priority revision's whole runs are not part of this record.
