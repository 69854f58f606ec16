.. ===========================================================================
.. port-place.rst : first placements of the port unit
.. ===========================================================================

=======================================
Port unit placement, runs port-1 and 2
=======================================

The port unit was synthesized (42,601 cells, 20,897 of them flops, against
the estimate of 35,000), floorplanned at 50.1 x 337.0 um, scan-swapped,
stitched into four chains of 5,224 and 5,225 flops and placed with timing
repair. Hold figures are with ideal clocks, before the clock tree.

1 Cause
=======

Run port-1 missed setup by 24.6 ps with 847 ps of TNS. All but one of the
failing paths started at ``rst_n``, whose budget (450 ps, as a link) left
358 ps for a tree to every flop of the unit::

    Startpoint: rst_n (input port clocked by core_clk)
    Endpoint: g_request[1].u_input.u_buffer.queue_count[18]$_SDFFE_PP0P_
                          450.0  450.0 v input external delay
    ...  eleven inverters of the reset tree ...
                                 802.5   data arrival time
                                 -24.6   slack (VIOLATED)

The other path is the SEC-DED check of a bank response inside
``femc_port_response_input`` (``response_data`` to ``checked_response``):
fifteen levels of logic, 700 ps, with little wire.

2 Fix
=====

The reset of a partition is driven by the last flop of the top's retiming
chain beside the pin, so its budget was lowered to 200 ps (derivation in
the constraints document, section 3.2). Synthesis now builds paths between
registers with a further 5% derate, because placement lost more than the
estimate on deep logic.

3 Result
========

The figures of the two runs are compared below.

=======  =========  =========  ==========  ===========  ======
Run      WNS (ps)   TNS (ps)   hold (ps)   area (um2)   cells
=======  =========  =========  ==========  ===========  ======
port-1   -24.6      -847.0     -8.9        10684        47756
port-2   -16.4      -23.4      -7.7        10604        46946
=======  =========  =========  ==========  ===========  ======

The remaining misses are all on the response SEC-DED check. The RTL could
register the syndrome before the correction. The outline in these runs was
a provisional one, with the bank slice taken at its estimate, because the
bank RTL was not yet written; routing, overflow and DRC were not run.
