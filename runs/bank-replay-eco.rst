.. ===========================================================================
.. bank-replay-eco.rst : replay-priority ECO on the routed bank slice
.. ===========================================================================

=================================================================
Replay-priority ECO on the routed slice, bank-replay-1 and -2
=================================================================

The replay-priority revision is applied as an ECO to the routed slice of
bank-route-9 (``make eco-stage-femc_bank``, script
``eco/replay_priority.tcl``, build root ``build/eco``). Run bank-replay-1
mapped the first RTL patch, which cleared the loss count at every replay
pass and held the fill and input takes while a replay was forced. Run
bank-replay-2 maps the revised patch of the specification, section 9.4. It
counts a loss only in a cycle with no forced replay and no replay taken,
clears the count only when the replay source empties, also forces a replay
on the waiter unit's backlog (``replay_backlog``, three or more waiters in
R2 and the replay queue), passes the write-slot hold for a forced replay,
holds a fill return only while a tracker entry is free, and sends the
response queue's pipeline part first (``pipe_first``). Every other cell is
locked, only the touched nets are routed again, and repair works on them
alone. This record describes bank-replay-2 and compares it with the base
and with bank-replay-1.

1 Method
========

Synthesis of the patched RTL numbers every gate and net of ``u_entry``
anew, and the router rebuilt parts of the entry mux (``remap*`` cells), so
the patch is mapped by hand onto the terms that the routed gates read. The
nets are found by query, from named registers, the gates that read them,
their register supports and their values. The values are three-valued and
evaluated through the kit's cell functions, with the registers named in the
query set and every other register open. The count detects, which repair
may build from partial terms, are the nets whose values match at every
count of their registers, wherever the gates split them. The queries are
listed below.

=================  ==========================================================
Signal             Found as
=================  ==========================================================
input_valid        inverter on the net of the input buffer's count logic that
                   is high at count 0 alone, its only reader
fill_valid         nets of the fill queue's count logic that are high at every
                   count but 0, and their inverses, high at count 0 alone
link_ready         net of the ``quiet_count`` logic that is high at 16 alone
replay_take        first net into ``u_waiter.u_queue.count`` that reads the
                   link, input buffer, fill queue, replay source, ``busy`` and
                   ``read_credits`` registers and is settled while the link is
                   quiet, low then
fill_take          first net into the fill queue's count that reads the link,
                   fill queue and ``write_wait``, settled while the link is
                   quiet, and its copies, the nets that link_ready, fill_valid,
                   the write credits other than 0 and the write-slot hold
                   alone set to its value or its inverse at every value of the
                   four
write_slot_hold    last net in front of replay_take that is low with the
                   3-bit ``write_wait`` at 6 and with ``f3_valid`` low
tracker_available  last net in front of replay_take that reads all 80 ``busy``
                   flops and nothing else, low with all set, high with one
                   clear, and its repeated inverse, the last such net high
                   with all set and low with one clear
last_sent[0]       QN of ``u_response.last_sent[0]``, read by the grant
                   directly or through an inverter, where a reader whose
                   buffers lead to scan inputs alone is a stage of the chain
=================  ==========================================================

The heads' write request (``write_wanted``) reads fill_valid and
input_valid as well and keeps their true values. Its gate is the reader
that a waiting fill and a waiting replay each settle to the same value.

The patch builds ``replay_first`` from the loss count, ``replay_valid``
(the waiter queue's count or ``r2_valid``) and the backlog (count at 3 or
more, or count 2 with ``r2_valid``). A backlog implies ``replay_valid``,
so one AO21 gives ``replay_first``. The holds are placed as follows.

- input_valid: the inverter on the input buffer's empty detect became a NOR
  with ``replay_first``.
- fill_valid and the write-slot hold: their readers in the input and replay
  terms see them held while the replay goes first. fill_take itself reads
  the true values, and its readers then see it held by an AO21 while the
  replay goes first and a tracker entry is free. Where the hold's only
  reader is a gate that fill_take shares with the other terms (an OR2 with
  the write-credit detect on the final base layout), that gate is copied
  on the held value for its readers on the way to replay_take.
- Readers of the held fill_take that still miss setup after the first
  route each get a hold gate of their own beside them, so that the shared
  hold gate keeps its base readers.
- Response grant: the grant's readers of ``last_sent[0]`` see it masked by
  a copy of ``replay_first`` (``u_response.pipe_first``). The flop's own
  next-state gate and its scan stage keep the true value.

The three loss flops are spare flops of the ECO cluster, already sinks of
``clknet_leaf_338_clk`` and stages of chain 0. They took the names that the
new synthesis gives the counter (``u_entry.replay_losses[N]$_DFFE_PP_``) and
the SLVT flop of the same footprint. A spare is used where it lies within
25 um of its gate's pins, and a new cell is placed otherwise. The waiter's
backlog gate and both grant gates, 40 um from the cluster, are new cells.

The tracker flag reaches the entry mux 363 ps after its flops' clock
(818 ps with the clock's insertion), so fill_take held by it arrived too
late behind its base buffer (``rebuffer12019``). Readers of that buffer that missed setup on estimated
wires (``_121004_``, the first adder of ``u_dram.credits_owed``, and
``u_entry._3018_``, the select of the S2 request's mux) got their own AO21,
new SLVT cells placed beside them.

2 Cells
=======

The count of ``make eco-count`` against the base's final DEF is given
below, against the limit of 300 cells.

==================  =====  ==================================================
Change              Cells  Cells
==================  =====  ==================================================
Added               16     5 new gates of the stage, 11 buffers of repair
Moved               3      spare gates shifted by up to 0.3 um in
                           legalization
Removed             4      ``u_entry._2252_`` and the ties of three spare
                           flops
Resized             10     3 loss flops to SLVT by the stage, 7 spare gates
                           by repair (4 larger, 3 threshold voltage swaps)
Renamed             3      spare flops, at their places
Counted             31     limit 300: PASS
Rewired in place    39     spare gates and readers of the held terms
==================  =====  ==================================================

The 11 repair buffers drive the touched nets of the waiter queue's count
bits 0 and 2, ``r2_valid``, the write-slot hold's inverse, the tracker flag
and replay_take. Of the 68 spares, 30 were used (3 flops, 6 NAND2, 9 NOR2,
3 AO21, 3 XOR2, 2 OR2, 2 BUF, 1 AND2 and 1 INV), and 38 are left: 5 flops,
6 NAND2, 3 NOR2, 7 INV, 2 BUF, 3 AO21, 6 OA21, 3 AND2, 2 OR2 and 1 XOR2.
Bank-replay-1 counted 14 cells, with no cell added or moved.

3 Routing and timing
====================

The router saw 52 touched nets and left 0 markers after routing and after
repair, with 0 wiring faults. The DEFs differ in the wiring of 68 nets, of
which 42 are new. Five of the 26 existing ones were not touched, although
they were under ``dont_touch`` for that pass: two clock leaves
(``clknet_leaf_338_clk`` gained one M2 patch, and
``clknet_leaf_1_u_entry__1233_`` had 5 segments replaced by 18 at (32, 37)
um, inside the ECO cluster), ``net15691`` and ``u_entry._2003_`` beside
the patch, and one M5 patch on ``net9082``.

Before repair the worst setup slack was -182.8 ps. After repair the worst
path of the slice is the patch's own::

    Startpoint: u_tracker.busy[17]$_SDFFE_PP0P_
      27.0  817.7 v rebuffer4864/Y (INVx6_ASAP7_75t_SL)
      28.0  845.8 v rebuffer30284/Y (BUFx12f_ASAP7_75t_SL)
      28.5  874.3 v eco_u_entry_fill_take_1/Y (AO21x2_ASAP7_75t_SL)
      18.5  892.8 ^ u_entry._3018_/Y (INVx4_ASAP7_75t_SL)
    Endpoint: u_tag.g_way[2].u_ram.u_macro (raddr_in[1])
              4.8   slack (MET)

The worst slacks of the slice, one corner and mode a session from the
final SPEF (``make eco-timing``), are compared below in ps.

===========  ==========  ===============  ===============  =========  ===============
Corner/mode  Setup base  Setup replay-1   Setup replay-2   Hold base  Hold replay-2
===========  ==========  ===============  ===============  =========  ===============
SS layout    7.0         6.1              4.8              21.8       21.8
SS func      7.0         6.1              4.8              21.8       21.8
SS shift     7595.5      7594.6           7595.8           21.8       21.8
FF layout    128.9       127.7            128.8            8.4        8.4
FF func      128.9       127.7            128.8            8.4        8.4
FF shift     7785.9      7784.7           7785.8           8.4        8.4
===========  ==========  ===============  ===============  =========  ===============

The base's worst path (``dram_ret_data[64]`` into ``in_ret_data[64]``)
now reads 7.3 ps. At SS the patch's other paths keep 6.8 ps into
``u_dram.credits_owed[2]``, 10.8 ps from the loss flops through
``pipe_first`` into the response registers and 23.9 ps into the loss
count. Its shortest hold path at FF keeps 17.3 ps. No slew, capacitance or
fanout limit is broken. The area is 20,056 um2 (20,054 before).

4 Checks
========

- Equivalence (``make eco-equiv-femc_bank``): the new synthesis equals the
  patched RTL (32 s) and the ECO netlist equals the new synthesis (78 s),
  both EQUIVALENT in mode replace. The direct check of the ECO netlist
  against the patched RTL (``make eco-equiv-direct``) ended INCONCLUSIVE
  after 590 s, "no relation between the registers was found", as in
  bank-replay-1.
- Check on a bad netlist: with ``eco_u_response_last_sent_open`` made an
  OR2 (``EQUIV_SWAP``), the netlist check ended INCONCLUSIVE (exit 2) after
  102 s and the target failed.
- Queries on a bad input: run on the patched database as its base, the
  stage stopped with "the input buffer's empty detect does not feed one
  inverter".
- Scan shift (``make eco-scan-shift``): PASS through all 8 chains, 25,467
  stages, 13 s, on the chain list traced from the ECO netlist.
- Count: ``make eco-count-case`` shows the count failing on a layout with
  301 changed cells.
- Frozen table (``signoff run ... --only frozen``): 7 of 7 items passed.
  Placement saw 10 changes and the clock tree 6, all named in ``except``.
  With goals, ``eco_cells_added_moved`` is 22 (sign-off counts the renamed
  flops as added), against 300.
- Top (``make eco-top eco-check-top eco-check-clocks``): the frozen top on
  the new slice's views and GDS has the base top's DEF byte for byte, setup
  +13.0 ps and hold +24.9 ps at SS, +174.5 ps and +8.5 ps at FF, and every
  clock balance check passed at SS and FF.

The continuous-integration steps ran from a clean ``build/eco`` after the
routed base in the times listed below.

=========================================  ======  =======
Command                                    Result  Seconds
=========================================  ======  =======
``make eco-source eco-stage-femc_bank``    PASS    106
``make equiv-femc_bank_replay``            PASS    136
``make eco-check-top eco-check-clocks``    PASS    20
``signoff run ... --only frozen,goals``    FAIL    165
=========================================  ======  =======

The last row fails only on the goal ``bench_wake_to_replay_raw_cycles``,
whose run needs the bench.

5 Final base layout
===================

The base was laid out again with a 3-bit ``write_wait`` that holds at 7,
a ``store`` input on the slice's FIFO, and hold buffers taken out of late
paths by the route stage. On that layout the write-slot hold's only reader
is an OR2 with the write-credit detect (``remap30910``), which feeds
fill_take and, through an inverter, the input and replay terms. No reader
lay outside fill_take's cone, and the stage stopped on an empty list of
places. The OR2 is now copied on the held value for the inverter
(``u_entry._2531_``). Six late readers of the held fill_take first took
repeaters on its shared NAND2, which then drove eight loads, and the S2
request paths behind the base repeaters closed at -19.0 ps. With a hold
gate for each late reader, setup closes as listed below (ps, from
``make eco-timing``).

===========  ==========  ==========  =========  =========
Corner/mode  Setup base  Setup ECO   Hold base  Hold ECO
===========  ==========  ==========  =========  =========
SS layout    6.5         0.7         12.9       18.6
SS func      6.5         0.7         12.9       15.5
SS shift     7583.4      7560.7      12.9       18.6
FF layout    146.0       144.7       8.6        8.6
FF func      146.0       144.7       5.0        4.9
FF shift     7783.0      7788.6      8.6        8.6
===========  ==========  ==========  =========  =========

The count is 68 cells against 300 (57 added, 3 removed ties, 8 resized,
3 renamed, none moved), with 5 cells of late paths taken to the fast
threshold voltage. Both proof steps are equivalent, the scan shift passes
through 8 chains of 25,468 stages, and the frozen top's DEF equals the
base top's. The sign-off run of the frozen table, bench and goals passed,
with ``bench_wake_to_replay_raw_cycles`` at 6 (limit 7) and
``eco_cells_added_moved`` at 60 (limit 300). The revision's whole sign-off
run of the slice (``signoff run signoff/femc_bank_replay.toml -j 4
--record``, 61 minutes) ends SIGNOFF PASS with setup +8.9 ps at SS, hold
+8.4 ps, mutants 27 of 30 and 18 of 20, and coverage 99.47% and 99.12%.
The clock balance check of the revised top failed as the base top's did
on top-route-11 (``u_bank1`` against ``u_port``, 36.8 ps at FF against
30 ps), and passes on top-route-12 (run record "Top clock trim on the
clock check's measure, top-route-12").

6 Not done
==========

On the layouts before the final base the mutants, coverage, gate-level
runs, bench and goals were not made, nor the revision's whole run. The
figure's name follows the bench's line ``FIGURE
wake_to_replay_raw_cycles``, which only ``barrier_hotspot`` prints in the
sign-off bench. The extraction rules hold one process corner, so one SPEF
serves every corner.
The router moved five nets outside the touched set, two of them clock
leaves, and only the clock balance check looked at them. The split of
fill_take's readers rests on estimated wires, and the ``except`` list names
the cells of this run, so a change to the stage needs a new list.
