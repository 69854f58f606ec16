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

![Placed top level](doc/images/femc_place.png)

The picture shows the placed top: the port unit on the west, the four slices
stacked from south to north with bank 0's notch over the monitor keep-out at
the south-east corner, and the top's own logic in the north strip.

## Targets and results

The results below come from placement (no clock tree or routing yet) at the
slow corner with 5% OCV, 10% on the register files and the specification's
uncertainty, and from the testbench. Placement and synthesis figures are from
runs size-3, bank-8, port-5 and top-6 at commit d32f17d (`runs/runs.csv`);
testbench figures are from commit 2856eae. Register-file timing rests on a
typical-only view, so every timing figure is an estimate.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 833 ps | placed WNS +17.2 ps bank, +72.6 ps port unit, +73.3 ps top; TNS 0 | bank-8, port-5, top-6 |
| Fabric clock | 2.5 ns | met in the top's placement | top-6 |
| Sustained throughput | 4.0 requests per cycle | 4.000 | `+test=workload` |
| Random addresses | recorded | 3.414 requests per cycle | `+test=random` |
| LOAD-only and FETCH_ADD-only streams | one per bank per cycle | 3.902 and 3.721 | `+test=workload` |
| Wake-to-replay | at most 7 cycles | held by the bank's assertions in every run | testbench |
| Tag-cache decision | at most 5 cycles after the input register | 3 cycles, by construction and assertion | testbench |
| SLVT share | at most 35% of cells | 10.8% bank, 3.2% port unit, 9.9% top (placed) | bank-8, port-5, top-6 |
| Utilization | 60% in both partitions at RTL freeze | outline at 60% of synthesized area; placed 59% bank, 62% port unit | size-3 |
| Outline | square, fixed at RTL freeze | 393.12 um (not yet frozen) | size-3 |
| Cells | about 325,000 placed | 383,000 placed without taps (bank 82,791 each, port unit 43,459, top 8,268) | bank-8, port-5, top-6 |
| Synthesized cells per level | within about 110,000 | bank 75,874, port unit 41,172, top 7,670 | size-3 |
| `WAIT_ENTRIES` | 32 to 144, nearest 67,000 cells per slice | 119 (67,028 cells at first synthesis) | size-2 |
| Layers | partitions M1 to M6, top M1 to M7 | held by the floorplan check | `make check-floorplan` |
| Scan | 8, 4 and 2 + 1 chains | stitched and balanced | `make check-floorplan` |
| Static IR drop | 1.5% per level | not run | |
| Sign-off | SIGNOFF PASS at every level | not signed off | |

## Status

Not signed off. The design is synthesized and placed at every level, and the
whole sign-off command has not been run yet: there is no clock tree, routing,
GDS, hold repair, fast-corner timing, equivalence proof or IR analysis so far.
In CI the sign-off command's function checks (lock, design, bench and mutants)
and its early checks run at every level; what they do not pass is listed in
`signoff/pending`. Open items:

- The mutant check meets its bars at the top (27 of 30 over all modules, 16 of
  20 in control logic) and in the port unit, but catches 23 of 30 in the bank
  slice's own draw, against a bar of 26 (`signoff/pending`).
- The LOAD-only and FETCH_ADD-only streams reach 3.902 and 3.721 requests per
  cycle. The 64-entry read tracker holds an entry for the round trip plus the
  slice's own cycles (specification, section 10.4).
- A waiter moving off a fill list keeps its slot when none other is free,
  which departs from the fill-reservation rule that the protocol models
  require (specification, section 2.4).
- The cell count is above the estimate (75,874 synthesized cells per slice
  against 67,000) since the fetch-and-add return path was rebuilt.
- The replay-priority revision is not built yet.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: design files, the reference-model checker's test, the four-state run, the function checks at every level, synthesis and placement of every level, the early sign-off checks, the floorplan and SLVT-share checks |
| `make sim` | every testbench run in the two-state simulator |
| `make model` | the protocol models (outside CI; Debian package `rumur`) |
| `make place-all` | synthesis, floorplan, scan and placement of every level, under `build/` |
| `make early-all` | the sign-off command's early checks on every placed level |
| `make pictures` | the layout pictures in `doc/images/` |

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
