.. ===========================================================================
.. top-clock-trim.rst : partition clock arrival placed by a trim, top-route-9
.. ===========================================================================

==================================================
Partition clock arrival at the top, top-route-9
==================================================

Run top-route-9 is the top rebuilt from the clock tree stage onward on
bank-route-8 and port-route-6, whose views it reads unchanged. It is
compared with top-route-8 on the same partitions. Figures come from
``make check-clocks`` and from the top's final reports (SPEF read back).
The sign-off command was not run on top-route-9.

1 Cause
=======

The tree builder balances each partition's clock pin against the
``max_clock_tree_path`` arc of its view, and the arc matches the
partition's own mean insertion with the late derate (472.7 ps at 20 ps of
slew at SS in the slice's view, against 1.05 x 450.8 = 473.3 ps from its
own report). At the tree stage, on the platform's
wire estimate, the partitions lay within 5.3 ps of the top registers that
they talk to. After routing they lay 12 to 22 ps late against them:

::

    u_bank2         21.0     323.5     450.8     774.3        17     752.4      25.2
    PASS femc SS: u_bank2 against the top's registers: 17 registers, worst 25.2 ps at g_bank_events[2].u_retime.stage[0]$_SDFF_PP0_ (limit 30.0)

The estimate is pessimistic on wire, and a register's branch (up to 21
cells) carries more wire than a partition's (7 cells), so extraction moved
the top's registers earlier than the partitions. A first try that built
the tree with the extraction rules in force (every level rebuilt so) was
worse: the port unit came out about 50 ps late against its neighbours and
the top missed setup by 7.7 ps. Nothing in the flow placed the partitions
against their neighbours.

2 Fix
=====

- The tree stage reads copies of the partition views with the clock tree
  path arcs 4% long, so that the tree leaves every partition's clock pin
  early (26 to 34 ps at SS). Timing ignores these arcs. With 8% the pins
  came 54 to 58 ps early and the top's register insertion grew by 97 ps.
- After the tree, each partition's leaf net gets delay buffers, one at a
  time, until the partition's arrival (late arrival at the pin plus the
  view's arc at the pin's slew) lies at SS in the middle of the range
  spanned by the top's mean arrival and the top registers on its pins. The
  last buffer takes the size and threshold voltage that come nearest. Wires
  are estimated from the extraction rules for this step only, and the
  buffers are dont_touch. Each partition took one buffer::

      cts: u_bank0 27.0 ps early before trim, 1 trim buffers (BUFx10_ASAP7_75t_R), then -0.2 ps at SS and +9.7 ps at FF against its aim
      cts: u_port 32.7 ps early before trim, 1 trim buffers (BUFx2_ASAP7_75t_R), then -3.1 ps at SS and +20.0 ps at FF against its aim

- The clock report also holds each partition within 30 ps of the top's
  mean arrival, which the die ports' budgets count from (constraints
  chapter, section 7), and CI runs ``make check-clocks`` after the top is
  routed.

3 Results
=========

The partitions' arrival against the top's registers is compared below, in
ps (mean is the mean of the top registers on the partition's pins).

=========================  ==============  ==============  ==============  ==============
Figure                     SS route-8      SS route-9      FF route-8      FF route-9
=========================  ==============  ==============  ==============  ==============
top registers, mean        774.0           783.6           419.5           421.4
top registers, spread      33.7            33.1            17.1            16.7
u_bank0 arrival / mean     772.8 / 754.1   778.2 / 775.4   421.5 / 411.1   422.4 / 418.6
u_bank1 arrival / mean     774.1 / 761.9   777.2 / 777.2   417.7 / 413.8   416.8 / 417.9
u_bank2 arrival / mean     774.3 / 752.4   775.5 / 767.9   422.1 / 409.2   422.4 / 414.2
u_bank3 arrival / mean     785.2 / 768.4   787.5 / 784.3   424.6 / 417.0   422.8 / 423.1
u_port arrival / mean      782.1 / 769.9   786.1 / 784.0   437.5 / 418.5   436.0 / 421.8
worst, against registers   25.2            12.5            22.3            15.4
worst, against top mean    11.2            8.1             18.0            14.6
worst, slice to port unit  9.3             10.6            19.8            19.2
=========================  ==============  ==============  ==============  ==============

The top's final reports and the worst slack of the paths across the
partitions' pins are listed below, in ps.

===============================  ============  ============  ============  ============
Figure                           SS route-8    SS route-9    FF route-8    FF route-9
===============================  ============  ============  ============  ============
worst setup (final report)       +32.2         +14.1         +192.2        +190.7
worst hold (final report)        +26.5         +26.1         +5.0          +10.2
setup, die inputs to partitions  +32.2         +26.7         +192.2        +190.7
hold, die inputs to partitions   +32.7         +43.4         +19.0         +24.2
hold, partitions to top regs     +72.7         +97.9         +40.0         +52.9
hold, partitions to die outputs  +46.0         +40.5         +21.1         +19.4
===============================  ============  ============  ============  ============

The worst setup path of top-route-9 lies inside the top's register bridge
(``u_bridge_core.state[1]`` to ``bridge_read_data[13]``, with a hold buffer
on it), not across a partition. The tree stage's own report read -0.2 ps
and the global-route stage -30.5 ps (top-route-8: +18.9 and -6.3), because
repair there runs on the platform's estimate, on which the trimmed
partitions look early. ``make check-flow`` and ``make check-routed`` pass
on top-route-9 (0 router markers, legal placement, every net routed). The
clock check fails with ``BALANCE_LIMIT=10``:

::

    FAIL femc SS: u_bank1 against the top's registers: 17 registers, worst 12.5 ps at g_bank_events[1].u_retime.stage[3]$_SDFF_PP0_ (limit 10)
    FAIL femc FF: u_port against the top's mean arrival: +14.6 ps from 421.4 ps over 1860 registers (limit 10)
    make: *** [Makefile:79: check-clocks] Error 1

4 Open
======

- The trim aims at SS. The port unit's own tree scales differently between
  corners from the top's, so it sits 2.6 ps after the top's mean at SS and
  14.6 ps after it at FF.
- Every level's clock tree stage now depends on the trim script, so a
  change to it rebuilds the partitions too. Their rebuild gave views equal
  byte for byte to those of bank-route-8 and port-route-6.
- The trim's estimate relies on the router's estimates following the
  extraction rules once they are read.
- Sign-off slack of top-route-9 is not known. The routed setup margin fell
  from +32.2 to +14.1 ps, and on top-route-8 sign-off read 12.9 ps below
  the routed figure.
