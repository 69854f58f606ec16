.. ===========================================================================
.. port-registers.rst : port registers at the pins, route-6 to route-8
.. ===========================================================================

==================================================
Port registers at the pins, route-6 to route-8
==================================================

The top of run top-route-5 missed setup at sign-off by 9.2 ps on DRAM
return inputs into the slices, and the flat run missed by 8.0 ps on the
port unit's output ``net_rsp0_flit[1]``. Both ends were port registers
that the placer had pulled away from their pins.

1 Cause
=======

In bank-route-5 the return registers stood 40 to 215 um from their pins.
The return id path carried seven hold buffers, left by the clock tree
stage with 35 ps of hold in hand at FF where the constraint asked for
none, and used 255 ps of the slice's cycle at SS::

    dram_ret_id[4] (in)                                 943.7
    input78/Y (BUFx3_ASAP7_75t_SL)        22.8          966.5
    hold15147/Y (BUFx2_ASAP7_75t_R)       41.3         1007.8
    hold23470/Y .. hold23475/Y           188.9         1196.7
    in_ret_id[4]$_DFFE_PP_/D                           1196.8
    slack (MET)                                           9.0

At the top, the timer launches the input from the late arrival of the
top's reference register (816 ps at SS in top-route-6, a 767 ps tree with
the 5% late derate) and captures at the early arrival of the slice's pin.
That costs about 60 ps that the slice's own analysis does not see. The port unit's output
``net_rsp0_flit[1]`` had the same shape: its flop drove an inverter and the
port buffer across the partition, 138 ps in the last cell alone.

2 Fixes
=======

The runs below changed one thing each.

============  ===========================================================
Run           Change
============  ===========================================================
bank-route-6  DRAM input budget 460 to 490 ps; outputs stay at 460 ps
bank-route-7  port registers moved 2 um inside their pins and locked
port-route-5  the same (2,105 registers); network inputs keep 40 ps of hold
bank-route-8  wires from pins to port buffers kept from repair
port-route-6  the same
============  ===========================================================

Bank-route-6 alone moved the top's sign-off slack on the return inputs
from -9.2 to +1.0 ps, but the rebuilt top tree clocked the port unit 12 ps
after its own registers, and the network inputs then missed hold at FF::

    fail hold/func/FF: -0.001169 ns (at least 0), net_req1_flit[17] to
         u_port/net_req1_flit[17]; 3 of 5860 endpoints miss

With the registers at the pins, the 40 ps hold margin on the network
inputs costs little setup. In bank-route-7 the routing repair put hold
buffers on the wires between five DRAM output pins and their port buffers,
10.3 to 11.5 um from the pins, and the routed-layout check failed them.
Keeping those wires from repair moved the hold buffers inside.

3 Results
=========

Routed figures come from the final reports (SPEF read back). Sign-off
figures of the top come from ``--only slack`` runs, flat figures from
``make flat-timing``.

=====================================  ==============  ==============  ==============
Figure                                 route-5         route-6         route-8
=====================================  ==============  ==============  ==============
slice routed setup / hold (ps)         +9.0 / +8.2     +5.3 / +6.7     +11.8 / +7.2
port unit routed setup / hold (ps)     -6.7 / +5.1     (unchanged)     +12.5 / +5.2
top routed setup / hold (ps)           -5.6 / +8.0     -14.2 / -5.8    +32.2 / +5.0
top sign-off setup (ps)                -9.2            +1.0            +19.3
top sign-off hold (ps)                 +8.7            -1.2            +6.8
flat SS func setup / hold (ps)         -8.0 / +17.8    not run         +12.5 / +15.5
flat FF func setup / hold (ps)         +158.9 / +5.1   not run         +196.8 / +5.0
=====================================  ==============  ==============  ==============

Top-route-7 (on bank-route-7 and port-route-5) read +25.3 ps setup and
+9.0 ps hold at sign-off and failed only the routed-layout check above.
The slice's area grew by 1.3% (18,463 to 18,705 um2), the port unit's
shrank slightly (12,068 to 11,980 um2).

4 Not checked here
==================

The whole sign-off runs of route-8 are recorded in their own excerpts. The
top tree still moves the port unit's arrival against the top's registers
from build to build, by up to 12 ps at SS; the margins above absorb what
was seen, and nothing bounds it.
