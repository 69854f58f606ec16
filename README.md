# Liphook-FEMC

Liphook-FEMC is the full/empty-bit synchronizing memory controller for one
memory channel of a graph-analytics processor, in ASAP7 at 1.2 GHz. Every
64-bit word carries a full/empty bit. Loads that wait for full and stores that
wait for empty park when the bit is wrong and are replayed when a matching
store or load flips it. Plain loads, stores and 64-bit fetch-and-add pass
straight through. Four network ports feed a port unit (`femc_port`), which
hashes each request to one of four bank slices (`femc_bank`, one layout placed
four times); each slice holds the full/empty pipeline, a four-way tag cache of
full/empty bits, the wait table, the waiter lists and a DRAM queue port. The
top (`femc`) adds the AHB-Lite register block on the fabric clock, its
clock-domain bridge and the retiming flops.

![Routed top level](doc/images/femc_final.png)

The routed top of run top-route-12 (`doc/images/femc_final.png`, with the
routed slice of bank-route-10 and port unit of port-route-8 beside it as
`femc_bank_final.png` and `femc_port_final.png`). The port unit lies on the
west, the four slices are stacked from south to north with bank 0's notch
over the monitor keep-out at the south-east corner, and the top's own logic
lies in the north strip.

Two revisions are built from this repository. The base revision is the
design as frozen. The replay-priority revision is a functional ECO on the
base revision's routed slice: after four consecutive losses at the entry mux
a waiting replay goes first (specification, section 9). Its RTL and
testbench changes are patches in `eco/`, applied by make to a copy, and its
layout is a scripted stage on the routed slice database
(`eco/replay_priority.tcl`). The port unit and the top's own layout are the
same in both revisions, so every port-unit figure below serves both.

## Status

Release 1.0 (base revision signed off from commit d615dfc, replay-priority
revision from commit 2950507; run records "Sign-off of the final base
revision" and "Release 1.0: sign-off of both revisions") was followed by
five faults found at its ports, in both revisions. They are mended in the
RTL, each with a testbench case that fails on the release's RTL (run record
"Mended RTL, bank-route-10, port-route-8 and top-route-11"):

- a FETCH_ADD's sum was written and its read-tracker entry released twice
  when F2 could not answer its owner (fetch-and-add unit);
- mixed LOAD and STORE traffic ran at 3.75 to 3.83 requests per cycle,
  because every response buffer of the port unit had a single read port
  (now two, shared by port pairs, with crowded buffers served first), and the
  all-opcode mix then ran at 3.92 because a waiting sum held the write slot
  after three cycles (now seven);
- FETCH_ADD alone reached 3.75 requests per cycle at the DRAM command-credit
  budget, because a return left its sum's last write credit unused;
- the response flit, the ECC event fields and the bank request fields kept
  their values in the first cycle of a core reset;
- the register bridge's payload was reset with its level in the sending
  domain, under the other domain's capture.

Every level was laid out again from synthesis (runs bank-route-10,
port-route-8 and top-route-12). The flow gained a rule that spaces long late
nets at global routing, keeps every gaining round of routed repair, and takes
surplus hold buffers out of paths that end near setup (run record, section
3). The top's clock trim now places each partition as the clock balance
check measures it, at SS and FF together (run record "Top clock trim on the
clock check's measure, top-route-12"). In both revisions the slice and the
port unit end SIGNOFF PASS. Both tops end SIGNOFF OPEN, so they are not
signed off: each is open only on three 'tool:' rows, where the sign-off
command cannot serve the design, and an own check stands in for each and
passes (see "Open").

## Targets and results

The figures below are those of the mended RTL and its layouts (runs
bank-route-10, port-route-8 and top-route-12), from the sign-off command's
whole runs (`signoff run signoff/LEVEL.toml -j 4 --record`: 54 minutes for
the slice, 55 for the port unit, 61 for the revised slice and 130 for the
top), the flow's final reports and the own checks named, on one build of
the commits that brought these layouts (the top's at commit 6266556).
Register-file timing rests on a typical-only view, so timing figures near
register files are estimates.

| Target | Specification | Mended RTL, base revision | Source |
|---|---|---|---|
| Core clock, setup at SS | 833 ps | slice +12.3 ps, port unit +35.1 ps, top +5.1 ps (whole runs; the top's flow report +17.6 ps) | sign-off; flow final reports |
| Hold at SS, TT and FF | met | slice +7.8 ps, port unit +3.8 ps, top +9.8 ps (whole runs, worst at FF) | sign-off |
| Flat timing (all levels at once) | met | met: setup +11.8 ps at SS, hold +5.0 ps at FF, both inside the slices as when each is timed alone | `make flat-timing` |
| Slew, capacitance, port buffers | met | met at every level (whole runs), except the top's port-buffer item, a 'tool:' row (1,856 ports through a partition's buffer); a buffer within 10 um of each port at every level | sign-off; `make check-routed` |
| Router DRC markers, sign-off DRC and LVS | 0, pass | 0 router markers at every level; sign-off DRC and LVS pass at every level | flow logs; sign-off |
| Sustained throughput | 4.0 requests per cycle | 4.000 on each of the workload run's six streams (lockstep, LOAD/STORE at random, all opcodes at random, LOAD only, FETCH_ADD only, FETCH_ADD at the DRAM credit budget), both revisions; the sign-off bench gives 4 on all six at every level | four-state simulator, `workload`; sign-off bench |
| Random addresses | recorded | 3.453 (base), 2.430 (replay priority) in the four-state simulator; 3.42 (base) in the sign-off bench | `random` |
| Wake-to-replay | at most 7 cycles from the flip to the pipeline | replay priority: raw 6 (sign-off goal on the ECO'd slice, and four-state simulator) | `make signoff-eco-goals`; `barrier_hotspot` |
| ECO size | at most 300 cells added or moved per slice | replay ECO on bank-route-10: 57 added, 0 moved, 3 removed, 8 resized, 3 renamed (68 by the project's count); 60 by the sign-off goal's count | `make eco-count`; `make signoff-eco-goals` |
| SLVT share | at most 35% of cells | 11.7% slice, 10.0% port unit, 9.8% top (routed) | final stages' SLVT reports |
| Utilization | 60% in both partitions at RTL freeze | outline unchanged; routed 70.9% slice, 77.6% port unit (floorplan check 78%) | `make check-routed` |
| Outline | square, fixed at RTL freeze | 393.12 um side, unchanged | floorplan |
| Static IR drop | 3% per rail, 1.5% per level | slice 0.698% VDD, 0.704% VSS; port unit 0.343% and 0.373%; all levels flat 1.50% and 1.58%, top grid 0.43% and 0.44%; the top's single-node figure 2.29% and 2.47% is a 'tool:' row | sign-off `ir` group; `make check-ir-flat` |
| Clock balance across partitions | 30 ps | met: slice to port unit at most 17.4 ps (FF), partitions within 24.6 ps of the top's registers on their pins and 16.8 ps of the top's mean | `make check-clocks` |
| Scan | shift through every chain | 39 chains shift a pattern on the final netlists of all levels | `make scan-shift-all` |
| Equivalence | final netlist equal to RTL | own proof passes at every level | `make equiv-all` |
| Coverage | 90% lines and branches | slice 99.82% and 99.56%, port unit 100% and 100%, top 99.88% and 99.70% | sign-off |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30 and 18 of 20, port unit 30 of 30 and 19 of 20, top 27 of 30 and 16 of 20 | sign-off |
| Power (TT, workload run) | recorded | slice 97.9 mW, port unit 20.3 mW, whole block 413.7 mW (the top's own cells 2.0 mW) | sign-off |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at the base slice, the port unit and the revised slice (femc_bank_replay: setup +8.9 ps, hold +8.4 ps, mutants 27 of 30 and 18 of 20, raw wake-to-replay 6, 60 cells); base top SIGNOFF OPEN with only its three 'tool:' rows; revised top SIGNOFF OPEN with only the same three 'tool:' rows (femc_replay: setup +5.1 ps, hold +9.8 ps, mutants 27 of 30 and 14 of 20, coverage 99.65% and 99.40%, 413.9 mW; 135 minutes) | sign-off |

The own hand-off files of both revisions are built and read back by
`make handoff` and `make handoff-check` (run record "Hand-off of both
revisions on the mended layouts").

## Sizes

The planned sizes were corrected to the RTL as built (specification,
section 10.8). The slice synthesizes at 81,853 cells against the estimate of
67,000, because its fetch-and-add path was rebuilt, registers are kept for
equivalence and the read tracker has 80 entries. The port unit synthesizes
at 44,679 against 35,000, most of it the flop input buffers of both
crossbars and the response buffers' second read ports. The top has 7,463
cells of its own against 20,000, because the slices face the router and the
DRAM controller directly in this floorplan and few long buses need retiming.
Routed, the design holds 487,643 cells (taps and fillers left out) against
about 325,000.

## Open

- Neither top ends SIGNOFF PASS: each is open on the same three 'tool:' rows
  below, with own checks standing in (`make check-ir-flat` and `make
  eco-check-ir-flat` pass at 1.50% and 1.58%, `make check-routed` passes).
  The revised top's control mutants stand at the limit, 14 of 20.
- The top's three 'tool:' rows (signoff 1.6d, tried again on top-route-12):
  the drop check gives each partition one supply node (2.29% and 2.47% at
  one node of `u_bank0`), and the port-buffer item reads partitions by
  their timing views. `make check-ir-flat` and `make check-routed` stand in
  and pass. The own check `make check-ir`, which adds the single-node figure
  to the slice's own, fails (3.17% on VSS against 3%), a listed miss.
- The replay ECO leaves +0.7 ps of setup slack at SS in the flow's timing
  (+8.9 ps in its whole sign-off run), moves 5 base cells to the fast
  threshold voltage, and some of its queries still depend on the routed
  structure of bank-route-10, so a new base layout needs the stage to be
  tried again.
- The top's clock trim moves its aim by the shift that routing brought in
  two runs (6.0 ps at SS, 3.5 ps at FF). The clock check after routing
  decides, and nothing else checks that the shift holds for another
  floorplan.
- Fabric reset and CTRL writes (found by a probe, not a committed test): a
  CTRL write whose address phase ends before a fabric reset has passed the
  block's synchronizer takes `ahb_hwdata` one edge later, so when the master
  abandons its data phase in reset the core side applies a CTRL write of the
  data lines' value (0 from the testbench's master). The interface chapter,
  section 11.1, states it and asks the chip to write CTRL again after a
  fabric reset. A mend (taking the data no earlier than the synchronizer's
  latency after the address phase) is not in this layout, and the
  fabric-reset sweep starts after the slave has taken its data.
- Mutants that survive the whole runs on these layouts have no new test
  yet: the top's 6, 13, 17, 93, 99, 100 and 107 (the revised top's also 95
  and 106) and the port unit's 103
  (verification chapter, section 6.3, with the reason found for each
  earlier survivor).
- Proof depth and the own checks' weaknesses listed in the verification
  chapter stand as at release 1.0, and the replay-priority revision's
  write-credit wait of one cycle (specification, section 9.3) rests on an
  argument that no committed run exercises.
- The ECO script and patches as applied at release 1.0, on bank-route-9, are
  those of commit 2950507; the tree holds their present form, which runs on
  bank-route-10.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: design files, the reference-model checker's test, the four-state run, the function checks at every level (lock, design files, benches, coverage and mutants), every level routed to GDS with its views, the early sign-off checks, the flow, floorplan, SLVT-share and routed-layout checks, equivalence at every level and the scan shift test; for the replay-priority revision the ECO stage, the slice's frozen table, bench and goals, its equivalence proof and the revised top's DEF and clock checks |
| `make sim` | every testbench run in the two-state simulator |
| `make model` | the protocol models (outside CI; Debian package `rumur`) |
| `make place-all` | synthesis, floorplan, scan and placement of every level, under `build/` |
| `make early-all` | the sign-off command's early checks on every placed level |
| `make pictures`, `make pictures-final` | the placed and the routed layout pictures in `doc/images/` |
| `make final-all` | every level to GDS, partitions first, with the partitions' views per corner |
| `make signoff` | every level of both revisions to GDS, then the whole sign-off command on each level of both and the own checks (outside CI, over 8 hours at `-j 4`) |
| `make signoff-base`, `make signoff-replay` | the same for one revision, in the same checkout and `build/`, base first (about 5 and 4 hours) |
| `make eco-top`, `make eco-check-top`, `make eco-check-clocks`, `make eco-check-ir-flat` | the replay-priority top under `build/eco/femc`: the base top's routed database on the revised slice's views and GDS, with no placement or routing; its DEF against the base top's, byte for byte; its clock balance; its flat static drop (after the whole runs) |
| `make check-clocks`, `make flat-timing`, `make equiv-all`, `make scan-shift-all`, `make check-routed`, `make check-ir` | the own checks (verification chapter, sections 8 to 10) |
| `make check-ir-flat` | the static drop of the flat top, with every partition cell drawing the power of its own level's whole sign-off run (after those runs; verification chapter, section 8.4) |
| `make handoff`, `make handoff-check` | the hand-off files of both revisions in `build/handoff` (`REVISIONS=base` for one), and their read-back (integration notes, section 14) |

`build/` should be a link to a folder outside the checkout (for example under
`/var/cache`), so that CI and release runs begin empty.

The project needs the installed sign-off command, `signoff`, whose verdict is
the project's sign-off, and the tools named in `tools/README.rst`, which lists
their versions and which tool runs each step. Verilator, OpenROAD, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts are used as installed.

## Documents

The specification and its chapters are in `doc/` (start at `doc/index.rst`):
specification, interface, bank slice, port unit and top, protocol models,
verification, constraints, floorplan, integration notes and the design review.
`runs/` holds the table of runs and a record of each run that decided
something.
