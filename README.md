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

The routed top of run top-route-3 (`doc/images/femc_final.png`, with the
routed slice and port unit beside it as `femc_bank_final.png` and
`femc_port_final.png`); excerpts of the whole sign-off runs are in
`runs/signoff-freeze.rst`. The picture shows the port unit on the west, the four slices
stacked from south to north with bank 0's notch over the monitor keep-out at
the south-east corner, and the top's own logic in the north strip.

## Targets and results

The results below come from the routed build of every level at the revision
of RTL freeze (`make final-all`, then the whole sign-off command on each
level with `-j 4`), and from `make sim` at the same revision. Register-file
timing rests on a typical-only view, so timing figures near register files
are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 833 ps | routed WNS +11.4 ps bank, +8.6 ps port unit, -3.0 ps top (listed miss); sign-off slack +15.7 ps bank, +25.1 ps port unit | final reports; whole runs |
| Hold, fast corner | met | routed +8.8 ps bank, +5.3 ps port unit, +10.2 ps top; sign-off +8.7 ps bank, +1.8 ps port unit | final reports; whole runs |
| Flat timing (all levels at once) | met | SS: setup -17.2 ps, hold -2.0 ps; FF: setup +110.4 ps, hold -2.7 ps (func); shift setup met, hold as func | `make flat-timing` |
| Router DRC markers | 0 | 0 at every level | route logs |
| Sustained throughput | 4.0 requests per cycle | 4.000 | `+test=workload` |
| Random addresses | recorded | 3.414 requests per cycle | `+test=random` |
| Wake-to-replay | at most 7 cycles | 2 cycles (latency monitor, every run) | `make sim` |
| Tag-cache decision | at most 5 cycles after the input register | 3 cycles (latency monitor, every run) | `make sim` |
| SLVT share | at most 35% of cells | 8.5% bank, 5.6% top (routed) | `make check-slvt` |
| Utilization | 60% in both partitions at RTL freeze | outline at 60% of synthesized area; routed 65.4% bank, 71.1% port unit | `make check-routed` |
| Outline | square, fixed at RTL freeze | 393.12 um side, die area 154,543.3 um² (frozen) | `flow/outline.json` |
| Static IR drop | 1.5% per level | bank within its share (whole run passes); top 2.18% VDD, 2.34% VSS (listed miss) | whole runs |
| Clock balance across partitions | 30 ps | FF met (29.3 ps worst); SS fails 4 items, worst 34.8 ps | `make check-clocks` |
| Scan | 8, 4 and 2 + 1 chains, shift through every chain | 39 chains shift a pattern on the final netlists of all levels | `make scan-shift-all` |
| Equivalence | final netlist equal to RTL | proved at every level (35 s, 12 s, 2 s) | `make equiv-all` |
| Coverage | 90% lines and branches | bank 100% lines, 99.77% branches; see verification chapter | whole runs |
| Mutants | 26 of 30, 14 of 20 | bank 27 of 30, 18 of 20; top 27 of 30, 16 of 20; port unit 29 of 30, 19 of 20 | whole runs |
| Sign-off | SIGNOFF PASS at every level | not signed off (below) | |

## Status

RTL freeze is declared at this revision: the outline is fixed at 393.12 um
(die area 154,543.3 um²), and later RTL changes need a reason from a report,
a review or a failing test. Every level is routed to GDS with no router
marker. Not signed off. The whole sign-off command was run on each level:

- `femc_bank`: SIGNOFF FAIL, 26 checks passed; the only failure was a pending
  row for the mutant check that no longer failed (27 of 30 caught), and that
  row is now removed. Its figures are recorded in `runs/signoff.csv`.
- `femc_port`: SIGNOFF FAIL, 25 passed; failed `structure` on the 16 reserved
  request flit bits, which are now listed as unread inputs (the structure
  check alone then passes), and `record`, which needs a whole run with
  `--record`; that run was not made.
- `femc`: the first whole run was stopped by the machine running out of
  memory beside another run. A run of its own followed (with `--record`).
  Both failed `structure` on 32 unused AHB input bits and `crossings` on 87
  crossings without an entry; both are now listed in the configuration
  (reserved address, transfer-type and write-data bits; the register
  bridge's synchronizers and qualified data, the reset synchronizers, scan
  data), and a run of these two checks alone passes. `slack` passes with the
  partitions' views. `electrical` fails on slew at partition output pins
  (worst 0.84 ns against 0.32 ns at `u_port/net_rsp0_flit[65]`) and on 1,783
  ports without a buffer, and `ir` on the drop below; all are listed in
  `signoff/pending`.

Open items by class:

- Timing: top setup -3.0 ps on output ports driven straight from the
  partitions (`flow/pending`); flat timing misses setup by 17.2 ps (port
  unit outputs, SS) and hold by 2.0 to 2.7 ps (inputs into `u_bank3`); clock
  balance over 30 ps at SS on four interfaces.
- Electrical: slew at the top's partition output pins (158 to 204 pins over
  0.32 ns per corner) and 1,783 top ports without a buffer
  (`signoff/pending`).
- Power: the top's static drop is 2.18% and 2.34% against 1.5%, worst inside
  `u_bank0` (`signoff/pending`).
- Sign-off records: no whole run of the port unit with `--record`, and no
  complete whole run of the top.
- Function: the LOAD-only and FETCH_ADD-only streams reach 3.902 and 3.721
  requests per cycle; a waiter moving off a fill list keeps its slot when none
  other is free, which departs from the fill-reservation rule of the protocol
  models (specification, section 2.4); the replay-priority revision is not
  built yet.
- Size: 75,867 synthesized cells per slice against the estimate of 67,000.
- Own checks' weaknesses, listed in the verification chapter: the scan shift
  test is zero-delay and exercises no capture; the slice's equivalence proof
  treats x of the wait table as free; the latency monitor runs only in the
  project's own simulation targets.
- CI (`make test`) now routes every level; it has not yet been run on a clean
  clone at this revision, so its run time is not measured.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: design files, the reference-model checker's test, the four-state run, the function checks at every level, every level routed to GDS with its views, the early sign-off checks, the flow, floorplan, SLVT-share and routed-layout checks, equivalence at every level and the scan shift test |
| `make sim` | every testbench run in the two-state simulator |
| `make model` | the protocol models (outside CI; Debian package `rumur`) |
| `make place-all` | synthesis, floorplan, scan and placement of every level, under `build/` |
| `make early-all` | the sign-off command's early checks on every placed level |
| `make pictures` | the layout pictures in `doc/images/` |
| `make final-all` | every level to GDS, partitions first, with the partitions' views per corner |
| `make signoff` | every level to GDS, then the whole sign-off command on each level and the own checks (outside CI) |
| `make check-clocks`, `make flat-timing`, `make equiv-all`, `make scan-shift-all`, `make check-routed`, `make check-ir` | the own checks (verification chapter, sections 8 to 10) |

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
