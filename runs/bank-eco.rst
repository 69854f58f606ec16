.. ===========================================================================
.. bank-eco.rst : ECO cluster, spares and the store-data buffer
.. ===========================================================================

==========================================
ECO cluster in the bank, bank-4 and bank-5
==========================================

Run bank-4 added the ECO cluster: a region 12.15 um wide beside the waiter
files' pins (sized at 60% for the cells of ``u_entry`` and the spares), 68
spare cells placed in it after the first global placement (eight scan flops
on ``clk`` and the chains, 60 gates with their inputs tied low and kept from
repair), and the chains re-balanced to 2,570 and 2,571 flops.

1 Cause
=======

Setup fell from +3.5 ps (bank-3) to -69.0 ps with 4,154 ps of TNS. The
worst paths ran from the store-data buffer into the decision stage::

    0.0 ^ u_store_data.u_ram.u_macro/rclk (fakeregfile_64x64)
    1   24.4   17.6  239.8  239.8 v u_store_data.u_ram.u_macro/rdata_out[1]
    2    8.6   17.5   81.7  321.5 v rebuffer3784/Y (BUFx6f_ASAP7_75t_SL)
    ...  fetch-and-add carry chain  ...
                                 843.6   data arrival time
                                 -69.0   slack (VIOLATED)

The buffer stood at 84% of the slice width, toward the DRAM write path,
while placement put the fetch-and-add and decision registers near 28% and
37% (registers of ``u_fetch_add`` at x = 89 um, ``u_decide`` at 117 um).
The read data crossed 150 um before the adder. Bank-3 had met this path by
a margin that the small change of the spares used up. Changing the region
from a fence to a guide gave the same figures, so the region was not the
cause.

2 Fix
=====

The store-data buffer was moved to 40% of the width, on the north edge,
with its pins facing west toward the fetch-and-add and decision logic. The
cluster stays a guide, so that the waiter read registers keep their place
at the files' pins.

3 Result
========

The figures before and after are compared below.

=======  =========  =========  ==========  ===========  ======
Run      WNS (ps)   TNS (ps)   hold (ps)   area (um2)   cells
=======  =========  =========  ==========  ===========  ======
bank-3   3.5        0.0        -7.8        15,488       73,371
bank-4   -69.0      -4153.9    -6.9        15,508       72,969
bank-5   -7.3       -14.7      -7.0        15,579       73,158
=======  =========  =========  ==========  ===========  ======

The remaining misses run from ``u_waiter.r2_valid`` into the wait table's
replay picker (``pick_entry``), the RTL path named in the bank placement
record. Half of the 2,369 cells of ``u_entry`` lie in the guide (its input
buffer sits against the request pins further west), and all spares do.
Bank-3 and bank-5 differ by 11 ps on that path with no change to it, which
is the placement spread while the picker has no margin.
