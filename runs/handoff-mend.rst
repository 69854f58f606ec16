.. ===========================================================================
.. handoff-mend.rst : hand-off files of both revisions on the mended layouts
.. ===========================================================================

=================================================
Hand-off of both revisions on the mended layouts
=================================================

``make handoff`` was run on the build of runs bank-route-10, port-route-8
and top-route-12 and of the replay-priority ECO on bank-route-10. Make found
every layout up to date and wrote 33 files and a manifest for each revision
(``build/handoff/base`` and ``build/handoff/replay``, 1.5 GB each) in about
four minutes. ``make handoff-check`` then read every file back. The files
and their kinds are as in the run record "Hand-off of the base revision",
section 1.

1 Cause and fix of the extent item
==================================

The first read-back failed one item in each partition of the base revision:

::

    FAIL femc_bank.gds: extent within the abstract's outline: (0.000, -0.046) to (338.256, 86.463) against 338.256 x 86.400 um
    FAIL femc_port.gds: extent within the abstract's outline: (0.000, -0.063) to (41.904, 388.823) against 41.904 x 388.800 um

The shapes outside the outline are text labels of the kit's cells, which
lie up to 63 nm beyond their boundary (the ``VSS`` label of
``OA332x1_ASAP7_75t_R`` on layer 3/251 lies 46 nm below it), placed in the
bottom or top row. The check took the cell's bounding box, which holds labels.
It now takes the bounding box of the shapes on each layer, without labels,
and reads 0.023 um beyond the outline at most, the rails' half width, against
its tolerance of 0.05 um.

The bad-input script (``tests/cases/handoff_faults.sh``) now also adds an M2
wire 0.2 um below the top's outline and a label 1 um below it. On a copy of
the base folder the check failed 27 items, among them::

    FAIL femc.gds: extent of its shapes within the abstract's outline: (0.000, -0.300) to (393.120, 393.120) against 393.120 x 393.120 um

and the label did not move the extent.

2 Results
=========

Both folders pass (``handoff_check: ... PASS (0 items failed)``, 7 minutes
for both). The worst slacks that the chip's timer reads from the hand-off
files, each level timed alone on its netlist, SPEF and SDC, are listed
below in ps.

==========  ======  ================  ================  ================
Level       Mode    SS setup, hold    TT setup, hold    FF setup, hold
==========  ======  ================  ================  ================
femc_bank   func    +6.5, +12.9       +97.7, +7.6       +140.5, +5.0
(base)
femc_bank   func    +0.7, +15.5       +102.7, +10.1     +148.0, +4.9
(replay)
femc_port   func    +18.1, +13.7      +100.1, +12.3     +141.9, +5.1
femc        func    +17.6, +19.4      +131.9, +14.8     +188.5, +10.0
==========  ======  ================  ================  ================

The port unit's files are the same in both revisions, and the replay-priority
top reads the revised slice's views with the same worst slacks as the base
top. The shift mode meets setup by over 500 ps at every level, and hold by
12.9 ps or more at SS.
