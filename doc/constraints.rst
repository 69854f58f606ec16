.. ===========================================================================
.. constraints.rst : clocks, modes, port budgets and exceptions
.. ===========================================================================

===========
Constraints
===========

Each level has one constraints file, ``constraints/femc.sdc``,
``constraints/femc_port.sdc`` and ``constraints/femc_bank.sdc``, in ps and
fF. The mode is taken from the variable ``MODE`` (``func`` or ``shift``).
Layout leaves ``MODE`` unset, which gives functional timing with ``scan_en``
left free, so that the scan paths also get hold repair. Every file is
arranged by clock and then by interface.

1 Clocks
========

The clocks of every mode are listed below. The partitions call their clock
port ``clk`` and name the clock ``core_clk``.

============  ============  ===========  ============  ===============  ==============
Clock         Port (top)    func period  shift period  setup uncert.    hold uncert.
============  ============  ===========  ============  ===============  ==============
core_clk      core_clk      833 ps       10 ns         25 ps            8 ps
fabric_clk    fabric_clk    2.5 ns       10 ns         75 ps            8 ps
============  ============  ===========  ============  ===============  ==============

2 Modes
=======

The modes differ only in the values below.

=======  ============================  ===================================
Mode     scan_en                       Port budgets
=======  ============================  ===================================
func     0 (case analysis)             as in section 3
shift    1 (case analysis)             2.0 ns on every port but clocks
                                       and asynchronous resets
layout   free, with the scan budget    as in section 3
=======  ============================  ===================================

3 Port budgets
==============

3.1 Top
-------

Budgets count from the mean clock arrival at the registers
(``at_mean_arrival`` from the sign-off command's ``sdc.tcl``), so they follow the clock tree
once it is built. The top's budgets are the specification's.

=========================  ===========  ==========  =====================
Ports                      Clock        Budget      Edge
=========================  ===========  ==========  =====================
``net_*``                  core_clk     330 ps      west
``dram_*``                 core_clk     420 ps      east
``ahb_*``                  fabric_clk   1250 ps     north
``scan_in``, ``scan_out``  both         330 ps      north
=========================  ===========  ==========  =====================

3.2 Partitions
--------------

Every partition port is registered close to its pin, so a budget only
divides one core cycle between the two sides of a pin. The usable cycle is
the period less the setup uncertainty, 833 - 25 = 808 ps.

A link between two partitions, or between a partition and a top register,
has a register at each end. Each end is given a budget of 450 ps, which
leaves 808 - 450 = 358 ps inside each partition for clock-to-output or
setup and the wire to the pin. The two ends then use 2 x 358 = 716 ps, and
the remaining 92 ps cover the top's wire across a channel (at most 10 um)
and the clock skew between the two partitions' clock pins.

A partition port that continues to a top port takes the top's budget plus
20 ps, which covers the port buffer and the wire between the die edge and
the partition's pin (2.16 um of margin). The slices' DRAM ports take more,
460 ps for outputs and 490 ps for inputs. The top's budget is counted from
the mean arrival at the top's registers, which sit about 750 ps into the
top's tree at SS, and the 5% derate on that latency and on the slice's pin
costs about 60 ps that the slice's own analysis does not see. With 460 ps on
the inputs, the top missed setup on DRAM return inputs by 9.2 ps. The top
must also balance its registers to the partitions' insertion delay for the
two means to agree; that is checked at the top after clock tree synthesis.

A partition pin that the top joins straight to a die port (the network
and DRAM ports and the scan chains' ends) keeps 30 ps of hold in hand, as a
``-min`` input or output delay of -30 ps in every mode. No row lies in the
die margin to hold a delay cell, and the top's tree may clock a partition's
registers up to 30 ps before or after the top's own, which is the skew
bound at port registers. The hold delay is therefore placed inside the
partition, behind its pin buffer. The port unit's network inputs keep
40 ps, because the top's tree clocked the port unit 12 ps after its own
registers at SS, and 30 ps left the network inputs 1.2 ps short of hold at
FF. Links between partitions and to the top's registers keep a ``-min`` of
0, since the top can pad them in a channel beside the pins.

The reset of each partition comes from the last flop of the top's reset
retiming chain, placed beside the partition's pin, so its outside part is a
clock-to-output (about 60 ps at the slow corner) and a short wire. It is
given 200 ps, which leaves 608 ps for the partition's reset tree to about
21,000 flops.

The partition budgets that follow from these rules are listed below.

===============  =========================================  =========
Partition        Ports                                      Budget
===============  =========================================  =========
femc_bank        ``req_*``, ``rsp_*`` (port unit link)      450 ps
femc_bank        ``ev_*`` (to the top's retiming flops)     450 ps
femc_bank        ``dram_*`` inputs (top ports)              490 ps
femc_bank        ``dram_*`` outputs (top ports)             460 ps
femc_bank        ``rst_n``                                  200 ps
femc_bank        ``scan_in``, ``scan_out``, ``scan_en``     350 ps
femc_port        ``bank*_req_*``, ``bank*_rsp_*``           450 ps
femc_port        ``ev_ecc_*``                               450 ps
femc_port        ``net_*`` (top ports)                      350 ps
femc_port        ``rst_n``                                  200 ps
femc_port        ``scan_in``, ``scan_out``, ``scan_en``     350 ps
===============  =========================================  =========

In shift mode every port of every level has 2.0 ns of the 10 ns cycle, as
the specification sets for the top. The minimum delay of every port is 0,
except on the pins that the top joins straight to die ports (above).
The sign-off configuration of each partition states these budgets, with the
top's driver and load, as its port limits.

4 Drivers, loads and derates
============================

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and every
output carries 5 fF. The ``set_driving_cell`` lines stand alone on their
lines, so that the copy of the constraints from which the partition views
are written can drop them: a driving cell on the clock port would be
counted into every arc of a view.

Cell and net delays are derated by 5% early and late. The register files
(``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a typical view only,
so their delays are derated by 10% early and late and their setup checks by
10% late. An early derate below 1 on their hold checks would shrink them, so
none is set.

5 Exceptions
============

Every exception of the three files is listed below with its reason.

==============================================  =====  ====================================================
Exception                                       Level  Reason and proof
==============================================  =====  ====================================================
``set_max_delay 833 -ignore_clock_latency``     top    The clocks are asynchronous. Every crossing ends in
between core_clk and fabric_clk, both ways             a two-flop synchronizer or in a register that takes
                                                       the bridge's word or read data under the
                                                       synchronized request or acknowledge. That data has
                                                       no reset and keeps its value, through a reset of
                                                       its own domain too, while its level is high in
                                                       either synchronizer flop, so only its delay is
                                                       bounded, to one core period.
``set_false_path -hold`` between the clocks     top    Hold has no meaning across an asynchronous
                                                       crossing; the delay bound above stays.
``set_max_delay 833 -ignore_clock_latency``     top    The resets are asynchronous at the pin and enter
from ``core_rst_n`` and ``fabric_rst_n``               only the first stage of ``femc_reset_sync``.
``set_false_path -hold`` from the resets        top    As above.
``set_case_analysis`` on ``scan_en``            all    Selects the mode (0 in func, 1 in shift).
``set_false_path -setup`` from ``scan_in`` and  all    Scan data moves only in shift mode, where these
to ``scan_out``                                        ports are timed against 10 ns. Hold stays checked
                                                       in every mode. In layout mode ``scan_en`` is
                                                       included, which lets the flow repair hold on the
                                                       shift paths without building the enable's tree for
                                                       an 833 ps cycle.
==============================================  =====  ====================================================

6 Partition views
=================

The top reads each partition as a macro, with its abstract and a timing
view for each corner. A view is written in a session with one corner only,
from a copy of the partition's constraints without the ``set_driving_cell``
lines (``build/LEVEL/views/views.sdc``). With several corners loaded every
view would carry the slow corner's clock-to-output, which hides hold misses
at the top.

7 Clock balance across partitions
=================================

The top's clock tree ends at each partition's clock pin, and the partition's
registers sit behind its own tree. Seen from the top, a partition's
registers are clocked at the top's arrival on the clock pin plus the
partition's mean insertion delay. That sum is called the partition's
arrival here.

The budgets of section 3.2 count from the mean arrival on each side of a
pin, so they hold across a link only while both sides are clocked together.
The die ports' budgets count from the mean arrival at the top's registers.
The bound on the difference follows from setup at the slow corner and hold
at the fast corner:

- A link between partitions leaves 92 ps for the top's wire across the
  channel and the skew between its ends. A skew of 30 ps leaves 62 ps for
  the wire, which is one repeater and at most 10 um of metal.
- At the fast corner an ``SDFHx1`` drives its output about 35 ps after its
  clock into a light load, and its hold time is below zero. Less the hold
  uncertainty of 8 ps, a capture register clocked up to 27 ps after the
  launching one meets hold on a direct link without hold buffers. Links
  between partitions and to the top's registers are padded beside the pins
  where they need it, so this does not bind.
- A partition pin that the top joins straight to a die port keeps 30 ps of
  hold in hand (section 3.2), and no delay cell can be placed in the die
  margin. A partition clocked more than 30 ps after the top's mean arrival
  would miss hold on such an input, and one clocked more than 30 ps before
  it on such an output. This binds.

The bound is 30 ps at every corner. The sign-off command lets a level's
registers on port paths lie up to 5% of the period from their mean
arrival, or 30 ps where that is more (41.7 ps at 833 ps), but it does not
see a partition's registers from the top, because it takes each partition
as a macro.

The top's clock tree is built against the insertion delay that each
partition's view gives on its clock pin (the ``max_clock_tree_path`` arc).
On its own the tree builder left the partitions 12 to 22 ps late against
the top registers that they talk to after routing (top-route-8), and the
place moved from build to build. The tree stage therefore reads copies of
the views with these arcs 4% long, so that every partition's clock pin
lands early, and then adds delay on each partition's own leaf net, one
buffer at a time. A partition's registers are placed by the arrival at its
pin, midway between early and late, plus the mean insertion from its own
clock report, as the clock check places them. The aim at each corner is
the middle of the range spanned by the top's mean arrival, the top
registers on the partition's pins and the partitions on its pins that are
already trimmed, the port unit first. The top's registers are taken 6.0 ps
later at SS and 3.5 ps later at FF than estimated, the shift that repair
and routing brought in two runs. The buffer count whose larger gap of SS
and FF is least is kept, and the last buffer takes the size and threshold
voltage that do best. The trim runs ahead of timing repair, on wires
estimated from the extraction rules, and is logged in
``build/femc/cts/cts.log``.

The die's network request pins reach the port unit's pins with no register
of the top between them, so their budget counts from the top's mean arrival
straight to the port unit's registers, and no repair can help them. The trim
may leave the port unit up to a buffer's delay early at SS, where one more
buffer would make it later at FF, and routing moves the top's mean later.
After setup repair, when the worst setup path at SS ends at a port unit pin,
the top's eco stage puts one buffer before the port unit's clock pin, routes
its two nets, and keeps it only if the worst setup slack at SS improves
(``flow/port_clock.tcl``, logged in ``build/femc/eco/port_clock.log``). Hold
repair at FF follows it.

The comparisons are listed below. Each is made at SS and at FF by
``flow/clock_report.tcl``, on the routed database with its extracted
parasitics, or after clock tree synthesis with estimated ones.

============================  ==========================================  =======
Interface                     Compared                                    Limit
============================  ==========================================  =======
partition and top registers   the partition's arrival against each top    30 ps
                              register on ``core_clk`` that drives one
                              of its pins or is driven by one
partition and the top's mean  the partition's arrival against the mean    30 ps
                              arrival at the top's registers on
                              ``core_clk``
bank slice and port unit      the two partitions' arrivals                30 ps
============================  ==========================================  =======

Every arrival is taken midway between the early and the late arrival,
as the sign-off command's mean arrival is. The partition's insertion delay
is the mean over its registers from its own clock report at the same
corner, and register files and clock gates are left out of it. The same
script reports at every level the insertion delay of each clock (least,
mean and greatest, at the registers and at the register files) and the
timer's skew between related registers.
