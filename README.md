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
`femc_bank_final.png` and `femc_port_final.png`). The picture shows the port
unit on the west, the four slices stacked from south to north with bank 0's
notch over the monitor keep-out at the south-east corner, and the top's own
logic in the north strip. Run records are in `runs/` (the 80-entry read
tracker in `runs/bank-tracker.rst`, the partition clock trim in
`runs/top-clock-trim.rst`, the whole sign-off runs in
`runs/signoff-route9.rst`).

## Targets and results

The figures below come from the layout built from commit a633d89 (runs
bank-route-9, port-route-7 and top-route-10, `make final-all`; later
commits change only documents, the testbench, the simulator's build options
and `signoff/pending`), from the sign-off command's runs on that build
(`runs/signoff-route9.rst`), from the own checks on it, and from the
sign-off command's bench and the four-state simulator for the testbench
figures. The whole sign-off runs of this build did not finish, so the
coverage, mutant and drop figures of the slice and the top, and the
sign-off verdicts, are still those of the previous build (bank-route-8,
port-route-6, top-route-8, `runs/signoff-route8.rst`) where marked. Register-file timing rests on a
typical-only view, so timing figures near register files are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 833 ps | sign-off setup slack +2.6 ps bank, +24.6 ps port unit, +4.2 ps top; routed +7.0, +12.5 and +13.0 ps | whole runs; final reports |
| Hold, fast corner | met | sign-off +8.3 ps bank, +2.4 ps port unit, +9.1 ps top; routed +8.4, +5.2 and +8.5 ps | whole runs; final reports |
| Flat timing (all levels at once) | met | SS func: setup +8.0 ps, hold +15.5 ps; FF func: setup +169.3 ps, hold +5.2 ps; SS shift: setup +552.3 ps, hold +15.5 ps; FF shift: setup +700.0 ps, hold +5.2 ps | `make flat-timing` |
| Slew, capacitance, port buffers | met | met at the slice and port unit; top: slew met, 1,856 ports through a partition's pin buffer (tool row, below) | whole runs; `make check-routed` |
| Router DRC markers | 0 | 0 at every level | route logs; whole runs |
| Sustained throughput | 4.0 requests per cycle | 4.000 | `+test=workload` |
| LOAD-only and FETCH_ADD-only streams at the 64-cycle DRAM round trip | 4.0 requests per cycle | 4.000 and 4.000 (3.902 and 3.721 with `+dram_latency=80`, where the run fails) | `+test=workload` |
| Random addresses | recorded | 3.414 requests per cycle (sign-off bench), 3.451 (four-state run) | `+test=random` |
| Wake-to-replay | at most 7 cycles from the flip to the pipeline | bounded 2 cycles, raw 413 cycles (random run). The base revision meets 7 cycles only while no new input or fill return competes, because its entry mux lets new input win, as the requirements give the base revision | latency monitor, four-state runs |
| Tag-cache decision | at most 5 cycles after the input register | 3 cycles (latency monitor, every run) | four-state runs |
| SLVT share | at most 35% of cells | 12.6% bank, 10.2% port unit, 6.5% top (routed) | `make check-slvt`; final reports |
| Utilization | 60% in both partitions at RTL freeze | outline at 60% of synthesized area; routed 70.8% bank, 73.5% port unit (cells, taps and macros) | `make check-routed` |
| Outline | square, fixed at RTL freeze | 393.12 um side, die area 154,543.3 um² (frozen) | `flow/outline.json`; goal `die_area_um2` |
| Static IR drop | 1.5% per level | port unit passed on this build (cut whole run); not yet run on this build at the slice and the top. Previous build: bank 0.65%, port unit 0.26%; top 2.20% VDD and 2.37% VSS at the single node that the check gives each slice (tool row, below); flat check 1.50% VDD and 1.58% VSS for all levels, top grid's share 0.43% and 0.44% | whole runs; `make check-ir-flat` |
| Clock balance across partitions | 30 ps | met at SS and FF (worst 24.3 ps and 26.5 ps) | `make check-clocks` |
| Scan | 8, 4 and 2 + 1 chains, shift through every chain | 39 chains shift a pattern on the final netlists of all levels | `make scan-shift-all` |
| Equivalence | final netlist equal to RTL | the sign-off command's equivalence check passed at the slice and the port unit on this build; the own proof runs in CI at every level | `make equiv-all`; CI |
| Coverage | 90% lines and branches | port unit passed on this build (cut whole run); previous build: bank 100% lines, 99.77% branches; port unit 100% and 100%; top 100% and 99.83% | whole runs |
| Mutants | 26 of 30, 14 of 20 | not yet run on this build by a whole run (CI runs the mutant group at every level); previous build: bank 27 of 30, 18 of 20; port unit 30 of 30, 20 of 20; top 27 of 30, 16 of 20 | whole runs |
| Sign-off | SIGNOFF PASS at every level | not yet signed off on this build: every check that finished in the cut whole runs passed; previous build: PASS at the slice and the port unit, OPEN (two 'tool:' rows) at the top | |

## Sizes

The planned sizes were corrected to the RTL as built (specification,
section 10.8). The slice synthesizes at 81,700 cells against the estimate of
67,000, because its fetch-and-add path was rebuilt, registers are kept for
equivalence and the read tracker has 80 entries. The port unit synthesizes
at 41,172 against 35,000, most of it the flop input buffers of both
crossbars. The top has 7,670 cells of its own against 20,000, because the
slices face the router and the DRAM controller directly in this floorplan
and few long buses need retiming. Routed, the design holds 484,198 cells
(taps and fillers left out) against about 325,000.

## Status

RTL freeze was declared at the revision before the first full runs, with the
outline fixed at 393.12 um. Two RTL changes were made after it, each named
in the specification with its reason:

- The read tracker has 80 entries and the DRAM read identifier 7 bits, so
  that one read per cycle holds at the 64-cycle round trip (section 10.4).
  The LOAD-only and FETCH_ADD-only streams had reached 3.902 and 3.721.
- A replayed waiter that moves off a FILL or LOCK list needs one free slot
  besides its own and is NACKed otherwise, as rule 6, the reference model
  and both protocol models require (section 2.4). The nack run repeats the
  pipeline model's counterexample at full size and failed on the former RTL.

The top's clock tree now places each partition's arrival by a trim after the
tree, and `make check-clocks` fails in CI above the 30 ps bound that the
constraints chapter derives (`runs/top-clock-trim.rst`).

This build is not signed off yet. The whole sign-off runs of the slice and
the port unit were cut before they finished, and every check that finished
passed (the slice 16 checks, the port unit 19, `runs/signoff-route9.rst`).
The slack and electrical groups passed at the slice and at the top but for
the top's 'tool:' row. Whole runs of every level on this build, and one
`make signoff` from a clean checkout, are still to be done.

Open items by class:

- Electrical: the sign-off command reads each partition by its timing view,
  so 1,856 top ports joined straight to partition pins count as meeting
  logic although each meets its partition's own buffer within 10 um. That
  item stays open in a row whose reason starts with 'tool:'; the routed
  check `make check-routed` ("a buffer within 10 um of each port") stands
  in for it and passes at every level.
- Power: the top's static drop check gives each hardened partition a single
  supply node, so each slice's whole current enters the grid at one point,
  and the worst drop lies on `u_bank0`'s node. The item stays open in a
  'tool:' row. The own flat check (`make check-ir-flat`, every partition
  cell drawing its own power) stands in. It is static, at the typical
  corner, with no chip grid above M7 and each register file on one node.
- Timing margin: the slice's sign-off setup slack is +2.6 ps and the top's
  +4.2 ps. The slice's placement flipped between two arrangements as its
  netlist changed, and only one of them routes (`runs/bank-tracker.rst`),
  so a later slice change should be judged by the count of nets across the
  east tag ways before anything else.
- Function: the replay-priority revision is not built yet. The entry-mux
  costs of the slice were measured and are listed as known limitations
  (specification, section 12); two of them never occur in the present runs
  and are unmeasured.
- Proof depth: the sign-off command's comparison of synthesis against the
  RTL rests some compare points of the slice and the port unit on random
  cycles rather than a proof (its rtl check passes with that note); the
  final netlists' own equivalence proof covers every level.
- Own checks' weaknesses, listed in the verification chapter: the scan shift
  test is zero-delay and exercises no capture; the slice's equivalence proof
  treats x of the wait table as free; the latency and cost monitors run only
  in the project's own simulation targets; the two-state build of those
  targets compiles for over 90 minutes, so their figures come from the
  four-state simulator.
- CI: `make test`, through `.ci/run` with an empty HOME, passed all 21 of
  its steps on a clean clone of commit 8cb0ec5 (the layout and testbench
  of this build), beside the top's whole sign-off run. Its function steps
  ran the bench, coverage and mutant groups of every level on the present
  testbench in 666 s (slice), 467 s (port unit) and 696 s (top). CI now
  has 25 steps: four more for the replay-priority revision (the ECO stage,
  the revised slice's frozen table, bench and goals, its own equivalence
  proof, and the revised top with its DEF compared to the base top's and
  its clock check). They run one after another, because each rewrites the
  ECO stage's stamps. Run by hand from a clean ECO build after the routed
  base, the stage took 106 s, the proof 136 s and the revised top 20 s; the
  slice's frozen table and goals took 165 s without the bench, whose runs
  were not timed. The four steps have not run in CI yet. The revised levels' coverage and mutant groups and their
  whole sign-off runs (`femc_bank_replay`, `femc_replay`) run only in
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
| `make signoff` | every level of both revisions to GDS, then the whole sign-off command on each level of both and the own checks (outside CI) |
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
