.. ===========================================================================
.. mend-layout.rst : mended RTL and a new layout of every level
.. ===========================================================================

=================================================================
Mended RTL, bank-route-10, port-route-8 and top-route-11
=================================================================

Five faults were found at the ports of release 1.0, in both revisions. Each
was mended at its cause, and every level was laid out again from synthesis
with the flow of this record. The replay-priority ECO is applied again to
the new base slice.

1 Faults and mends
==================

The faults and the RTL changes are listed below. Each has a testbench case
that fails on the RTL of release 1.0 (verification chapter, section 11.10).

==================================  ==========================================  ===================================
Fault                               Cause                                       Mend
==================================  ==========================================  ===================================
FETCH_ADD sum written and its       F3 stayed valid while F2 waited for a       F3 empties in the cycle of its
tracker entry released twice        response slot, and its write and release    write (``femc_bank_fetch_add``)
                                    fired again
3.75 to 3.83 requests per cycle     one read per response buffer, so a port     two read ports per buffer, crowded
on mixed LOAD and STORE traffic     lost every cycle in which its responses     buffers first (``femc_port``,
                                    lay only in buffers sending elsewhere       ``femc_port_response_buffer``)
3.75 requests per cycle, FETCH_ADD  a return took its sum's write credit only   a return takes the last credit when
alone at the DRAM credit budget     while two were left, leaving the 16-cycle   no head may reserve a write
                                    loop 15                                     (``femc_bank_dram``)
response flit kept its fields in    flit, ECC bank and key and the bank         selection cleared during reset in
the first cycle of a core reset     request fields registered from a            both crossbars
                                    selection made before the reset
bridge payload cleared under the    payload reset with its level in the         payload not reset, loaded only with
other side's capture                sending domain                              the level's rise
==================================  ==========================================  ===================================

2 Response path
===============

The response path was chosen in the simulator on a LOAD/STORE stream (every
port in every cycle, port p's i-th request to bank (p + i) mod 4, new words,
64-cycle round trip, fast partners), with the rate over the middle eight
tenths of 10,400 requests. A probe of the four-read-port version on the
seed that lost a cycle showed slices with one response credit while their
buffers in the port unit held 10 or 11 entries: a buffer with more than
eight entries leaves its bank fewer credits than the 8-cycle loop, so the
bank's output slows and its read tracker fills.

==============================================  ======================  ===================
Response path                                   Rate                    Port unit cells
==============================================  ======================  ===================
one read port, separable allocator (release)    3.830 (seed 1)          41,172
four read ports, round robin                    4.000, 3.996 on 1 of 8  51,256
four read ports, crowded first                  4.000 on 52 of 52       51,256
two read ports, any two ports, crowded first    3.70 to 3.82            not built
two read ports by port pair, crowded first      4.000 on 48 of 48       44,679
the same without crowded priority               3.997, 3.999 on 2 of 24 not built
==============================================  ======================  ===================

The four-read-port version did not route in the port unit's outline: its
first global route left 14,282 tracks of overflow, hold repair added 4,031
buffers, and the incremental route failed (GRT-0232). Its first try also
joined the two ports of a pair in a combinational loop through the pick,
which synthesis timed 1.8 ns short. The pair's lead and second pick are
separate arbiters in the version built.

3 Slice timing
==============

With the mended slice the routed slack at SS was -1.4 ps on one path family,
from the DRAM return identifier's pin registers at the east edge through the
read tracker's kind lookup to the clock-gate enables of the fill and return
queues, 330 um west::

    476.3 ^ in_ret_id[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    951.2 ^ load_slew15487/Y (BUFx12f_ASAP7_75t_SL)
    967.1 ^ u_dram.u_fill_queue.u_storage_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
    1036.9 ^ u_dram.u_fill_queue.u_storage_gate.u_icg/CLK
                              -1.4   slack (VIOLATED)

The same path met by 8.0 ps in bank-route-9, where the return registers'
clock arrived 19 ps earlier. Routed repair stopped after one round for too
little gain, and the ECO stage could not close it (-1.2 ps with every round
kept). Long late nets now get a rule that keeps the next tracks free at
global routing, and routed repair and the ECO stage keep every round that
gains. The table below gives the slice's worst setup slack at SS.

======================================  =========  ===============
Flow                                    Flow       Sign-off slack
======================================  =========  ===============
release flow                            -1.4 ps    not run
every gaining round kept                -1.2 ps    not run
and long late nets spaced               +2.6 ps    +5.0 ps
======================================  =========  ===============

4 Results
=========

Each level was built by ``make final-all`` in one build, and the sign-off
command's slack group (with the electrical group at the port unit) ran on
each. The figures are listed below in ps.

==========  =============  ================  ===============  ===========  ======  ========
Level       Cells routed   Flow SS setup     Flow FF hold     Sign-off     Hold    Overflow
==========  =============  ================  ===============  ===========  ======  ========
femc_bank   101,391        +2.6              +9.0             +5.0         +8.7    0
femc_port   68,367         +18.1             +5.1             +35.1        +3.8    0
femc        11,760 own     +27.5             +7.6             +18.8        +8.0    0
==========  =============  ================  ===============  ===========  ======  ========

The port unit's routed utilization is 77.6% of its outline, against the
floorplan's 78%. The own checks of clock balance (worst 17.3 ps at FF
against 30 ps), scan shift through all 39 chains and equivalence at every
level pass on this build.
