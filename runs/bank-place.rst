.. ===========================================================================
.. bank-place.rst : first placement of the bank slice
.. ===========================================================================

==========================================
Bank slice placement, bank-1 to bank-3
==========================================

The slice (67,028 cells at ``WAIT_ENTRIES`` = 119) was floorplanned at
319.248 x 82.08 um from the outline, scan-swapped (20,553 flops, 1,759
clock gates on ``scan_en``), stitched into eight chains of 2,569 and 2,570
flops and placed with timing repair at the slow corner. It placed at 61.3%
utilization with 11.6% SLVT cells.

==============  =========  =========  ===========  ==========  ======
Run             WNS (ps)   TNS (ps)   hold (ps)    area (um2)  cells
==============  =========  =========  ===========  ==========  ======
bank-1          -15.3      -74.9      -7.0         15,510      73,768
bank-2          -6.8       -14.5      -7.0         15,536      73,966
bank-3          3.5        0.0        -7.8         15,488      73,371
==============  =========  =========  ===========  ==========  ======

Run bank-2 placed the same netlist after the early hold-check derate of
the register files was taken out of the constraints (it shortened their
hold checks, which the sign-off command refuses). The placement moved by
8.5 ps on the same failing path, which is the spread to expect between two
placements of this slice. Run bank-3 placed a revised bank RTL (67,145
cells at the same ``WAIT_ENTRIES``) and met setup.

Hold is with ideal clocks, before the clock tree. Every failing path runs
from ``u_decide.s4_effect`` into the replay picker of the wait table::

    Startpoint: u_decide.s4_effect[458]$_SDFF_PP0_
    Endpoint: u_wait_table.pick_entry[1]$_DFF_P_
    ...  30 levels of logic, all SLVT after repair  ...
                                 804.6   data arrival time
                                 -15.3   slack (VIOLATED)

The picker takes the S4 effect (wake, in-replay and free updates) and a
find-first over all 119 entries in one cycle, so the cause lies in the RTL:
registering the S4 effect on the entries before the pick, or picking over
the four groups of 32 and then among the groups, would cut the path. The
slice meets the target of -42 ps as it stands. Routing was not run, so no
overflow or DRC figure exists yet.
