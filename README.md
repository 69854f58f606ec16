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
same in both revisions.

## Targets and results

The base revision's figures come from one `make signoff-base
SIGNOFF_ARGS=--record` run on a clean checkout of commit d615dfc with an
empty `build/` (`runs/signoff-base-final.rst`). It rebuilt the layouts of
runs bank-route-9, port-route-7 and top-route-10 byte for byte. The top's
whole run in it was ended by the machine's out-of-memory killer, and was
made again in the same checkout and build, alone. The replay-priority
figures come from run bank-replay-2 (`runs/bank-replay-eco.rst`), the
sign-off groups of `runs/signoff-replay-part.rst` and of the slice's layout
run in section 4 of `runs/signoff-base-final.rst`, and the four-state
testbench runs of the verification chapter, section 11. Register-file
timing rests on a typical-only view, so timing figures near register files
are estimates.

| Target | Specification | Base revision | Replay priority | Source |
|---|---|---|---|---|
| Core clock, slow corner | 833 ps | sign-off setup slack +2.6 ps slice, +24.6 ps port unit, +4.2 ps top | slice +2.8 ps (sign-off slack group; +4.8 ps by the ECO stage's report) | whole runs; `make eco-timing` |
| Hold, fast corner | met | sign-off +8.3 ps slice, +2.4 ps port unit, +9.1 ps top | slice +8.3 ps (sign-off slack group; +8.4 ps by the ECO stage's report) | whole runs; `make eco-timing` |
| Flat timing (all levels at once) | met | SS func setup +8.0 ps, hold +15.5 ps; FF func +169.3 ps, +5.2 ps; SS shift +552.3 ps, +15.5 ps; FF shift +700.0 ps, +5.2 ps | not run | `make flat-timing` |
| Slew, capacitance, port buffers | met | met at the slice and port unit; top: 1,856 ports through a partition's pin buffer ('tool:' row) | met at the slice (sign-off electrical group); revised top not run | whole runs; `make check-routed` |
| Router DRC markers, sign-off DRC and LVS | 0, pass | 0; DRC and LVS pass at the slice and port unit and the top | 0 router markers; DRC and LVS pass at the slice (sign-off groups); revised top not run | whole runs |
| Sustained throughput | 4.0 requests per cycle | 4.000 | 4.000 | `+test=workload` |
| LOAD-only and FETCH_ADD-only streams at the 64-cycle DRAM round trip | 4.0 requests per cycle | 4.000 and 4.000 (3.902 and 3.721 with `+dram_latency=80`, where the run fails) | 4.000 and 4.000 | `+test=workload` |
| Random addresses | recorded | 3.414 requests per cycle (sign-off bench) | 2.494 (sign-off bench), because replays now take entry-mux slots during the stream (specification, section 10.1) | `+test=random` |
| Wake-to-replay | at most 7 cycles from the flip to the pipeline | bounded 2 cycles, raw 413 (random run), 325 (barrier hot spot). The base revision meets 7 cycles only while no new input or fill return competes, because its entry mux lets new input win, as the requirements give the base revision | raw 6 cycles in every run, with new input in every cycle and fills and sums competing, when link partners keep their budgets (interface, section 6.3); sign-off goal 6 | latency monitor; barrier hot-spot run at the DRAM pins |
| ECO size | at most 300 cells added or moved per slice | | 16 added, 3 moved (project count); 22 added or moved (sign-off count, renamed flops as new) | `make eco-count`; sign-off goal |
| Tag-cache decision | at most 5 cycles after the input register | 3 cycles | 3 cycles, with the cycles in which a forced replay holds the input head left out | latency monitor |
| SLVT share | at most 35% of cells | 12.6% slice, 10.2% port unit, 6.5% top (routed) | unchanged | `make check-slvt` |
| Utilization | 60% in both partitions at RTL freeze | outline at 60% of synthesized area; routed 70.8% slice, 73.5% port unit | unchanged | `make check-routed` |
| Outline | square, fixed at RTL freeze | 393.12 um side, die area 154,543.3 um² | unchanged (revised top's DEF equals the base top's) | goal `die_area_um2`; `make eco-check-top` |
| Static IR drop | 3% per rail, 1.5% per level | slice 0.67%, port unit 0.26%; top 2.22% VDD and 2.39% VSS at the single node that the check gives each slice ('tool:' rows); flat check 1.50% VDD and 1.58% VSS for all levels, top grid's share 0.43% and 0.44% | not run | whole runs; `make check-ir-flat` |
| Clock balance across partitions | 30 ps | worst 24.3 ps at SS, 26.8 ps at FF | passes (`make eco-check-clocks`) | `make check-clocks` |
| Scan | shift through every chain | 39 chains shift a pattern on the final netlists of all levels | 8 chains of the revised slice, 25,467 stages | `make scan-shift-all`; `make eco-scan-shift` |
| Equivalence | final netlist equal to RTL | sign-off and own proof pass at every level | own proof in two steps (patched RTL to its synthesis, ECO netlist to that synthesis); the one-step proof ends undecided (listed miss) | `make equiv-all`; `make equiv-femc_bank_replay` |
| Coverage | 90% lines and branches | slice 100% and 99.78%, port unit 100% and 100%, top 100% and 99.83% | not run | whole runs |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30 and 18 of 20, port unit 30 of 30 and 20 of 20, top 27 of 30 and 16 of 20 | slice 27 of 30 and 18 of 20 (`--only mutants`) | whole runs |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at the slice and the port unit; top SIGNOFF OPEN, with only the three 'tool:' rows open (commit d615dfc) | lock, design, frozen, bench and goals pass at the slice; the rest not run | whole runs |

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

## Status

RTL freeze was declared at the revision before the first full runs, with the
outline fixed at 393.12 um. Two functional RTL changes were made after it,
each named in the specification with its reason: the read tracker has 80
entries and a 7-bit identifier, so that one read per cycle holds at the
64-cycle round trip (section 10.4), and a waiter that moves off a FILL or
LOCK list is NACKed when no other slot is free (section 2.4). One assertion
of the tracker was narrowed after the first clean sign-off run (commit
4aa0e8e): F3's identifier has no reset, and from a random power-up state it
can lie past the 80th entry, which fired the assertion in every gate-level
run of the top. The synthesized netlists did not change.

The base revision is signed off from a clean checkout of commit d615dfc
(`runs/signoff-base-final.rst`): SIGNOFF PASS at the slice and the port
unit, and SIGNOFF OPEN at the top with only its three 'tool:' rows open, each with its own check passing. Every own check passes but `make check-ir`, which adds the top's
single-node drop to the slice's (VSS 2.39% + 0.62% = 3.01% against 3%) and
stands as a listed miss in the pending list, with the flat check
(`make check-ir-flat`) standing in. The top's first whole run in that
checkout was ended by the out-of-memory killer during its mutant proofs
(about 47 GB with a side job of a few GB), and was made again alone, with a
16 GB swap file added to the machine. The `make signoff-base` call
therefore ended in failure, and check-ir and check-ir-flat were run again
once the top's report existed.

The replay-priority revision is built from committed files by
`make eco-stage-femc_bank eco-top`: 16 cells added and 3 moved on the
slice, 0 router markers, setup +4.8 ps at SS and hold +8.4 ps at FF by the
stage's own reports, proved equal to the patched RTL in two steps, and its
top equal to the base top's layout. Its hand-off files and the base
revision's are built by `make handoff` and read back by
`make handoff-check`, which passed for both. It is not yet signed off. Its
slice passes the sign-off command's slack, electrical, LVS, DRC, clock,
corner and parasitics groups (setup +2.8 ps at SS, hold +8.3 ps at FF) and
its mutant check (27 of 30, 18 of 20) after the wait-table cases of the
verification chapter, section 11.8, and earlier its lock, design, frozen,
bench and goals groups. Its whole runs (`make signoff-replay`, about four
hours, in the checkout of the base revision's run) and release 1.0 are the
next work.

Open items by class:

- Electrical: the sign-off command reads each partition by its timing view,
  so 1,856 top ports joined straight to partition pins count as meeting
  logic although each meets its partition's own buffer within 10 um. The
  item stays open in a row whose reason starts with 'tool:'; the routed
  check `make check-routed` ("a buffer within 10 um of each port") stands
  in and passes at every level.
- Power: the top's static drop check gives each hardened partition a single
  supply node, so each slice's whole current enters the grid at one point,
  and the worst drop lies on `u_bank0`'s node. The item stays open in
  'tool:' rows. The own flat check (`make check-ir-flat`, every partition
  cell drawing its own power) stands in. It is static, at the typical
  corner, with no chip grid above M7 and each register file on one node.
- Own check: `make check-ir` fails on the top's single-node figure, the
  cause of the drop rows above (row `own:check-ir:femc` of the pending
  list); `make check-ir-flat` stands in and passes.
- Memory: the top's whole run at `-j 4` needs about 45 GB at its mutant
  proofs, all of this machine's 47 GB. Nothing may run beside it, and a
  16 GB swap file was added for the run of commit d615dfc.
- Timing margin: the slice's sign-off setup slack is +2.6 ps. The slice's
  placement flipped between two arrangements as its netlist changed, and
  only one of them routes (`runs/bank-tracker.rst`).
- Replay-priority revision: the whole runs of its slice and top are not yet
  made; coverage, gate-level runs and static drop of the revision have not
  been run by the sign-off command. Its one-step equivalence proof ends undecided; the two-step proof stands
  in. Its random-address rate is 2.494 against the base revision's 3.414,
  and its floor in the testbench is 2.0 against 2.8 (verification chapter,
  section 11). The router rewired five nets outside the touched set, two of
  them clock leaves (`runs/bank-replay-eco.rst`).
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
  patch and documents. They were run in two parts,
  as memory allowed beside the top's whole run: 21 steps without the
  function checks (835 s, two at a time), then the three function steps
  and the revised slice's goal step one at a time (584 s, 393 s, 656 s and
  340 s). In the second part the kernel's out-of-memory killer ended one
  mutant-proof process of the top's function step, which still passed. The
  revised levels' whole sign-off runs (`femc_bank_replay`, `femc_replay`)
  run only in `make signoff`.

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
| `make eco-top`, `make eco-check-top`, `make eco-check-clocks` | the replay-priority top under `build/eco/femc`: the base top's routed database on the revised slice's views and GDS, with no placement or routing; its DEF against the base top's, byte for byte; its clock balance |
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
