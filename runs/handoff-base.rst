.. ===========================================================================
.. handoff-base.rst : hand-off files of the base revision and their read-back
.. ===========================================================================

=============================
Hand-off of the base revision
=============================

``make handoff REVISIONS=base`` was run at commit 3033245 on the routed base
build. Make found the layouts up to date with that commit. It wrote the
floorplan plans, chain lists and partition views again, which came out the
same, and rebuilt nothing else. The build
repeats runs bank-route-9, port-route-7 and top-route-10 with the same
figures (setup +7.0, +12.5 and +13.0 ps at SS, 101,826, 64,336 and 12,558
cells). The target wrote 33 files and a manifest into
``build/handoff/base`` (1.4 GB), and ``make handoff-check`` read all of
them back.

1 Files
=======

Each level's folder holds the files below. The partitions' abstracts and
timing views are those that the top was built with. The top's come from
``flow/handoff_views.tcl`` in one router session a corner, and every
level's parasitics and mode constraints from ``flow/handoff_spef.tcl`` and
``flow/handoff_sdc.tcl``. The final stage's files are copied as they are.

=========  ======  =======  ========  ===============  ===============  =======
Level      GDS     Netlist  Abstract  Liberty          SPEF             SDC
=========  ======  =======  ========  ===============  ===============  =======
femc_bank  170 MB  14 MB    0.1 MB    SS, TT, FF       SS, TT, FF       func,
                                      (1.3 to 1.4 MB)  (151 MB each)    shift
femc_port  107 MB  8.6 MB   0.6 MB    SS, TT, FF       SS, TT, FF       func,
                                      (5.3 MB)         (107 MB each)    shift
femc       326 MB  1.5 MB   0.3 MB    SS, TT, FF       SS, TT, FF       func,
                                      (4.7 MB)         (14 MB each)     shift
=========  ======  =======  ========  ===============  ===============  =======

The kit's extraction rules hold one model. At every level the three SPEF
files give each net the same total capacitance (177.66 pF over 102,458 nets
in the slice, 110.67 pF over 65,410 in the port unit), and differ only in
the nodes that a few hundred couplings join. The SS file is the final
stage's own SPEF, byte for byte.

2 Cause and fix of the top's abstract
=====================================

The abstract writer closes every layer that holds a shape over the whole
die. At the top the monitor keep-out carries routing blockages on M1 to M9
and Pad, so the first abstract closed M8, M9 and Pad over the block. The
chip's grid could then not have crossed the block to reach the M7 supply
straps, and the keep-out would have been shut to the monitor. The top's
abstract now leaves out every layer above M7 and cuts the keep-out, 363.12
to 393.12 um in x and 0 to 30 um in y, out of each remaining layer. The
obstructions before and after are compared below.

=========================  =================================  ===================================
Layers                     First abstract                     Hand-off abstract
=========================  =================================  ===================================
M1 to M7, implants         whole die                          whole die less the keep-out
M8, M9, Pad                whole die                          none
=========================  =================================  ===================================

3 Read-back
===========

The check passed 172 items. Each level's abstract was read into the router
with each corner's Liberty, and the Liberty pins matched the abstract's
signal pins (538 in the slice, 2,147 in the port unit, 2,025 at the top).
Each netlist linked against the kit's cells and, at the top, the
partitions' hand-off views. It was then timed with each corner's SPEF and
each mode's SDC, with no warning from the router but the one on the
partitions' ``scan_en`` pins at the top, which the check excuses. KLayout
read each GDS with one top cell of the level's name, within 0.023 um of the
abstract's outline, and the top's GDS holds four slices and one port unit
equal, by shapes and instances, to the partitions' own GDS. Every SHA-256
matched the manifest.

The worst slacks that the read-back sessions gave are listed below in ps,
with the final stage's reports beside them. The final stage times the
layout mode, in which ``scan_en`` is free, so its FF figures differ a
little from the func mode's.

=========  ============  ============  ============  =============  ==============
Level      SS func       TT func       FF func       SS shift       Final stage,
           setup, hold   setup, hold   setup, hold   setup, hold    SS and FF
=========  ============  ============  ============  =============  ==============
femc_bank  7.0, 21.8     88.9, 13.0    127.3, 8.4    7595.5, 21.8   7.0, 21.8 and
                                                                    128.9, 8.4
femc_port  12.5, 15.5    96.0, 11.7    126.8, 5.0    7401.1, 15.5   12.5, 15.5 and
                                                                    121.3, 5.2
femc       13.0, 24.9    122.5, 15.3   174.7, 8.4    552.3, 24.9    13.0, 24.9 and
                                                                    174.5, 8.5
=========  ============  ============  ============  =============  ==============

4 Bad inputs
============

``tests/cases/handoff_faults.sh`` copies the folder and puts one fault into
each kind of file. The check failed 25 items on the copy and exited with 1,
as listed below.

=============================  ===========================================================
Fault                          Items that failed
=============================  ===========================================================
PIN clk cut from the slice's   the slice's three Liberty views against the abstract
abstract                       (``1 not in it (clk)``), and the top's netlist sessions,
                               where the slices' clock pins no longer link
port unit's TT Liberty cut     the sessions that read it (the port unit's and the top's
in half                        TT views, the top's TT netlist) end with 1
first net of the port unit's   the port unit's FF netlist session warns of an unmatched net
FF SPEF renamed
slice's GDS as the port        ``femc_port.gds: one top cell, femc_port`` and
unit's                         ``femc.gds: femc_port as in femc_port.gds``
``ahb_hsel`` renamed in the    the top's SS and FF func sessions warn of a missing port
top's func SDC
each of the five files         its SHA-256 against the manifest
=============================  ===========================================================

The target itself was seen to stop on missing inputs. ``make handoff`` with
both revisions built the base revision and then stopped at the input check
of the replay-priority revision, naming its ten missing ECO files, with exit
2. ``REVISIONS=bogus`` stops before any build.

5 Not checked
=============

- The replay-priority revision is not built, so it was not handed off. Its
  rules were tried with a copy of the base layouts standing in for the ECO
  layouts (``ECO_ROOT`` and ``HANDOFF_ROOT`` set to scratch folders), and
  all 172 items passed on that folder. The check of a real ECO folder is
  still to be run.
- The replay-priority layouts are taken as their ECO stage left them. Make
  does not rebuild them, so a stale ECO layout would be handed off. The
  manifest gives each file's date.
- The read-back proves that every file opens and times. It does not compare
  the top's Liberty with the flat timing of its netlist and parasitics, nor
  the written SDC with the constraints, line by line.
- The GDS is not checked for design rules or against the netlist here. That
  is the sign-off command's, and its drc check has not run on this build.
- ``make handoff`` and ``make handoff-check`` are not CI steps.
