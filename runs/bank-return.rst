.. ===========================================================================
.. bank-return.rst : fetch-and-add returns, bank-6 and bank-7
.. ===========================================================================

=====================================================
Bank fetch-and-add path, bank-6 and bank-7
=====================================================

Run bank-6 placed the bank RTL in which FETCH_ADD returns are issued beside
the entry mux (76,764 cells after synthesis). Both runs used the previous
outline, with the slice at 319.248 x 82.08 um on a die of 375.84 um, and
were timed at the slow corner with ideal clocks.

1 Cause
=======

Bank-6 missed setup by 335.3 ps with 181,648 ps of TNS. Every worst path
started at the tracker id held in F3 (``u_fetch_add.f3_id``), looked up the
LOCK list in the 64-entry tracker and the claimed list's tail in the wait
table, and went on through the walk's claim into the read address of the
waiter files. That is about 40 levels of logic in one cycle, which no
placement can meet. Only the summary figures of bank-6 are recorded here.

2 Fix
=====

The tracker keeps the F3 lock's list in a flop and the wait table keeps the
claimed list's tail in a flop, each merged with that cycle's S4 write. The
walk's read request now depends on registered state only (bank slice
chapter, section 9.2). New assertions check that each copy equals the state
it stands for.

With those paths gone, the lock compare of S2 came next. The S2 key reached
64 comparators through a long buffer tree. Its locked bit is now the OR of
the compares of live locks, and the lock that S4 takes is added after the
tree.

3 Result
========

The figures of the two runs are compared below.

=======  =========  ===========  ==========  ===========  =============  =============
Run      WNS (ps)   TNS (ps)     hold (ps)   area (um2)   cells (synth)  cells (placed)
=======  =========  ===========  ==========  ===========  =============  =============
bank-6   -335.3     -181,648     n/a         n/a          76,764         n/a
bank-7   +37.7      0            -8.6        17,253       76,115         82,284
=======  =========  ===========  ==========  ===========  =============  =============

The worst path of bank-7 runs from the claimed flag of the fetch-and-add
unit through the picker's search to the picked entry, 22 cells deep::

    0.0 ^ u_fetch_add.claimed$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)
    2   3.0   20.7   43.1   43.1 ^ u_fetch_add.claimed$_SDFFE_PP0P_/QN
    ...
          13.2    0.0  745.9 ^ u_wait_table.pick_entry[2]$_DFF_P_/D
                              37.7   slack (MET)

The next nine paths lie within 8 ps of it. They run to the other bits of
the picked entry, through the adder of the running sum (``f3_sum``) and
from the walk's slot into the wait table's list heads. SLVT cells are 9.8% of the placed slice. The hold misses
(-8.6 ps at ``scan_in[3]``, -7.0 ps at ``req_port[0]``) are on input ports,
which have no clock tree at this stage.

Bank-7 placed at 66% utilization. Against its outline the slice came to
65.3% of the synthesized area, and the floorplan check failed it because the
target is 60% (57 to 63% accepted). The outline was then regenerated from
the current synthesis in run size-3, which has its own record.

4 Not checked
=============

No clock tree was built and routing was not run, so no overflow or DRC
figure exists. The fast corner was not run, and hold was seen only at the
slow corner with ideal clocks. The register files have a typical timing view
only, so every slack here is an estimate.
