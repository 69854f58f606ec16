.. ===========================================================================
.. settled-streams.rst : settled mixed streams, port-route-9
.. ===========================================================================

=============================================
Settled mixed streams and port-route-9
=============================================

Both revisions held four requests per cycle only for the first 3,000 cycles
or so of mixed traffic. Over cycles 6,000 to 10,800 of a stream the mixes
with STOREs fell to 3.89 to 3.95 requests per cycle, and in the
replay-priority revision a wake during such a stream could take more than 7
cycles. The port unit was mended and laid out again (run port-route-9); the
slice's RTL is unchanged. Rates come from the four-state simulator with
seed 1, occupancies from a monitor of the testbench kept outside the
repository, which reads the design's registers in that simulator.

1 Cause
=======

Every network port sends exactly one response per cycle, and so does every
slice's response output. On mixed traffic a port's answers arrive unevenly:
a run of STOREs brings them about 5 cycles after their requests, a run of
LOADs or FETCH_ADDs after the round trip. Whatever arrives beyond one per
cycle waits, and since no stage has spare rate the backlog only grows with
the longest such run seen so far. It settles after a few thousand cycles.

The port unit's response buffers held the backlog of the first few thousand
cycles, not the settled one. A buffer had 16 entries, and the bank link's
loop of 8 cycles left eight of them for waiting responses. In a LOAD and
STORE stream with fast partners (the monitor's bench, draw 1), once the
backlog had grown, the slices' response outputs had answers and no credit
in about 1.7% of their cycles, the return parts of their response queues
filled to 12 entries, the slices held back their DRAM return credits in
about half of their cycles, the returns waited in the DRAM controller with
their read-tracker entries, the trackers filled, and the entry muxes waited
for entries. A forced replay of the replay-priority revision that met a
full tracker waited with it.

The monitor's counts over windows of 1,200 cycles of that stream (four
banks, 4,800 bank cycles a window) are listed below for the RTL before the
mend.

======  =====  ======================  =========================  ==================
Window  Rate   Slice output with       Entry mux waiting for a    Read-tracker
                answers, no credit      tracker entry              entries, most
======  =====  ======================  =========================  ==================
1,200   4.000  30                      0                          53
3,600   4.000  43                      0                          70
4,800   3.996  98                      38                         80
6,000   3.952  61                      34                         80
7,200   3.931  89                      53                         80
8,400   3.931  72                      58                         80
9,600   3.931  84                      48                         80
======  =====  ======================  =========================  ==================

2 Mend
======

The backlog had to find room beside the loop in the port unit, where each
port can reach it, rather than in the slices, whose queues serve all four
ports in order. Larger buffers were tried first in the same stream, with the
link's credits raised to the entry count: 20 entries held 4.000 until cycle
18,000 of a STORE and FETCH_ADD stream and then fell to 3.980, 24 entries
held 4.000 over 20,000 cycles of every mix with up to 20 entries in use, and
32 entries held it over 11,000 cycles with up to 23. With the 122-bit entries of the time, 24 entries
synthesized at 10,699 um2 against 8,788, which the port unit's outline,
routed at 77.6%, could not hold.

The mend therefore changes three things in the port unit only:

- Each bank's response buffer holds 24 entries.
- The bank link keeps its 16 credits, so the slice is unchanged. The port
  unit returns a credit whenever the entries in use, the response in the
  check register and every credit still out fit in the 24 entries. While
  eight or more entries are free the credit goes back two cycles after its
  response, and the loop is 6 cycles instead of 8.
- The ECC events are reported per bank when the port unit checks the
  response, instead of per network port when it leaves. The buffer then
  holds no word key, and an entry takes 87 bits instead of 122. The top
  counts each bank's events from the bank's own bits and captures the lowest
  bank's event. A first version kept the event ports' bank field, which then
  held constants, and the port unit's sign-off structure check refused its
  four constant bits; the field and its eight pins are gone.

Synthesis gives 46,472 cells and 9,132.5 um2, 4% above the port unit before
the mend, and the top 7,627 cells of its own. Buffers with more than 16
entries in use are picked first.

3 Tests
=======

The workload run's mixed streams now queue 10,900 requests a port and are
counted over cycles 6,000 to 10,800, each with fast partners and with every
partner at its budget. ``barrier_hotspot`` adds waiters in every bank woken
during a LOAD and STORE stream at the 64-cycle round trip, 160 wakes with
fast partners and 160 at the budgets, whose raw counts the replay-priority
revision holds to 7 at the DRAM pins. The ecc run adds a case in which
bank 2's corrected LOAD is checked first but leaves after bank 3's
uncorrectable one, since port 0's response credits are withheld, and the
capture must hold bank 2. Each check was run on the RTL before the mend and
after it, with the testbench of commit 68ded5b, and of commit 628585f for
the capture.

==========================================================  ===============  ========
Stream or check                                             Before           After
==========================================================  ===============  ========
LOAD and STORE, fast partners                               3.927            4.000
LOAD and STORE, at the budgets                              3.941            4.000
STORE and FETCH_ADD, fast partners                          3.923            4.000
STORE and FETCH_ADD, at the budgets                         3.926            4.000
LOAD and FETCH_ADD, return credit 4 cycles after the pulse  4.000            4.000
LOAD and FETCH_ADD, at the budgets                          4.000            4.000
LOAD, STORE and FETCH_ADD, fast partners                    3.942            4.000
LOAD, STORE and FETCH_ADD, at the budgets                   3.943            4.000
all opcodes, fast partners                                  3.936            4.000
all opcodes, at the budgets                                 3.893            4.000
stream wakes, replay priority, fast partners                9 cycles, fails  6 cycles
stream wakes, replay priority, at the budgets               6 cycles         6 cycles
error capture, first event checked leaves last              fails            passes
credits run, pick rule with two buffers crowded             fails            passes
==========================================================  ===============  ========

The workload run fails on the RTL before the mend with nine errors, the
first ``LOAD and STORE stream at 3.927 requests per cycle``, the
replay-priority revision's ``barrier_hotspot`` with
``waiters woken during a fast stream: raw wake-to-replay count of 9 cycles
at the DRAM pins (limit 7)``, and the ecc run with
``register 008 reads 00000033, expected 00000021`` (bank 3's uncorrectable
event captured). On the mended RTL every run of both revisions
passes, ``xcheck`` included.

The credits run's pick-rule cases were brought to the 24-entry buffers, so
that two buffers start crowded; on the RTL before the mend they fail, since
its buffers are crowded at more than eight entries.

4 Layout
========

The slice's RTL is unchanged, so its layouts stand: bank-route-11 for the
base revision and bank-replay-3, the replay-priority ECO on it. The port unit
and the top were laid out again from synthesis on one build.

The port unit's first layout, in its outline of 41.904 x 388.8 um, placed at
79% after clock tree synthesis. Global routing found 7,796 tracks of
overflow at first, and its repair took the area to 82% (13,437 um2) with
the worst setup at -6.7 ps, half the die above what detailed routing can
fill, and the tightest spots beside the network pins. Detailed routing
stopped after 6 rounds with 8,764 violations, and extraction failed on the
1,907 faults left. Only the straight wires between the port unit's east pins
and the slices' west pins, and one M6 strap pair of the top's grid, cross
the channel east of the port unit, so that channel went from 8.64 to 6.48 um
and the port unit from 41.904 to 44.064 um wide. The die, the slices and
the strip keep their places and sizes, and ``outline.py --frozen`` derives
the new outline from the synthesized areas frozen in it.

The layouts are compared below, setup at SS and area from the flow's
summaries. The second was the port unit with the event ports' bank field,
whose constant bits the structure check refused; port-route-9 is the one
without it.

==========================  ============  ============  ============  ==============
Stage                       port-route-8  41.904 um,    44.064 um,    port-route-9
                                          bank field    bank field
==========================  ============  ============  ============  ==============
after clock trees           +2.1 ps, 76%  +18.3 ps,     +41.8 ps,     +25.3 ps, 76%
                                          79%           75%
after global route repair   +20.5 ps,     -6.7 ps, 82%  +13.1 ps,     -36.8 ps, 80%
                            78%                         77%
detailed route              0 markers     8,764         0 markers     0 markers
                                          violations
final, setup SS, hold FF    +18.1, +5.1   not reached   +13.0, +2.5   +3.8, +4.9 ps
                            ps                          ps
routed cells                68,367        not reached   73,807        76,967
==========================  ============  ============  ============  ==============

In port-route-9 the worst paths after global routing ran from the response
pin registers through the SEC-DED syndrome to the new ECC event and key
registers of the check stage; repair and routing brought them to +3.8 ps.

The top was laid out again on port-route-9 (run top-route-14). Its first
layouts, on the port unit with the event ports' bank field, met setup at
+8.0 ps but failed the clock check by 1.9 ps at SS: one first-stage event
retiming flop of ``u_bank0`` sat 90 um south of the strip, where the others
lie, on an early branch of the tree (740.6 ps against the slice's 772.5). A
placement guide that held the event retiming flops by the strip moved the
top's mean arrival 40 ps later and left setup at -26.7 ps, so it was
dropped. On port-route-9 the clock check passed, but the network request
pins, which reach the port unit's pins with no top register between,
missed setup by 6.9 ps at SS: the trim had left the port unit 5.3 ps early
at SS, because one more buffer would have made it later at FF, and routing
moved the top's mean 10 ps later. The top's eco stage now puts one buffer
before the port unit's clock pin when the worst setup path at SS ends at a
port unit pin (``flow/port_clock.tcl``). A BUFx2 moved the pin 70 ps, a
BUFx12f of RVT 30 ps, which left two slices 31 to 32 ps from the port unit,
and a BUFx12f of SLVT 18.7 ps, which is kept.

==================================  ==============  ==============  ===============
Figure                              top-route-13    top-route-14,   top-route-14
                                                    no port buffer
==================================  ==============  ==============  ===============
setup at SS, flow                   +12.1 ps        -6.9 ps         +8.0 ps
hold at FF, flow                    +12.1 ps        +11.0 ps        +11.0 ps
worst slice to port unit (clocks)   21.5 ps         12.2 ps         25.9 ps (FF)
flat setup at SS                    +8.9 ps         not run         -6.0 ps (listed)
top cells of its own, routed        12,643          12,797          12,798
==================================  ==============  ==============  ===============

Flat timing at SS misses by 6.0 ps on five paths from ``u_bank3``'s DRAM
write-data registers, each behind five hold buffers of the slice's eco
stage, to the die's ports, where the top's timing with the partitions' views
gives +55.6 ps; the miss is listed in ``flow/pending``. The replay-priority
top (run top-replay-4) is the base top's routed database on the revised
slice's views, its DEF equal to the base top's byte for byte; its clock
check passes (25.8 ps at FF).

5 Sign-off
==========

The port unit's whole run on port-route-9 (signoff 1.6d, 56 minutes) ends
SIGNOFF PASS:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1238 s
   PASS  coverage     3 of 3 items passed, 1680 s
   PASS  bench        15 of 15 items passed, 2534 s
   PASS  ir           2 of 2 items passed, 2994 s
   PASS  mutants      2 of 2 items passed, 3389 s
           note: survivor 103 (control): rtl/port/femc_port.sv:472: 'port_pick[port] != 4'b0' stuck at 1, in the logic of port_first
   SIGNOFF PASS femc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +13.4 ps at SS and hold +2.9 ps at FF, coverage 100% of 422 lines and
140 branches, mutants 30 of 30 and 19 of 20, static drop 0.267% VDD and
0.295% VSS, 28.3 mW. Every workload stream gives 4 in the command's
two-state bench, whose twelve runs took 30.1 s together (19.5 s the
workload run). A first whole run on the port unit with the bank field
failed its structure check on the field's four constant bits.
