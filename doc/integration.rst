.. ===========================================================================
.. integration.rst : what the chip provides around the block
.. ===========================================================================

=================
Integration notes
=================

1 Block
=======

Liphook-FEMC is delivered as one hard block, ``femc``, for each memory channel
of the processor. It sits between the router on its west side and the
channel's DRAM controller on its east side, with its register port toward the
fabric on the north side. Inside it are one port unit and four bank slices,
placed as partitions, and the top's own logic in a strip along the north edge.
Two revisions are delivered with the same outline, pins and abstract
(section 13). The behaviour at the ports is specified in the interface
chapter, and these notes cover what the chip must provide around the block.

The layouts are runs bank-route-11 (slice), port-route-9 (port unit) and
top-route-14 (top) of run record "Settled mixed streams and port-route-9".
The replay-priority revision's slice is run bank-replay-3, the ECO of
bank-route-11, and its top (run top-replay-4) is the base top's layout on
the revised slice's views. Each table names the runs that it was measured
on. Tables that name port-route-8 and top-route-13 were measured on the
layouts before the port unit's mend, with the same slice, and were not
measured again: the hand-off files, the whole runs of the tops, the power
and the static drop.

2 Outline and keep-out
======================

The block is a square placed in R0, and its abstract leaves a monitor
keep-out open at the south-east corner. The figures are listed below.

=====================  ===================================  =================
Figure                 Value                                Source
=====================  ===================================  =================
Outline                393.12 x 393.12 um, from (0, 0)      run size-3
Area                   154,543.3 um²                        run size-3
Die margin             2.16 um on every side, no rows       run size-3
Monitor keep-out       (363.12, 0) to (393.12, 30) um       top-route-14
Blocked in the layout  M1 to M9, Pad and placement          top-route-14
Open in the abstract   the keep-out on every layer, and     hand-off abstract
                       M8, M9 and Pad over the whole block
=====================  ===================================  =================

The keep-out is kept free for the chip's thermal and process monitor on
every layer the block uses. Slice ``u_bank0`` carries a notch there on M1 to
M6 (360.96 to 390.96 um in x, 2.16 to 32.16 um in y), and the top blocks the
keep-out on every layer. The chip places its monitor in this area and routes
to it across the south or east edge, or from M8 and M9.

3 Pins
======

3.1 Edges and layers
--------------------

Every signal pin lies on one edge, on the layer listed below. A pin is a
0.192 um long and 0.024 um wide shape on its own track, and the abstract
gives each position.

=====  =====  ====  ===============================================================
Edge   Layer  Pins  Groups
=====  =====  ====  ===============================================================
west   M4     912   network requests (520) and responses (392) of ports 0 to 3
east   M4     944   DRAM read commands (180), write commands (440) and read
                    returns (324) of banks 0 to 3
north  M5     169   AHB-Lite (86), scan (79), clocks and resets (4)
south         0     none
=====  =====  ====  ===============================================================

The supply pins are the M7 straps of section 11. The 944 east pins carry
the 7-bit read identifiers of the 80-entry read tracker.

3.2 Bands
---------

Each port and each bank has its own band, level with the slice it feeds, so
that the router's and the DRAM controller's wires run straight. The bands are
listed below as the span of the pin centres.

=================  =====  ====================  ====
Group              Edge   Span (um)             Pins
=================  =====  ====================  ====
network port 0     west   y 3.420 to 87.276     228
network port 1     west   y 98.460 to 182.316   228
network port 2     west   y 193.500 to 277.356  228
network port 3     west   y 288.540 to 372.396  228
DRAM bank 0        east   y 33.372 to 87.372    236
DRAM bank 1        east   y 128.412 to 182.412  236
DRAM bank 2        east   y 223.452 to 277.452  236
DRAM bank 3        east   y 318.492 to 372.492  236
clocks and resets  north  x 54.780 to 60.732    4
AHB-Lite           north  x 62.748 to 231.756   86
scan               north  x 233.772 to 388.908  79
=================  =====  ====================  ====

Every port but a clock is received or driven through a buffer placed
within 10 um of its pin, inside the partition that the pin joins or, for
the AHB-Lite, reset and scan ports, in the top's north strip
(``make check-routed``). Every port is registered close to its pin, so no
path runs from an input to an output.

4 Clocks
========

4.1 Periods
-----------

The block takes two clocks, listed below.

==============  ==================  ===========  ==========  =========  =========
Clock           Source              Functional   Scan shift  Setup      Hold
                                                             uncert.    uncert.
==============  ==================  ===========  ==========  =========  =========
``core_clk``    channel core clock  833 ps       10 ns       25 ps      8 ps
``fabric_clk``  fabric clock        2.5 ns       10 ns       75 ps      8 ps
==============  ==================  ===========  ==========  =========  =========

The two clocks are asynchronous to each other, and every crossing inside the
block is synchronized. The router's link logic and the DRAM controller's bank
queues must run on the same ``core_clk`` as the block, because their ports are
timed against it.

4.2 Arrival at the registers
----------------------------

The port budgets of section 5 count from the mean arrival of the clock at the
block's registers, so the chip must balance its partners' registers to that
arrival. The insertion from each clock pin to the registers is listed below
in ps, midway between the early and the late arrival (``make check-clocks``
on top-route-14).

==============  ======  =====  =====  =====  ============================
Clock           Corner  Least  Mean   Most   Registers
==============  ======  =====  =====  =====  ============================
``core_clk``    SS      773.2  792.6  808.1  1,844 of the top
``core_clk``    FF      410.5  424.7  434.1  1,844 of the top
``fabric_clk``  SS      189.8  192.0  193.9  74 of the top
``fabric_clk``  FF      98.7   100.3  102.2  74 of the top
==============  ======  =====  =====  =====  ============================

The partitions' registers lie within 30 ps of the top's registers that
share a net with them, the worst at 14.3 ps at SS and 25.2 ps at FF, and
within 21.9 ps of the top's mean arrival. The top's timing view of
top-route-13 gives the chip's timer the clock tree paths listed below, for
an input slew of 20 ps, with the load of each clock pin.

==============  ======  ====================  ============
Clock           Corner  Clock tree path (ps)  Pin load
==============  ======  ====================  ============
``core_clk``    SS      709.9 to 805.0        1.60 fF
``core_clk``    FF      391.3 to 456.6        1.82 fF
``fabric_clk``  SS      141.6 to 153.3        6.48 fF
``fabric_clk``  FF      78.7 to 85.2          6.69 fF
==============  ======  ====================  ============

5 Port budgets
==============

The partner's share of each cycle is the port budget. It is set as the
maximum input and output delay of every port of a group, counted from the
mean clock arrival at the block's port registers, and the minimum delay is 0.
The budgets and the time they leave inside the block, before on-chip
variation, are listed below.

================================  ==========  =====  =============  =======  =======
Ports                             Clock       Edge   Budget,        Budget,  Inside
                                                     func           shift    (func)
================================  ==========  =====  =============  =======  =======
``net_*``                         core_clk    west   330 ps         2.0 ns   478 ps
``dram_*``                        core_clk    east   420 ps         2.0 ns   388 ps
``ahb_*``                         fabric_clk  north  1.25 ns        2.0 ns   1.18 ns
``scan_in``, ``scan_out``         both        north  330 ps,        2.0 ns
                                                     hold only
``core_rst_n``, ``fabric_rst_n``  their own   north  833 ps bound,
                                                     no hold
================================  ==========  =====  =============  =======  =======

The block was timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF
on each output. The hand-off constraints give each budget against the
register clock pin whose arrival lies nearest the mean, so they read in any
timer without the sign-off command's script that the project's constraints
source.

The block meets its budgets on the hand-off files, and the sign-off command
found the margins below on the routed levels (slack in ps).

==================  =================  =================  ======================
Level               Hand-off, SS func  Hand-off, FF func  Sign-off setup, hold
                    setup, hold        setup, hold        (run)
==================  =================  =================  ======================
femc_bank           +8.9, +38.8        +145.7, +7.9       +2.5, +5.5
                                                          (bank-route-11)
femc_bank, replay   +5.6, +34.5        +147.0, +7.5       +3.2, +6.0
                                                          (bank-replay-3)
femc_port           +18.1, +13.7       +141.9, +5.1       +13.4, +2.9
                    (port-route-8)     (port-route-8)     (port-route-9)
femc                +12.1, +34.2       +180.9, +12.1      +5.0, +12.0
                                                          (top-route-13)
==================  =================  =================  ======================

Timed flat, with the netlists and parasitics of every level together
(``make flat-timing`` on top-route-13), the paths from the input ports have
+25.6 ps of setup slack at SS and +10.3 ps of hold slack at FF, and the
paths to the output ports +23.0 ps of setup slack at SS.

6 Resets and link start-up
==========================

6.1 Resets
----------

The resets must meet the requirements below.

* ``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous at the
  pins. The block synchronizes each to its own clock through two flops.
* Each reset is held low for at least 16 cycles of its own clock, with that
  clock running, because every flop resets synchronously.
* ``core_rst_n`` is the reset of the channel's core domain. The router's link
  logic for this channel and the DRAM controller's four bank queues must be
  reset with it, every time it is asserted. A core reset drops every request
  and DRAM command in flight, acknowledged stores still in the DRAM queues
  included, and loses cached full/empty bits not yet written back.
* The block's internal release follows the rising edge of ``core_rst_n`` by
  five core edges (two synchronizer flops, two retiming flops and a register
  at each partition's pin).
* ``fabric_rst_n`` can be asserted alone. It returns the AHB-Lite side to idle
  and does not disturb traffic.
* During scan shift the resets have no effect, because they act through the
  flops' D inputs.

6.2 Start-up of the links
-------------------------

Every credit link starts by the same rule (rule D6 of the specification).
Each end accepts transfers and credits from the first cycle after its own
release. It sends neither a transfer nor a credit for 16 core cycles after
that release, and then starts with the full credit count of the other end.
The releases of the two ends of a link must lie within 8 core cycles of each
other. The links are listed below.

==================  ===============  ===============  =========  ===========
Link                Sender           Receiver         Credits    Block's end
==================  ===============  ===============  =========  ===========
network request     router           block            16 a port  receiver
network response    block            router           16 a port  sender
DRAM read command   block            DRAM controller  16 a bank  sender
DRAM write command  block            DRAM controller  16 a bank  sender
DRAM read return    DRAM controller  block            8 a bank   receiver
==================  ===============  ===============  =========  ===========

The block's end is released five core edges after ``core_rst_n`` rises
(section 6.1), so the partner's release must lie within 8 core cycles of
that edge. A flit or credit that reaches the block during its quiet cycles
is accepted, and its credit is returned once the quiet cycles end.

7 Network router
================

The router must provide the following.

* Four request links, each starting with 16 credits, and four response links,
  for which the block starts with 16 credits each.
* Response credits returned whatever the state of its request path. The block
  stops taking requests once the responses for a withheld port fill its
  buffers, so a router that holds response credits until it can send requests
  would deadlock.
* Request and response credits within the router's budgets of the
  interface chapter (section 6.3), at which the block runs at full rate and
  the replay-priority revision keeps its wake-to-replay bound. The block's
  own part of each loop is counted from its registers in the
  specification's section on credit loops.

Responses carry the request's 16-bit return tag and may leave in any order.

8 DRAM controller
=================

The DRAM controller holds one queue for each bank and must provide the
following.

* Read and write command channels that start with 16 credits each at the
  block, and a return channel for which it starts with 8 credits.
* The order of commands to one address (a word key, or a line's metadata)
  within a bank queue, in the order of their issue cycles across the read and
  write channels. A write and a read to one address issued in one cycle take
  effect with the write first.
* Exactly one return for each read, with the read's identifier. Returns may
  come in any order, and none is sent without a return credit.
* A metadata store of one byte for each line, read and written by commands
  with the metadata flag. Its contents after power-up are whatever the DRAM
  holds, and software initializes the full/empty bits it relies on.
* Command credits, return credits and a loaded read round trip within the
  DRAM controller's budgets of the interface chapter (section 6.3), the round
  trip counted at the block's pins and leaving out cycles without a return
  credit. Results are correct at any round trip. Each bank uses 80 read
  identifiers (0 to 79, 7 bits), so that one read per cycle holds at the
  budget with the cycles that an identifier is held inside the slice, as
  the specification derives. A bank can have up to 80 reads outstanding,
  about 64 at the budget and one read per cycle. A longer round trip lowers
  the rate in proportion.
* A reset of its bank queues with the core domain (section 6).

9 AHB-Lite master
=================

The register port is a 32-bit AHB-Lite slave with a 12-bit address, on the
fabric clock. Only word transfers are accepted, and other sizes get an ERROR
response. Reads of the counters and the error registers, and writes of CTRL,
insert wait states while the value crosses to the core clock. The block holds
``ahb_hreadyout`` low while its fabric side is in reset, so a transfer issued
in the fabric cycles between the release of ``fabric_rst_n`` at the pin and
the block's internal release waits. This departs from the AHB-Lite
convention that a slave drives HREADYOUT high during reset. A master that is
itself in reset issues only IDLE transfers, so a compliant master is not
affected.

A core reset alone does not stall the register port. A read whose acknowledge
the core side raised before its reset took effect, at the fifth rising core
edge after ``core_rst_n`` falls, can complete with its pre-reset data.
Every other transfer that needs the core side completes with OKAY and data 0
until the fabric side sees the core side out of reset.

10 Scan
=======

The block has 39 scan chains on ``scan_in[38:0]`` and ``scan_out[38:0]``.
Shift runs at 100 MHz with ``scan_en`` at 1 and both clocks at 10 ns, and
``scan_en`` is also the test enable of every clock gate. Capture runs with
``scan_en`` at 0 and uses the functional mode's timing. Each chain stays in
one clock domain, and every stage drives the next from QN, so a chain of odd
length returns its pattern inverted. The chip must hold ``scan_en`` at 0 in
functional mode. The chains are listed below (placements of runs
bank-route-11, port-route-9 and top-route-14).

============  ==========  ==========================  ==============
Chains        Clock       Logic                       Flops a chain
============  ==========  ==========================  ==============
8b to 8b+7    core_clk    bank slice b (b = 0 to 3)   3,452 to 3,453
32 to 35      core_clk    port unit                   5,183 to 5,184
36, 37        core_clk    top                         922
38            fabric_clk  top                         74
============  ==========  ==========================  ==============

11 Power grid
=============

11.1 Grid and supply pins
-------------------------

The block has one supply, ``VDD`` and ``VSS``. The grids of the levels are
listed below.

==========  ===========================  ===================================  ==========
Level       Rails                        Straps                               Pins
==========  ===========================  ===================================  ==========
partitions  M1, M2 following the rows    M5 0.12 um and M6 0.288 um, both at  M6
                                         a 5.4 um pitch
top         M1, M2 in the strip and the  as the partitions, and M7 0.544 um   M7
            channels                     at a 10.8 um pitch
==========  ===========================  ===================================  ==========

The block's supply pins are its vertical M7 straps, listed below from the
hand-off abstract. Straps of the two nets stand in pairs, VSS 0.64 um west of
VDD.

===  ======  ===========================  ===============================
Net  Straps  x of the west edges (um)     y (um)
===  ======  ===========================  ===============================
VDD  36      4.528 + 10.8 k, k = 0 to 35  2.151 to 390.969, but 30.072 to
                                          390.969 for the two east straps
VSS  36      3.888 + 10.8 k, k = 0 to 35  as VDD
===  ======  ===========================  ===============================

The chip's M8 straps run horizontally over the block and must be tied to
every M7 strap they cross with V7 vias, and its M9 straps run vertically
above them. The block draws nothing on M8 and M9, and its abstract leaves
both open. The two east strap pairs stop above the monitor keep-out.

11.2 Power
----------

The sign-off command's power check, with the activity of the workload run,
gave 430.4 mW for the whole block on the build of top-route-13, with 101.3
mW in each slice, 23.1 mW in the port unit and 2.0 mW in the top's own
cells. Each of the 28 register files counts about 10.6 mW: 6.6 mW from its
timing view and the 4 mW that the sign-off limits give its array.

12 Static IR drop
=================

The static drop limit of 3% on each rail is split between the levels as
listed below. It is measured from the block's M7 pins, so the chip's grid
down to those pins is budgeted by the chip, outside the 3%.

===================  ======  =======================================
Share                Limit   Measured from
===================  ======  =======================================
top grid             1.5%    the M7 pins to the partitions' M6 pins
each partition       1.5%    its M6 pins to its cells
rail, all levels     3%      the M7 pins to every cell
===================  ======  =======================================

The figures of the build of runs bank-route-11, port-route-8 and
top-route-13 are listed below.

=======================  ================  =======================
Figure                   Drop              Check
=======================  ================  =======================
slice                    1.035% VDD,       sign-off, whole run
                         0.771% VSS
port unit                0.267% VDD,       sign-off, whole run
(port-route-9)           0.295% VSS
top, each slice at one   2.37% VDD,        sign-off, open row
node                     2.55% VSS         (section 15)
all levels, flat         1.50% VDD,        ``make check-ir-flat``
                         1.58% VSS
top grid's share, flat   0.43% VDD,        ``make check-ir-flat``
                         0.44% VSS
=======================  ================  =======================

The flat figures are static, at the typical corner (0.7 V), with every cell
drawing the power of its level's sign-off run and each register file on one
node. The worst drop of the flat run lies on a slice's 64 x 64 register file.

13 Revisions
============

13.1 Difference
---------------

Two revisions are delivered. They differ as listed below.

================  ===========================================================
Revision          Difference
================  ===========================================================
base              new input always wins the entry mux over a replay
replay priority   a replay wins after four consecutive losses or while three
                  waiters are in its path, and then also beats a fill return
                  while a read-tracker entry was free in the cycle before
================  ===========================================================

The replay-priority revision is a functional ECO on the routed bank slice,
adding or moving at most 300 cells in each slice. Its outline, pins,
abstract, macros, clock tree, port unit and top are those of the base
revision, so the chip can take either without a change around the block.
The base revision ships without the rule. Figures of these notes are the
base revision's unless named. The revised top's layout and grid are the
base top's, its timing views give the base top's clock tree paths within
0.4 ps, and its hand-off files time with the same worst slacks as the base
top's (section 5).

13.2 Telling them apart
-----------------------

The two revisions return the same identifier (0x46454D43 in ID), so software
sees them differ only in the wake-to-replay latency under continuous input.
The ways to tell them apart are listed below.

=======================  ==========================  ===============================
Where                    Base                        Replay priority
=======================  ==========================  ===============================
wake-to-replay latency   2 cycles without competing  6 cycles with new input in
                         input, unbounded with it    every cycle (specification,
                         (486 in the random run)     section 10.5), against 7
hand-off folder          ``build/handoff/base``      ``build/handoff/replay``
manifest title           base revision               replay-priority revision
slice netlist            no loss count               the loss count's three flops
                                                     in ``u_entry``
manifest hashes          those of the base manifest  the slice's files but its
                                                     abstract differ, as do the
                                                     top's GDS and timing views,
                                                     and the port unit's files are
                                                     equal
sign-off configurations  femc_bank, femc_port, femc  femc_bank_replay, femc_port,
                                                     femc_replay
=======================  ==========================  ===============================

14 Hand-off folder
==================

``make handoff`` builds the hand-off files of both revisions from the
routed databases into ``build/handoff/REVISION/LEVEL``, and
``make handoff REVISIONS=base`` builds one revision alone. The base
revision's layouts are brought up to date by make first. The
replay-priority revision's slice and top are taken from its ECO stage, and
the target stops with the name of each missing file until that stage has
run. None of the files is committed. The files of each level are listed
below.

=====================  ==========================================================
File                   Contents
=====================  ==========================================================
``LEVEL.gds``          layout, the top's with the partitions merged; the register
                       files have an abstract only in the kit and are empty cells
``LEVEL.lef``          abstract; the partitions' are those that the top was built
                       on, and the top's leaves the keep-out and M8 and M9 open
``LEVEL_CORNER.lib``   timing view at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
                       FF (0.77 V, 0 C)
``LEVEL.v``            routed netlist with scan, without fillers and taps
``LEVEL_CORNER.spef``  parasitics of each corner, extracted in a session of its
                       own from the kit's single extraction model, so every net
                       has the same total capacitance at every corner
``LEVEL_MODE.sdc``     constraints of func and shift, written from the routed
                       layout
``manifest.rst``       what each file is, its stage, source and date, the commit
                       and the start of each file's SHA-256
=====================  ==========================================================

The partitions' timing views are written with ``scan_en`` free, so they hold
the arcs of both modes, and a mode's constant on ``scan_en`` stops at their
pins when the top is timed. ``make handoff-check`` reads every file back:
the abstracts and timing views into the router, the netlists timed with each
corner's parasitics and each mode's constraints, the layouts in KLayout, and
the hashes against the manifest. It passed all 172 items on each revision
of this build. On a copy of the base folder with a fault in each kind of
file and a wire below the top's outline it failed 27 items (run record
"Hand-off of both revisions on the mended layouts").

15 Checks not signed off
========================

15.1 Open rows
--------------

The slice and the port unit of the base revision are signed off (SIGNOFF
PASS on bank-route-11 and port-route-8, run record "FETCH_ADD mixes and ECC
counters, bank-route-11 and top-route-13", section 5). The whole run of the
base top on top-route-13 is open only on the rows below, whose reasons
start with 'tool:' (run record "FETCH_ADD mixes and ECC counters,
bank-route-11 and top-route-13", section 6.4). Each has an own check that
stands in for it. The figures are those of the build of runs bank-route-11,
port-route-8 and top-route-13. The revised top has the same three rows
(``femc_replay:ir:drop/VDD``, ``femc_replay:ir:drop/VSS``,
``femc_replay:electrical:port_buffers``), and ``make eco-check-ir-flat``
stands in for its drop rows and passes with the base top's figures (1.50%
and 1.58% for all levels, 0.43% and 0.44% for the top grid).

================================  ===========================================  =========================================
Row                               Reason                                       Own check that stands in
================================  ===========================================  =========================================
``femc:ir:drop/VDD``              the check gives each hardened partition one  ``make check-ir-flat``, every partition
                                  supply node, so a slice's whole current      cell drawing its own power: 1.50% for all
                                  (101 mW of the block's 430 mW) enters at     levels against 3%, and 0.43% for the top
                                  one point, and the worst drop lies on that   grid against 1.5%
                                  node of ``u_bank0`` (2.37%)
``femc:ir:drop/VSS``              as for VDD, at the same node of              as for VDD: 1.58% for all levels, and
                                  ``u_bank0`` (2.55%)                          0.44% for the top grid
``femc:electrical:port_buffers``  the check reads each partition by its        ``make check-routed``, a buffer within
                                  timing view, so a port joined straight to    10 um of each port: passes at every
                                  a partition pin counts as meeting logic,     level, and the top's own ports have
                                  although the partition buffers that pin      buffers
                                  beside it (1,856 ports)
================================  ===========================================  =========================================

15.2 Replay-priority revision
-----------------------------

The revised slice is signed off (SIGNOFF PASS on bank-replay-3, with setup
+3.2 ps at SS and hold +6.0 ps at FF in its whole run, where the flow's
reports give +5.6 ps and +8.4 ps, run record "FETCH_ADD mixes and ECC
counters, bank-route-11 and top-route-13", section 6.4). The whole run of
the revised top on top-replay-3 is open only on the three rows of section
15.1, with setup +5.0 ps at SS, hold +12.0 ps at FF, and 27 of 30 and 14 of
20 mutants caught (same record and section). The revised top's layout is
top-route-13's byte for byte (``make eco-check-top``), its clock balance
passes with the worst slice 21.4 ps from the port unit at FF (``make
eco-check-clocks``), the slice's ECO netlist is proved equal to the
synthesis of the patched RTL, which is proved equal to that RTL (``make
eco-equiv-femc_bank``), and its hand-off files time with the base top's
worst slacks (section 5).
