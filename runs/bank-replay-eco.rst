.. ===========================================================================
.. bank-replay-eco.rst : replay-priority ECO on the routed bank slice
.. ===========================================================================

======================================================
Replay-priority ECO on the routed slice, bank-replay-1
======================================================

Run bank-replay-1 applies the replay-priority change to the routed slice of
bank-route-9 (``make eco-stage-femc_bank``, script
``eco/replay_priority.tcl``, build root ``build/eco``). The change adds the
3-bit loss counter ``replay_losses`` to ``u_entry`` and holds the fill and
input takes while ``replay_first`` is set. It was mapped by hand on 22 spare
gates and 3 spare flops of the ECO cluster, with every other cell locked,
and only the touched nets were routed again.

1 Method
========

Synthesis of the patched RTL numbers every gate and net of ``u_entry``
anew, and the router had already rebuilt parts of the entry mux
(``remap*`` cells), so a grafted difference would have been the whole
module. The patch instead holds the two valid terms that the existing
logic reads: with ``fill_valid`` and ``input_valid`` low while the replay
goes first, the routed gates give the patched takes, reserves and
``s1_valid``, and ``replay_take`` then needs only the replay's resources.
The nets were found from registers of the RTL, as listed below.

=================  =========================  ========================================
Signal             Net                        Found as
=================  =========================  ========================================
input_valid        ``u_entry._1331_``         inverter on the AND of the input buffer's
                                              count QN pins, its only reader
fill_valid (low)   ``_029211_``               AND of the fill queue's count QN pins
replay_valid       new, ``u_entry.replay_     NAND of the waiter queue's count QN
                   valid``                    pins, ORed with ``u_waiter.r2_valid``
link_ready         ``_029210_``               AND of ``quiet_count`` QN pins
replay_take        ``net9731``                gate joining ``u_entry._1389_`` and
                                              ``u_entry._2003_``
reset_n            ``net9381``                buffered ``reset_n`` nearest the gate
=================  =========================  ========================================

The input buffer's inverter became a NOR with ``replay_first``, and an OR
with ``replay_first`` now drives the two readers of the fill queue's empty
detect. The spare flops were already sinks of ``clknet_leaf_338_clk`` and
stages of chain 0, so the clock tree and the chains keep their cells; the
flops took the names that the new synthesis gives the counter
(``u_entry.replay_losses[N]$_DFFE_PP_``).

2 Cells
=======

The count of ``make eco-count`` against the base's final DEF is given
below, against the limit of 300 cells.

==================  =====  ==============================================
Change              Cells  Cells
==================  =====  ==============================================
Added               0
Moved               0
Removed             4      ``u_entry._2252_`` and the ties of three spare
                           flops
Resized             7      Vt swaps by repair, all on spare gates
Renamed             3      spare flops, at their places
Counted             14     limit 300: PASS
Rewired in place    17     spare gates and two readers of ``_029211_``
==================  =====  ==============================================

Of the 68 spares, 43 are left: 5 flops, 6 NAND2, 4 NOR2, 6 INV, 4 BUF, 6
AO21, 6 OA21, 3 AND2, 1 OR2 and 1 XOR2.

3 Routing and timing
====================

The router saw 35 touched nets and left 0 markers after routing and 0
after repair, with 0 wiring faults. The DEFs differ in the wiring of 38
nets. Three of them were not touched (``_030967_``, ``net1051`` and
``net12638``, the last two at pins of the waiter register files); the
router moved them although the other nets were under ``dont_touch`` for
that pass.

On extracted wires the patch first missed setup by 59.9 ps at
``u_tracker.busy[74]`` (SS and FF in one session). Repair, limited to the
patch's gates and touched nets, swapped the threshold voltage of 7 spare
gates and closed it. The worst path through the patch now reads::

    Startpoint: u_waiter.u_queue.count[0]$_SDFF_PP0_
      58.9  623.5 ^ eco_spare_NAND2x1_ASAP7_75t_R_10/Y (NAND2x1_ASAP7_75t_L)
      48.9  672.4 ^ eco_spare_OR2x2_ASAP7_75t_R_3/Y (OR2x2_ASAP7_75t_L)
      28.2  700.6 v eco_spare_NAND2x1_ASAP7_75t_R_9/Y (NAND2x1_ASAP7_75t_L)
      33.5  734.1 ^ eco_spare_INVx1_ASAP7_75t_R_3/Y (INVx1_ASAP7_75t_L)
      32.8  766.9 ^ eco_spare_OR2x2_ASAP7_75t_R_2/Y (OR2x2_ASAP7_75t_L)
    Endpoint: u_tracker.busy[74]$_SDFFE_PP0P_
             33.2   slack (MET)

The worst slacks of the slice, one corner and mode a session from the
final SPEF (``make eco-timing``), are compared below in ps.

===========  ==========  =========  =========  ========
Corner/mode  Setup base  Setup ECO  Hold base  Hold ECO
===========  ==========  =========  =========  ========
SS layout    7.0         6.1        21.8       21.8
SS func      7.0         6.1        21.8       21.8
SS shift     7595.5      7594.6     21.8       21.8
FF layout    128.9       127.7      8.4        8.4
FF func      128.9       127.7      8.4        8.4
FF shift     7785.9      7784.7     8.4        8.4
===========  ==========  =========  =========  ========

The worst setup path is the same before and after
(``dram_ret_data[64]`` into ``in_ret_data[64]``), and it lost 0.9 ps
without a change of its own cells or wires. The patch's own paths keep
33.2 ps of setup at SS and 77.4 ps of hold at FF. No slew, capacitance or
fanout limit is broken. The area is 20,053 um2 (20,054 before).

4 Checks
========

- Equivalence (``make eco-equiv-femc_bank``): the new synthesis equals the
  patched RTL (38 s) and the ECO netlist equals the new synthesis (87 s),
  both EQUIVALENT in mode replace. The direct check of the ECO netlist
  against the patched RTL (``make eco-equiv-direct``) ended INCONCLUSIVE
  after its 600 s budget, as the tools' README records.
- Scan shift (``make eco-scan-shift``): PASS through all 8 chains, 25,467
  stages, on the chain list traced from the ECO netlist, which equals the
  base list under the new flop names.
- Count: ``make eco-count-case`` shows the count failing on a layout with
  301 changed cells.

5 Not done
==========

The revision's sign-off run was not made here. The extraction rules hold
one process corner, so one SPEF (``final.spef``) serves every corner, as in
the base flow. A comparison of placements by name sees the three renamed
spare flops as removed and added cells. The script finds ``replay_take``
through two net names of this synthesis and stops with an error on any
other base.
