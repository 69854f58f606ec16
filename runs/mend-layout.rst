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
that fails on the RTL of release 1.0 (verification chapter, sections 1.2,
1.3 and 2), except the bridge payload's, which the zero-delay simulator
cannot show: its check is an assertion in the receiving domain, which fired
on the release's RTL in a stimulus kept outside the repository.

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

Four layouts of the slice were made, each from synthesis. The first, of the
mended RTL with the release flow, missed by 1.4 ps at SS on one path family,
from the DRAM return identifier's pin registers at the east edge through the
read tracker's kind lookup to the clock-gate enables of the fill and return
queues, 330 um west, checked against the gates' early clock::

    476.3 ^ in_ret_id[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    ...
    951.2 ^ load_slew15487/Y (BUFx12f_ASAP7_75t_SL)
    967.1 ^ u_dram.u_fill_queue.u_storage_gate.u_icg/ENA (ICGx2_ASAP7_75t_R)
    1036.9 ^ u_dram.u_fill_queue.u_storage_gate.u_icg/CLK
                              -1.4   slack (VIOLATED)

Routed repair had stopped after one round for too little gain. Spacing long
late nets at global routing and keeping every gaining round gave +2.6 ps in
the flow and +5.0 ps in the sign-off slack group. The all-opcode stream of
the new testbench then showed the write-slot hold (section 1), and with the
seven-cycle wait the slice's tree came out one level deeper (latency 507 to
527 ps against 454 to 479 ps) and the same clock-gate paths missed by 74 ps.
The three queues behind the DRAM return port now open their payload clock
gates on every return, which all three may do because they share the eight
return credits. The worst paths were then DRAM return inputs, each behind
seven hold buffers from before routing, which kept 28 ps of hold in hand at
FF while they missed setup by 3.0 ps. The route stage now takes such hold
buffers out while hold keeps the stage's margin at FF.

==========================================  ===========  ===============
Slice layout                                Flow, SS     Sign-off slack
==========================================  ===========  ===============
mended RTL, release flow                    -1.4 ps      not run
long late nets spaced, gaining rounds kept  +2.6 ps      +5.0 ps
seven-cycle write-slot wait                 -74.1 ps     not run
queues store on every return                -3.0 ps      +0.5 ps
hold buffers out of late paths (33)         +6.5 ps      +12.3 ps
==========================================  ===========  ===============

4 Results
=========

The last layout of each level was built by ``make final-all`` in one build
of commit d7389ad. The figures are listed below in ps. The port unit's
layout is the same in every build of this record.

==========  =============  ==========  ========  ===============  ============  ========
Level       Cells routed   Flow SS     Flow FF   Sign-off setup   Sign-off      Overflow
                           setup       hold                       hold
==========  =============  ==========  ========  ===============  ============  ========
femc_bank   101,815        +6.5        +8.6      +12.3            +7.8          0
femc_port   68,367         +18.1       +5.1      +35.1            +3.8          0
femc        11,459 own     +15.9       +9.5      not run          not run       0
==========  =============  ==========  ========  ===============  ============  ========

The port unit's routed utilization is 77.6% of its outline, against the
floorplan's 78%. Scan shift through all 39 chains and the equivalence proof
of every level pass on this build, and so do the flow, floorplan, routed
and SLVT checks. The clock balance check fails at the top: after routing the
port unit's registers arrive 22.5 ps after the top's mean at SS and
``u_bank1``'s 13.3 ps before it, 35.8 ps apart against 30 ps, although the
trim set both within 4.2 ps of their aims on estimated wires.

5 Sign-off of the partitions
============================

The whole sign-off run of the base slice (``signoff run
signoff/femc_bank.toml -j 4 --record``, 54 minutes, on the build above) ends
as below::

    PASS  mutants      2 of 2 items passed, 3199 s
    SIGNOFF PASS femc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are setup +12.3 ps and hold +7.8 ps, mutants 27 of 30 and 18 of
20, coverage 99.82% of lines and 99.56% of branches, static drop 0.70% on
each rail, 97.9 mW, and 4 requests per cycle on every workload stream of the
bench (3.42 on the random run).

The whole run of the port unit (55 minutes, same build) also ends SIGNOFF
PASS, with setup +35.1 ps, hold +3.8 ps, mutants 30 of 30 and 19 of 20
(survivor 103, the pick pointer's update enable stuck at 1), coverage 100%
of lines and branches, static drop 0.37%, and 20.3 mW.

6 Not run
=========

No whole sign-off run of the tops or the revised slice was made on these
layouts in this record. The top's
slack group, flat timing, the static drop checks, the replay-priority ECO on
bank-route-10 and the revised top were not run.

The top was laid out again from its clock tree stage as top-route-12, on the
same partitions, and its whole run was made there (run record "Top clock
trim on the clock check's measure, top-route-12").
