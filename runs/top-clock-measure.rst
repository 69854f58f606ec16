.. ===========================================================================
.. top-clock-measure.rst : top clock trim on the clock check's measure
.. ===========================================================================

=========================================================
Top clock trim on the clock check's measure, top-route-12
=========================================================

Run top-route-12 is the top rebuilt from the clock tree stage onward on
bank-route-10 and port-route-8, whose layouts and views it reads unchanged.
It is compared with top-route-11 on the same partitions. Figures come from
``make check-clocks``, ``make flat-timing`` and the top's final reports
(SPEF read back), all on one build of the commit that brought the trim.

1 Cause
=======

On top-route-11 the clock balance check failed: ``u_bank1`` lay 35.8 ps
from ``u_port`` at SS and 36.8 ps at FF, against 30 ps. The trim had set
every partition within 4.2 ps of its aim on estimated wires, and the
wires were not the cause: read again with the extraction rules, the
tree-stage database gave every partition pin within 4 ps of its routed
arrival.

The trim and the check measured a partition differently. The trim took the
late arrival at the pin plus the view's clock tree path arc at the pin's
slew, which is the latest register's insertion with the late derate. The
check takes the arrival midway between early and late plus the mean
insertion from the partition's own clock report. For the slice the two
differ by 6 ps, for the port unit by 18 ps, so the port unit, trimmed onto
its aim, was 22.5 ps after the top's mean in the check. The trim also aimed
at SS alone, where the port unit's own tree, which scales differently from
the top's, sat 6.6 ps later at FF than at SS against the top's mean.

2 Fix
=====

- The trim now measures each partition as the check does, at SS and FF
  together, and keeps the buffer count whose larger gap of the two corners
  is least. It reads the partitions' own clock reports, which make now
  writes for the top's tree stage.
- The partition with most partitions on its pins (the port unit) is
  trimmed first, and each slice's aim takes in the port unit's trimmed
  arrival as well as the top's mean and the top registers on its pins.
- A first run on that measure left ``u_bank0`` untrimmed, 16.6 ps before the
  top's mean at SS after routing, and the DRAM returns into it, which run
  from the die's pins straight to the slice's pins, had the top's least
  setup slack (+7.4 ps). After repair and routing the top's mean came
  later against the partition pins, by 6 to 8 ps at SS and 2 to 5 ps at
  FF, in both top-route-11 and that run. The aim is now moved by 6.0 ps at
  SS and 3.5 ps at FF.

The trim's log of top-route-12 (gaps are arrival less aim)::

    cts: u_port aim 726.2 ps at SS and 392.5 ps at FF; -2.0 and +13.1 ps against it before trim, 0 trim buffers (), then -2.0 and +13.1 ps
    cts: u_bank0 aim 713.0 ps at SS and 394.2 ps at FF; -8.0 and -9.1 ps against it before trim, 1 trim buffers (BUFx6f_ASAP7_75t_SL), then +6.1 and -0.5 ps
    cts: u_bank3 aim 721.2 ps at SS and 396.7 ps at FF; -17.6 and -16.2 ps against it before trim, 1 trim buffers (BUFx12_ASAP7_75t_L), then +2.6 and -3.9 ps

3 Results
=========

Each partition's registers against the top's mean arrival are compared
below, in ps, from ``make check-clocks``.

=======================================  ============  ============  ============  ============
Figure                                   SS route-11   SS route-12   FF route-11   FF route-12
=======================================  ============  ============  ============  ============
top registers, mean arrival              722.5         719.6         389.8         387.1
``u_bank0`` against the mean             -2.9          -1.0          +4.0          +5.7
``u_bank1`` against the mean             -13.3         -4.8          -7.7          -0.6
``u_bank2`` against the mean             -3.9          -0.8          +2.3          +5.2
``u_bank3`` against the mean             +3.1          +3.3          +3.7          +4.4
``u_port`` against the mean              +22.5         +2.7          +29.1         +16.8
worst, against the top registers         23.1          24.6          27.6          15.0
worst, slice to port unit                35.8          7.5           36.8          17.4
=======================================  ============  ============  ============  ============

The top's timing is compared below, in ps. The flat figures come from
``make flat-timing`` (every level's netlist and SPEF together).

=======================================  ============  ============
Figure                                   top-route-11  top-route-12
=======================================  ============  ============
setup at SS, final report                +15.9         +17.6
hold at FF, final report                 +9.5          +10.0
setup at SS, flat                        not run       +11.8
hold at FF, flat                         not run       +5.0
own cells                                11,459        12,016
router markers                           0             0
=======================================  ============  ============

The flat figures' worst paths lie inside the slices at both corners, as
when each slice is timed alone. The top's cells grew by 557, most of them
hold buffers (891 in the route stage).

4 Open
======

- The shift of the aim comes from two runs, and nothing checks that it
  holds for another floorplan or tree. The check after routing decides.
- The port unit stays 16.8 ps after the top's mean at FF. No trim can make
  a pin earlier, and a longer reserve on the tree builder's arcs raised the
  top's insertion (run record "Partition clock arrival at the top,
  top-route-9", section 2).
- ``make check-clocks`` and ``make eco-check-clocks`` pass on this build,
  and so do the top's scan shift, its equivalence proof and the flow,
  floorplan, routed and SLVT checks.

5 Sign-off of the top
=====================

The whole sign-off run of the base top (``signoff run signoff/femc.toml -j 4
--record``, 130 minutes, on the build above, with the partitions' whole
runs of bank-route-10 and port-route-8 beside it) ends as below::

    OPEN  electrical   12 of 13 items passed, 632 s
            fail port_buffers: 1856 ports meet logic with no buffer or pad between: ... [open: tool: ...]
    OPEN  ir           0 of 2 items passed, 1602 s
            fail drop/VDD: 2.2936 % (at most 1.5), 16.1 mV at u_bank0 (183.845, 49.054) [open: tool: ...]
            fail drop/VSS: 2.4651 % (at most 1.5), 17.3 mV at u_bank0 (184.091, 49.053) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 4183 s
    PASS  drc          3 of 3 items passed, 7791 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN femc (not signed off): 27 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Only the three 'tool:' rows are open, and the own checks that stand in for
them pass on this build (``make check-ir-flat``: 1.50% on VDD and 1.58% on
VSS for all levels, 0.43% and 0.44% for the top grid; ``make
check-routed``). The run's figures are listed below.

=====================================  ===============================
Figure                                 top-route-12
=====================================  ===============================
setup slack, func, SS / TT / FF (ps)   +5.1 / +122.2 / +180.5
hold slack, func, SS / TT / FF (ps)    +27.0 / +14.7 / +9.8
lines and branches covered             99.88%, 99.70%
mutants caught (all / control)         27 of 30, 16 of 20
power, workload run at TT              413.7 mW
static drop at one node a partition    2.29% (VDD), 2.47% (VSS)
=====================================  ===============================

The sign-off setup slack lies 12.5 ps under the flow's final report
(+17.6 ps), as it lay 12.9 ps under it on top-route-8. The own split of the
drop (``make check-ir``) adds the single-node figure to the slice's own and
fails (VSS 2.47% + 0.70% = 3.17% against 3%), a listed miss with the flat
check standing in.

6 Sign-off of the revised top
=============================

The replay-priority top is the routed database of top-route-12 on the
revised slice's views and GDS. Its whole run (``signoff run
signoff/femc_replay.toml -j 4 --record``, 135 minutes, with the whole runs
of the revised slice and the port unit beside it) ends as below::

    OPEN  electrical   12 of 13 items passed, 182 s
            fail port_buffers: 1856 ports meet logic with no buffer or pad between: ... [open: tool: ...]
    OPEN  ir           0 of 2 items passed, 2017 s
            fail drop/VDD: 2.295 % (at most 1.5), 16.1 mV at u_bank0 (183.845, 49.054) [open: tool: ...]
            fail drop/VSS: 2.4667 % (at most 1.5), 17.3 mV at u_bank0 (184.091, 49.053) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 5076 s
    SIGNOFF OPEN femc_replay (not signed off): 28 passed; open: ir, electrical; not applicable: antenna, rebuilt, faults, record

Setup is +5.1 ps at SS and hold +9.8 ps at FF, as in the base top. Lines
and branches are covered at 99.65% and 99.40%, the workload run draws
413.9 mW, and the mutant check catches 27 of 30 and 14 of 20, the limit of
the control logic. Its survivors are 6, 13 and 17 of the draw over all
modules and 93, 95, 99, 100, 106 and 107 of the control logic. The flat
drop check of the revised top (``make eco-check-ir-flat``, run with the
script's own command while the run went on) gives 1.50% and 1.58%, and
0.43% and 0.44% for the top grid.

A first start of this run was made with the patched sources missing from
the build and stopped, and a second, beside the base top's mutant proofs,
was ended by the kernel's out-of-memory killer after 32 minutes. The run
above was started alone once the base top's proofs had ended.
