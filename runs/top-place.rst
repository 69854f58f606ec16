.. ===========================================================================
.. top-place.rst : first placements of the top level
.. ===========================================================================

==============================
Top placement, top-1 and top-2
==============================

The top (7,665 own cells) was placed with the four slices and the port unit
as macros, read from their placed abstracts and slow-corner views.

1 Cause
=======

Run top-1 missed setup by 267.6 ps with 6,062 ps of TNS. The failing paths
were the network ports, whose partition pins face the die pins across the
2.16 um margin::

    0.0 ^ u_port/clk (femc_port)
    1   66.5  812.5  396.2  396.2 v u_port/net_req2_credit (femc_port)
    1    2.4   52.6  216.8  613.0 v load_slew1370/Y (BUFx3_ASAP7_75t_SL)
    1   38.3   21.0   31.2  644.2 v max_length1424/Y (BUFx12f_ASAP7_75t_SL)
                                 -267.6   slack (VIOLATED)

No row lies in the margin, so repair put its buffers on the nearest free
rows, in the strip at (48.1, 372.9) um, and turned a 2 um join into a
detour of 300 um.

2 Fix
=====

Nets that join a top port straight to a partition pin are kept from repair
(``set_dont_touch``, 1,920 nets). Their pins face each other on the same
track, so nothing on them needs a buffer.

3 Result
========

The figures of the two runs are compared below.

=======  =========  =========  ==========  ===========  ======
Run      WNS (ps)   TNS (ps)   hold (ps)   area (um2)   cells
=======  =========  =========  ==========  ===========  ======
top-1    -267.6     -6061.8    -7.3        122,634      9,774
top-2    25.5       0.0        -7.3        122,535      8,512
=======  =========  =========  ==========  ===========  ======

The area counts the partitions' outlines. The worst paths of top-2 leave
``u_bank0`` and the reset retiming flops. The partitions are timed by the
placed views, whose arcs have no clock tree yet, so these figures move once
the partitions have trees; routing was not run.
