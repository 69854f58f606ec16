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

The routed top of run top-route-10 (`doc/images/femc_final.png`, with the
routed slice of bank-route-9 and port unit of port-route-7 beside it as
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

## Release 1.0

Release 1.0 holds both revisions. Its figures come from one build folder
filled by the two parts of `make signoff`, each with
`SIGNOFF_ARGS=--record`, since the whole target takes over eight hours at
`-j 4`, more than one working session on this machine:

- base revision: `make signoff-base` on a clean checkout of commit d615dfc
  with an empty `build/` (run record "Sign-off of the final base
  revision");
- replay-priority revision: `make signoff-replay` on a clean checkout of
  commit 2950507, in the same `build/` (run record "Release 1.0: sign-off
  of both revisions").

The base revision's RTL, testbench, constraints and flow are the same at
both commits. The replay-priority layouts were built by the first call,
byte-identical to run bank-replay-2's, and the second call rebuilt no
layout stage.

Release 1.0 is not signed off at every level: in the second call the
revised top's whole run failed on its mutant check alone, besides its
three 'tool:' rows. The testbench case of commit ea932d9 makes that check
pass, and the revised top's bench, coverage and gate-level groups pass on
it too, but its whole run has not been made again in one piece (see
"Closed and open at release 1.0").

## Targets and results

Base figures are those of commit d615dfc, replay-priority figures those of
commit 2950507, each from the sign-off command's whole run of that level in
the calls above unless the last column names an own check, which ran in
the same call. Register-file timing rests on a typical-only view, so timing
figures near register files are estimates.

| Target | Specification | Base revision (d615dfc) | Replay priority (2950507) | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 833 ps | slack +2.6 ps slice, +24.6 ps port unit, +4.2 ps top | +2.8 ps slice, +24.6 ps port unit (same layout), +4.2 ps top | whole runs |
| Hold at SS, TT and FF | met | slice +21.6, +12.9, +8.3 ps; port unit +14.5, +11.0, +2.4 ps; top +25.0, +14.8, +9.1 ps | slice +21.6, +12.9, +8.3 ps; top +25.0, +14.8, +9.1 ps | whole runs |
| Setup at TT and FF | met | slice +83.1, +121.3 ps; port unit +94.1, +123.9 ps; top +116.1, +169.3 ps | slice +82.9, +120.4 ps; top +116.1, +169.3 ps | whole runs |
| Flat timing (all levels at once) | met | SS func setup +8.0 ps, hold +15.5 ps; FF func +169.3 ps, +5.2 ps; SS shift +552.3 ps, +15.5 ps; FF shift +700.0 ps, +5.2 ps | not run; the revised top's clock balance passes | `make flat-timing`; `make eco-check-clocks` |
| Slew, capacitance, port buffers | met | met at the slice and port unit; top: 1,856 ports through a partition's pin buffer ('tool:' row) | met at the slice; top: the same 1,856 ports ('tool:' row) | whole runs; `make check-routed` |
| Router DRC markers, sign-off DRC and LVS | 0, pass | 0; DRC and LVS pass at every level | 0; DRC and LVS pass at the slice and the top | whole runs |
| Sustained throughput | 4.0 requests per cycle | 4.000 | 4.000 | sign-off bench, `workload` |
| LOAD-only and FETCH_ADD-only streams at the 64-cycle DRAM round trip | 4.0 requests per cycle | 4.000 and 4.000 | 4.000 and 4.000 | sign-off bench, `workload` |
| Random addresses | recorded | 3.414 requests per cycle | 2.494, because replays now take entry-mux slots during the stream (specification, section 10.1) | sign-off bench, `random` |
| Wake-to-replay | at most 7 cycles from the flip to the pipeline | bounded 2 cycles; raw 413 (random run) and 325 (barrier hot spot): the base revision lets new input win the entry mux, as the requirements give it | raw 6 cycles with new input in every cycle and fills and sums competing, when link partners keep their budgets (interface, section 6.3); sign-off goal met at the slice and the top | sign-off bench, `barrier_hotspot`; latency monitor |
| ECO size | at most 300 cells added or moved per slice | | 16 added and 3 moved (project count); 22 (sign-off count, renamed spare flops as added) | `make eco-count`; sign-off goal |
| Tag-cache decision | at most 5 cycles after the input register | 3 cycles | 3 cycles, with the cycles in which a forced replay holds the input head left out | latency monitor (verification chapter, section 11) |
| SLVT share | at most 35% of cells | 12.6% slice, 10.2% port unit, 6.5% top (routed) | 12.6% slice (101,838 cells routed) | the final stages' SLVT reports; `scripts/vt_share.py` on the ECO's DEF |
| Utilization | 60% in both partitions at RTL freeze | outline at 60% of synthesized area; routed 70.8% slice, 73.5% port unit | unchanged | `make check-routed` |
| Outline | square, fixed at RTL freeze | 393.12 um side, die area 154,543.3 um² | unchanged; the revised top's DEF equals the base top's | goal `die_area_um2`; `make eco-check-top` |
| Static IR drop | 3% per rail, 1.5% per level | slice 0.67%, port unit 0.26%; top 2.22% VDD and 2.39% VSS at the single node that the check gives each slice ('tool:' rows); flat check 1.50% VDD and 1.58% VSS for all levels, top grid's share 0.43% and 0.44% | slice 0.675% VDD, 0.617% VSS; top 2.23% VDD and 2.39% VSS at the single node ('tool:' rows); flat check 1.50% VDD and 1.58% VSS, top grid's share 0.43% and 0.44% | whole runs; `make check-ir-flat`; `make eco-check-ir-flat` |
| Clock balance across partitions | 30 ps | worst 24.3 ps at SS, 26.8 ps at FF | worst 24.3 ps at SS, 26.8 ps at FF | `make check-clocks`; `make eco-check-clocks` |
| Scan | shift through every chain | 39 chains shift a pattern on the final netlists of all levels | the revised slice's 8 chains, 25,467 stages; the top's own chains are the base top's | `make scan-shift-all`; `make eco-scan-shift` |
| Equivalence | final netlist equal to RTL | sign-off and own proof pass at every level | sign-off's equivalence and RTL groups pass at the slice and the top; own proof in two steps (patched RTL to its synthesis, ECO netlist to that synthesis), whose one-step form ends undecided (listed miss) | whole runs; `make equiv-all`; `make equiv-femc_bank_replay` |
| Coverage | 90% lines and branches | slice 100% and 99.78%, port unit 100% and 100%, top 100% and 99.83% | slice 99.47% and 99.12%; top 99.62% and 99.34% | whole runs |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30 and 18 of 20, port unit 30 of 30 and 20 of 20, top 27 of 30 and 16 of 20 | slice 27 of 30 and 18 of 20; top 25 of 30 (bar 26) and 14 of 20 in the whole run, 26 of 30 and 14 of 20 on commit ea932d9 with a new testbench case (`--only mutants`) | whole runs |
| Power (TT, workload run) | recorded | slice 94.9 mW, port unit 16.2 mW, top 397.8 mW | slice 95.0 mW; top 398.2 mW | whole runs |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at the slice and the port unit; top SIGNOFF OPEN with only its three 'tool:' rows open | SIGNOFF PASS at the slice; top SIGNOFF FAIL on its mutant check alone, with the three 'tool:' rows open; the mutant check passes on commit ea932d9 | whole runs |

## Sizes

The planned sizes were corrected to the RTL as built (specification,
section 10.8). The slice synthesizes at 81,693 cells against the estimate of
67,000, because its fetch-and-add path was rebuilt, registers are kept for
equivalence and the read tracker has 80 entries. The port unit synthesizes
at 41,172 against 35,000, most of it the flop input buffers of both
crossbars. The top has 7,665 cells of its own against 20,000, because the
slices face the router and the DRAM controller directly in this floorplan
and few long buses need retiming. Routed, the design holds 484,198 cells
(taps and fillers left out) against about 325,000.

## Closed and open at release 1.0

Closed:

- Base revision: SIGNOFF PASS at the slice and the port unit; the top is
  open only on its three 'tool:' rows, each with its own check passing.
  Every own check passes but `make check-ir` (listed miss, below).
- Replay-priority revision: SIGNOFF PASS at the slice, with the raw
  wake-to-replay goal (6 cycles against 7) and the ECO-size goal (22
  against 300). The ECO adds 16 cells and moves 3 by the project's count,
  keeps every other cell, the register files, the clock tree, the pins and
  the outline, and is proved equal to the patched RTL. Its own checks
  pass: the top's layout equals the base top's, clock balance, equivalence,
  scan shift through the revised slice's 8 chains, and the flat drop.
- Hand-off: `make handoff` builds the files of both revisions and
  `make handoff-check` reads them back (integration notes, section 14).
  They were built in the repository's own build folder from the same
  layouts, and not in the release build.

Open, by class:

- Mutants and the revised top's whole run: in the release call the
  revised top's mutant check caught 25 of 30 against 26. Mutant 0, a
  wait-table entry of bank 2 left out of the picker's search, survived
  because every flip wake is confirmed at once in this revision. Commit
  ea932d9 adds a testbench case for it (verification chapter, section
  11.8), and the check then passes with 26 of 30 and 14 of 20 (run record
  "Release 1.0: sign-off of both revisions", section 5), as do the
  revised top's bench, coverage and gate-level groups and the revised
  slice's bench and mutant groups. The revised top's whole run was not
  made again on that commit, so it has no single whole run that ends with
  only 'tool:' rows open. Mutant 13, the port unit's arbiter
  rotation one place off, lowers the random-address rate to 2.001 against
  this revision's floor of 2.0 and is not caught; mutant 105 of the
  control draw survives the case aimed at it.
- Electrical: the sign-off command reads each partition by its timing view,
  so 1,856 top ports joined straight to partition pins count as meeting
  logic although each meets its partition's own buffer within 10 um. The
  item stays open in 'tool:' rows at both tops; the routed check
  `make check-routed` ("a buffer within 10 um of each port") stands in and
  passes at every level.
- Power: the top's static drop check gives each hardened partition a single
  supply node, so each slice's whole current enters the grid at one point,
  and the worst drop lies on `u_bank0`'s node. The items stay open in
  'tool:' rows at both tops. The own flat checks (`make check-ir-flat`,
  `make eco-check-ir-flat`, every partition cell drawing its own power)
  stand in. They are static, at the typical corner, with no chip grid
  above M7 and each register file on one node.
- Own check: `make check-ir` fails on the top's single-node figure, the
  cause of the drop rows above (row `own:check-ir:femc` of the pending
  list); `make check-ir-flat` stands in and passes.
- Release procedure: `make signoff` takes over eight hours at `-j 4`, so
  release 1.0 was signed off by its two parts in two calls on two commits
  with one build folder, and not by one call from one clean checkout. The
  replay part's make call ended in failure on the revised top's run.
- Memory: the top's whole run at `-j 4` needs about 45 GB at its mutant
  proofs, all of this machine's 47 GB. Nothing may run beside it; a 16 GB
  swap file was added for the release runs.
- Timing margin: the slice's sign-off setup slack is +2.6 ps (+2.8 ps in
  the revised slice). The slice's placement flipped between two
  arrangements as its netlist changed, and only one of them routes (run
  record "80-entry read tracker, bank-9 to bank-15").
- Replay-priority revision: its coverage misses the NACKs of a miss with a
  full wait table and an unconfirmed speculative wake (verification
  chapter, section 11.9); flat timing was not run on it; its one-step
  equivalence proof ends undecided, and the two-step proof stands in; its
  random-address rate is 2.494 against the base revision's 3.414, with a
  testbench floor of 2.0 against 2.8; the router rewired five nets outside
  the touched set, two of them clock leaves (run record "Replay-priority
  ECO on the routed slice, bank-replay-1 and -2").
- Proof depth: the sign-off command's comparison of synthesis against the
  RTL rests some compare points of the slice and the port unit on random
  cycles rather than a proof (its rtl check passes with that note).
- Own checks' weaknesses, listed in the verification chapter: the scan shift
  test is zero-delay and exercises no capture; the slice's equivalence proof
  treats x of the wait table as free; the latency and cost monitors run only
  in the project's own simulation targets, and the sign-off bench measures
  the raw wake at the DRAM pins for the per-port barrier words only; the
  two-state build of the project's own targets compiles for over 90
  minutes, so their figures come from the four-state simulator.
- CI: `make test`, through `.ci/run`'s steps with an empty HOME, passed all 25
  steps on a clean clone of commit 4aa0e8e; it was not run by hand on the
  later commits, whose changes are to the testbench, the replay-priority
  patch, make targets outside CI and documents. The revised levels' whole
  sign-off runs (`femc_bank_replay`, `femc_replay`) run only in
  `make signoff`.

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
