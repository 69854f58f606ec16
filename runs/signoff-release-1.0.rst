.. ===========================================================================
.. signoff-release-1.0.rst : sign-off of both revisions for release 1.0
.. ===========================================================================

===============================================
Release 1.0: sign-off of both revisions
===============================================

Release 1.0's figures come from one build folder, filled by the two parts
of ``make signoff`` in turn, each with ``SIGNOFF_ARGS=--record``:

* ``make signoff-base`` on a clean clone of commit d615dfc with an empty
  ``build/`` (run record "Sign-off of the final base revision"). Its
  recipe also built the replay-priority revision's layouts (the patched
  sources, the ECO stage on the routed slice and the frozen top on it),
  with DEF and GDS files byte-identical to those of run bank-replay-2.
* ``make signoff-replay`` on a clean clone of commit 2950507 in the same
  ``build/``, described below.

``make signoff`` runs both parts in one call, but takes over eight hours at
``-j 4``, more than one working session on this machine, so it was made in
these two calls. Between the two commits the base revision's RTL,
testbench, constraints, design files and flow scripts are unchanged. The
changes are the replay-priority testbench patch (the wait-table cases of
the verification chapter, section 11.8), the ``signoff`` recipe (below),
pending rows and documents. In the second call make rebuilt no stage of
any layout. It wrote the partitions' timing views again from the same
databases, with the same content, since the checkout's files were newer
than the build's. It applied the changed patch to a fresh copy of the
sources and synthesized the patched slice. The sign-off command was
version 1.6d. Lines below are copied from its output, with its notes left
out where not quoted.

1 The recipe's missing step
===========================

The first ``make signoff-replay`` on a clean clone of commit 8ef6baf
stopped the revised slice's run at its size group::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco/femc_bank/synth/synth.v

The revised slice's configuration names the patched RTL's synthesis as its
synthesis netlist, and only the own equivalence check, which runs after
the whole runs, made it. The run was stopped, and commit 2950507 adds that
synthesis to the recipe ahead of the whole runs. The call was then made
again from a clean clone of that commit.

2 Revised slice
===============

The revised slice (``signoff/femc_bank_replay.toml``) was signed off in
4,763 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  structure    6 of 6 items passed, 101 s
    PASS  design       14 of 14 items passed, 237 s
    PASS  frozen       7 of 7 items passed, 287 s
            note: placement: frozen.except allows 10 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  lvs          7 of 7 items passed, 423 s
    PASS  crossings    2 of 2 items passed, 1364 s
    PASS  bench        15 of 15 items passed, 2576 s
    PASS  coverage     3 of 3 items passed, 2689 s
    PASS  equiv        6 of 6 items passed, 2889 s
    PASS  electrical   13 of 13 items passed, 2980 s
    PASS  parasitics   3 of 3 items passed, 2982 s
    PASS  slack        36 of 36 items passed, 2987 s
    PASS  corners      11 of 11 items passed, 2987 s
    PASS  rtl          7 of 7 items passed, 3011 s
    PASS  power        3 of 3 items passed, 3091 s
    PASS  macros       11 of 11 items passed, 3182 s
    PASS  routing      6 of 6 items passed, 4004 s
    PASS  ir           2 of 2 items passed, 4114 s
    PASS  exceptions   3 of 3 items passed, 4154 s
    PASS  constrained  19 of 19 items passed, 4156 s
    PASS  clocks       10 of 10 items passed, 4156 s
    PASS  sdc          20 of 20 items passed, 4156 s
    PASS  gatesim      24 of 24 items passed, 4201 s
    PASS  drc          3 of 3 items passed, 4264 s
    PASS  mutants      2 of 2 items passed, 4763 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS femc_bank_replay: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are compared below with the base slice's whole run of the
same build (commit d615dfc), in ps where not named.

=====================================  ==============  ================
Figure                                 Base slice      Revised slice
=====================================  ==============  ================
setup, func, SS                        +2.6            +2.8
hold, func, SS                         +21.6           +21.6
setup, func, TT                        +83.1           +82.9
hold, func, TT                         +12.9           +12.9
setup, func, FF                        +121.3          +120.4
hold, func, FF                         +8.3            +8.3
setup, shift, SS                       +7596.1         +7594.8
clock skew                             46.1            46.0
lines / branches covered (%)           100 / 99.78     99.47 / 99.12
mutants caught (all / control)         27/30, 18/20    27/30, 18/20
static drop, VDD / VSS (%)             0.67            0.675 / 0.617
power (mW)                             94.9            95.0
raw wake to replay (cycles, goal 7)    not a goal      6
cells added and moved (goal 300)       n/a             22
random-address rate (requests/cycle)   3.414           2.494
=====================================  ==============  ================

The frozen table kept ports, pins, pin order, outline, placement and clock
tree against the base slice's routed DEF, with the 13 exceptions that the
configuration names with their reason, and every exception matched a
change. The sign-off command counts 22 cells added or moved, since it
takes the three spare flops renamed to the loss counter as added; the
project's own count (``make eco-count``) gives 16 added and 3 moved. The
mutant survivors are those of the base slice (8, 15, 26, 97 and 106).

Coverage is lower than the base slice's, with six lines and four branches
not reached, against the limit of 90%. Two branches and four lines are the
NACKs of a request that misses the tag cache while the wait table has too
few free entries (``femc_bank_decide``, the missing-line case): in the
replay-priority revision forced replays keep emptying the wait table, and
no run fills it while a miss arrives. One branch and its two lines are a
speculative wake in the wait table that is not confirmed
(``wake_pending`` set at the wait table's confirm). The fourth branch is
the empty else of the tracker's write under its gated clock, which the
base slice does not reach either. They are listed in the verification
chapter, section 11.9.

3 Revised top
=============

The revised top (``signoff/femc_replay.toml``: the base top's netlist,
placement and wiring on the revised slice's views and GDS) ran for
10,265 s, most of it in DRC, and ended in failure on the mutant check::

    PASS  frozen       3 of 3 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 447 s
    OPEN  electrical   12 of 13 items passed, 1321 s
            fail port_buffers: 1856 ports meet logic with no buffer or pad between [open: tool: ...]
    PASS  slack        36 of 36 items passed, 1322 s
    PASS  lvs          7 of 7 items passed, 2230 s
    PASS  clocks       13 of 13 items passed, 2251 s
    PASS  bench        16 of 16 items passed, 2808 s
    PASS  coverage     4 of 4 items passed, 2839 s
    PASS  power        4 of 4 items passed, 2943 s
    OPEN  ir           0 of 2 items passed, 3387 s
            fail drop/VDD: 2.2267 % (at most 1.5), 15.6 mV at u_bank0 (183.845, 49.054) [open: tool: ...]
            fail drop/VSS: 2.3934 % (at most 1.5), 16.8 mV at u_bank0 (184.091, 49.053) [open: tool: ...]
    PASS  gatesim      24 of 24 items passed, 3634 s
    FAIL  mutants      1 of 2 items passed, 6370 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 10265 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL femc_replay (not signed off): 27 passed; failed: mutants; open: ir, electrical; not applicable: antenna, rebuilt, faults, record

The other 15 groups passed as well. The three 'tool:' rows are open as in
the base top, with the same cause, and their reasons are still true of the
command as installed (version 1.6d). The levels group read the revised
slice's report of section 2 and the port unit's of the base call.

Timing equals the base top's to the tenth of a ps: setup +4.2, +116.1 and
+169.3 ps and hold +25.0, +14.8 and +9.1 ps at SS, TT and FF in func mode,
and setup +552.4 ps at SS in shift mode. Clock skew is 50.5 ps, coverage
99.62% of lines and 99.34% of branches (the slice's missing cases of
section 2), power 398.2 mW, and the raw wake-to-replay goal 6 cycles
against 7.

The mutant check caught 25 of 30 of the draw over all modules (bar 26) and
14 of 20 of the control draw (bar 14). The base top's survivors 6, 12 and
17 (all) and 93, 99, 100 and 106 (control) survive again. The new
survivors are listed below with the run that catches each in the base
top.

=======  =======  ==========================================  ===============================================
Mutant   Draw     Change                                      Why it survives here
=======  =======  ==========================================  ===============================================
0        all      bank 2's wait-table entry 65 read as a      base: caught by ``nack``. The picker's search
                  FILL or LOCK list in the picker's search    serves only wakes that a lock's release, a
                  for FULL and EMPTY lists                    fill's install or a rewake set; in this
                                                              revision every flip wake is confirmed at once
                                                              and none of those reaches entry 65 of bank 2
13       all      the port unit's request arbiter of input    base: caught by ``random``, whose rate falls to
                  2 starts its rotation one place off         2.152 against the floor of 2.8; here the rate
                                                              falls to 2.001 (two-state bench), over this
                                                              revision's floor of 2.0
95       control  a wait-table entry of bank 0 kept out of    base: caught by ``fetch_add``; not analysed
                  the picker's search while it is picked      further
105      control  every entry of bank 1's first group of 32   base: caught by ``fetch_add``; as mutant 0,
                  left out of the search for FULL and EMPTY   for the lowest entries of bank 1
                  lists
=======  =======  ==========================================  ===============================================

Mutant 13's figure comes from the check's own two-state bench of this run
with ``+test=random +signoff_mutant=13``. Commit ea932d9 adds a case for
mutants 0 and 105 to the replay-priority testbench (verification chapter,
section 11.8); its check is section 5 below.

4 Own checks of the replay-priority revision
============================================

The own checks of the replay-priority revision ran after the whole runs,
in the same ``make signoff-replay``, and all passed.

=======================  ======  ===========================================
Check                    Result  Figures
=======================  ======  ===========================================
eco-check-top            pass    the revised top's DEF equals the base
                                 top's, byte for byte
eco-check-clocks         pass    partitions against the top's registers and
                                 against each other: worst 24.3 ps at SS
                                 and 26.8 ps at FF (limit 30); the revised
                                 slice's insertion 425.7 ps at SS, 225.5 ps
                                 at FF
equiv-femc_bank_replay   pass    patched RTL equal to its synthesis, and the
                                 ECO's netlist equal to that synthesis
eco-scan-shift           pass    8 chains, 25,467 stages, 432,939 stages
                                 checked, 0 errors
=======================  ======  ===========================================

``make eco-check-ir-flat`` (commit d939ba5) is new: the flat drop check of
the base revision, run on the revised top and slice with the power of
their own whole runs above and the port unit's of the base call. It was
not part of the call, and was run afterwards in the same checkout and
build. It passed, in 762 s: 1.50% on VDD and 1.58% on VSS for all levels
together (limit 3%), both at a slice's 64 x 64 register file, and the top
grid's share at the partitions' pins 0.43% and 0.44% (limit 1.5%), with
398.2 mW applied to 484,274 cells. These are the base revision's figures.
It stands in for the revised top's two drop rows.

The port-buffer row's own check, ``make check-routed``, ran in the base
call. The revised top's DEF is the base top's, and the revised slice keeps
its placement but for the 13 cells that its frozen table lists, none of
them a port buffer, so that result holds for the revised layout.

5 Mutant check on the new testbench case
========================================

In the same checkout, pulled to commit ea932d9, ``make eco-source`` applied
the new testbench patch to the copy of the sources, and
``signoff run signoff/femc_replay.toml --only mutants -j 4`` drew the same
mutants (1,122 s)::

    PASS  mutants      2 of 2 items passed, 1122 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 70.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL femc_replay (not signed off): 1 passed; not run: ...

Mutant 0 is now caught by the ``nack`` run, in the new phase::

    ERROR cycle 18912: heads woken by a release at wait-table entries 65 and 0: port 2 tag 04e1 LOAD_FE not answered within 600 cycles

The unmutated ``nack`` run of the same check passes, and ends at cycle
19,831 against its watchdog of 34,000. Mutant 105 still survives: the
phase's head in bank 1 did not show it, and the cause was not traced.
Mutants 13 and 95 survive as before, so the check passes with 26 of 30
and 14 of 20.

The revised slice's groups that read the testbench were run again on the
same commit with ``--only bench,mutants -j 4``, and passed: all 15 bench
items (531 s), with the same figures as in section 2, and the mutant check
with 27 of 30 and 18 of 20 and the same survivors (1,064 s)::

    PASS  bench        15 of 15 items passed, 531 s
    PASS  mutants      2 of 2 items passed, 1064 s
    SIGNOFF PARTIAL femc_bank_replay (not signed off): 2 passed; not run: ...

The revised top's four groups that read the testbench were then run on
the same commit with ``--only bench,coverage,gatesim,mutants -j 4``, and
passed, with the coverage of section 3 (99.62% and 99.34%) and the mutant
figures above::

    PASS  coverage     4 of 4 items passed, 1409 s
    PASS  bench        16 of 16 items passed, 1419 s
    PASS  gatesim      24 of 24 items passed, 1966 s
    PASS  mutants      2 of 2 items passed, 2393 s
    SIGNOFF PARTIAL femc_replay (not signed off): 4 passed; not run: ...

The whole runs of sections 2 and 3 used the testbench of commit 2950507.
On commit ea932d9 every group of the revised top has passed or stands in
a 'tool:' row, the layout groups in the whole run of section 3 (the
layout and views did not change) and the testbench groups here, but not
in one whole run.

6 Not run or open
=================

- The revised top's whole run in the call failed on its mutant check (25
  of 30 against 26). With the case of commit ea932d9 the check passes
  (section 5), and so do the revised top's bench, coverage and gate-level
  groups there, but the whole run was not made again on that commit, so no
  single whole run of the revised top ends with only 'tool:' rows open.
- The three 'tool:' rows of the revised top, each with its own check
  passing, as in the base top.
- ``make signoff-replay`` ended in failure on the revised top's run. The
  first call of it (commit 8ef6baf) stopped for the missing synthesis
  netlist (section 1).
- Mutant 13 survives in the revised top: a rate effect that this
  revision's random-address floor does not reach. Mutants 95 and 105 of
  the control draw survive; the case of commit ea932d9 aimed at 105 and
  does not catch it.
- Flat timing (``make flat-timing``) was not run on the revised
  revision. Its clock balance was (``make eco-check-clocks``), and the
  whole runs time each level on its partitions' views.
- CI was not run by hand on the commits of this record.
