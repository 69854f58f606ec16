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

The routed top of run top-route-14 (`doc/images/femc_final.png`, with the
routed slice of bank-route-11 and port unit of port-route-9 beside it as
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

## Status

After release 1.0 the RTL of both revisions was mended three times, each
time with testbench cases that fail on the RTL before the mend (run records
"Mended RTL, bank-route-10, port-route-8 and top-route-11", "FETCH_ADD mixes
and ECC counters, bank-route-11 and top-route-13" and "Settled mixed streams
and port-route-9"). The last mend concerns the response path. Every network
port sends exactly one response per cycle, so on mixed traffic the answers
that a run of STOREs brings early wait as a backlog, which grows for a few
thousand cycles before it settles. The port unit's 16-entry response buffers
held only the early backlog: after about 3,000 cycles of a mixed stream the
slices ran out of response credits, held back their DRAM returns and filled
their read trackers, and the rate fell to 3.89 to 3.95 requests per cycle
(the replay-priority revision's wakes during such a stream then took up to
9 cycles). Each response buffer now holds 24 entries, a bank's credit goes
back as soon as its buffer has room for every credit out, and the port unit
reports ECC events when it checks a response, so its buffers hold no word
key. The slice's RTL is unchanged. The workload run's mixed streams are
counted over cycles 6,000 to 10,800, and `barrier_hotspot` wakes waiters
during such a stream.

The port unit was laid out again in an outline 2.16 um wider, taken from the
channel east of it (run port-route-9), and the top on it (run top-route-14),
whose eco stage puts one buffer before the port unit's clock pin. The slice's
layouts stand: bank-route-11, and the replay-priority ECO on it,
bank-replay-3. The revised top is top-route-14 on the revised slice (run
top-replay-4).

Sign-off (signoff 1.6d, whole runs) on this build:

- port unit (port-route-9): SIGNOFF PASS (56 minutes);
- base top (top-route-14): SIGNOFF FAIL on its levels check alone, which
  finds the slice's report older than the files it covers (the slice's
  whole run was not made again on this build), and open on its three
  'tool:' rows (see "Open"); every other check passes (151 minutes);
- base slice (bank-route-11) and revised slice (bank-replay-3): layouts
  unchanged, whole runs not made on this build (their SIGNOFF PASS stands on
  the earlier testbench); the revised slice's bench and goals on this build
  (`make signoff-eco-goals`) pass, with every workload stream at 4 and the
  raw wake-to-replay at 6 for the barrier words and both stream phases;
- revised top (top-replay-4): whole run not made on this build.

## Targets and results

The figures below are those of both revisions on the present RTL: the base
revision on bank-route-11, port-route-9 and top-route-14, the
replay-priority revision on bank-replay-3, port-route-9 and top-replay-4.
On this build the sign-off command's whole runs (`signoff run
signoff/LEVEL.toml -j 4 --record`, signoff 1.6d) were made on the port
unit (56 minutes) and the base top (151 minutes). The slices' layouts are unchanged, and their figures come from their
earlier whole runs (60 minutes for the base slice on the build of commit
e95e5d5, 83 for the revised slice on the ECO of commit c667b70), made with
the testbench before its settled streams; the revised top had no whole run
on this build. The flow's final reports and the own checks named were run on this build. Register-file
timing rests on a typical-only view, so timing figures near register files
are estimates.

| Target | Specification | Base revision | Replay-priority revision | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 833 ps | slice +2.5 ps (earlier run), port unit +13.4 ps, top +3.8 ps (whole runs) (flow reports +8.9 ps slice, +3.8 ps port unit, +8.0 ps top) | slice +3.2 ps (earlier run); top: flow reports +8.0 ps, no whole run on this build | sign-off; flow final reports |
| Hold at SS, TT and FF | met | slice +5.5 ps (earlier run), port unit +2.9 ps, top +10.9 ps (whole runs) (worst at FF) | slice +6.0 ps (earlier run); top: flow reports +11.0 ps at FF, no whole run on this build | sign-off; flow final reports |
| Flat timing (all levels at once) | met | not met at SS: setup -6.0 ps on five paths from `u_bank3`'s DRAM write-data registers to the die's ports, a listed miss (`flow/pending`), where the top's timing with the partitions' views gives +55.6 ps; hold +4.2 ps at SS; setup +187.3 ps and hold +4.9 ps at FF | the same: setup -6.0 ps at SS (listed), hold +3.9 ps at SS and +4.9 ps at FF | `make flat-timing`, `make eco-flat-timing` |
| Slew, capacitance, port buffers | met | port unit met (whole run); top met but the port-buffer item, a 'tool:' row (1,856 ports through a partition's buffer); slice met (earlier run); a buffer within 10 um of each port at every level | slice met (earlier run); top no whole run on this build | sign-off; `make check-routed` |
| Router DRC markers, sign-off DRC and LVS | 0, pass | 0 router markers at every level; sign-off DRC and LVS pass on the port unit and the top (whole runs) and passed on the slice (earlier run) | 0 router markers on the ECO's rerouted nets; sign-off DRC and LVS passed on the revised slice (earlier run) | flow logs; sign-off |
| Sustained throughput | 4.0 requests per cycle | 4.000 on each of the workload run's fourteen streams in the four-state simulator: lockstep; LOAD and STORE, STORE and FETCH_ADD, LOAD and FETCH_ADD, all three, and all opcodes, each with fast partners and with every partner at its budget, counted over cycles 6,000 to 10,800; LOAD only, FETCH_ADD only, FETCH_ADD at the DRAM credit budget; the sign-off bench gives 4 on all fourteen in the port unit's and the base top's whole runs | 4.000 on each of the fourteen streams in the four-state simulator; 4 on all fourteen in the revised slice's sign-off bench (`make signoff-eco-goals`) | four-state simulator, `workload`; sign-off bench |
| Random addresses | recorded | 3.453 in the four-state simulator; 3.409 in the sign-off bench | 2.433 in the four-state simulator; 2.5 in the revised slice's sign-off bench | `random` |
| Wake-to-replay | at most 7 cycles from the flip to the pipeline | not judged (base rule: bounded count 2) | raw 6 in the four-state simulator, for the barrier words and for the 320 wakes during settled LOAD and STORE streams; raw 6 for each in the revised slice's sign-off bench on this build (goal passes) | `barrier_hotspot` |
| ECO size | at most 300 cells added or moved per slice | none | 59 cells counted (49 added, 5 removed, 4 resized, 4 renamed, none moved); the sign-off goal reads 53 against 300 (bank-replay-3, unchanged) | `make eco-count`; sign-off goal |
| SLVT share | at most 35% of cells | 13.5% slice, 12.4% port unit, 9.2% top (routed) | 13.6% slice; top and port unit as in the base | final stages' SLVT reports |
| Utilization | 60% in both partitions at RTL freeze | the port unit takes 2.16 um of the channel east of it, the slice's outline unchanged; the slice synthesizes at 66.4% of its outline (a listed miss of the floorplan check); routed 76.8% slice, and 80.4% port unit against the floorplan check's 78% (a listed miss) | the base slice's placement with 44 cells more | `make check-floorplan`; `make check-routed` |
| Outline | square, fixed at RTL freeze | 393.12 um side, unchanged; port unit 44.064 x 388.8 um, slices unchanged | the same outline, pins and top layout (`make eco-check-top`) | floorplan; `make eco-check-top` |
| Static IR drop | 3% per rail, 1.5% per level | slice 1.035% VDD, 0.771% VSS (earlier run); port unit 0.267% VDD, 0.295% VSS; all levels flat 1.50% VDD and 1.58% VSS, top grid 0.43% and 0.44% (slices at their earlier run's power); the top's single-node figure 2.37% VDD and 2.55% VSS at one node of `u_bank0` is a 'tool:' row | slice 1.035% VDD, 0.771% VSS (earlier run); the revised top's flat check not run on this build | sign-off `ir` group; `make check-ir-flat` |
| Clock balance across partitions | 30 ps | met: slice to port unit at most 25.9 ps (FF), partitions within 25.2 ps of the top's registers that they talk to | met: at most 25.8 ps (FF) | `make check-clocks`, `make eco-check-clocks` |
| Scan | shift through every chain | every chain shifts a pattern on the final netlists of the port unit and top of this build, and of the slice (earlier build) | every chain of the revised slice shifts (earlier build) | `make scan-shift`, `make eco-scan-shift` |
| Equivalence | final netlist equal to RTL | own proof passes on the port unit and top of this build, and on the slice (earlier build) | revised slice: its synthesis equals the patched RTL and the ECO netlist equals that synthesis | `make equiv-all`, `make eco-equiv-femc_bank` |
| Coverage | 90% lines and branches | port unit 100% and 100%, top 99.88% and 99.70%; slice 99.82% and 99.56% (earlier run) | slice 99.47% and 99.13%, top 99.65% and 99.40% (earlier runs) | sign-off |
| Mutants | 26 of 30, 14 of 20 | port unit 30 of 30 and 19 of 20, top 26 of 30 and 16 of 20; slice 27 of 30 and 18 of 20 (earlier run) | slice 27 of 30 and 18 of 20, top 27 of 30 and 14 of 20 (earlier runs) | sign-off |
| Power (TT, workload run) | recorded | port unit 28.3 mW; whole block 435.6 mW; slice 101.3 mW (earlier run) | slice 101.4 mW; whole block 430.6 mW (earlier runs) | sign-off |
| Sign-off | SIGNOFF PASS at every level | port unit SIGNOFF PASS; top SIGNOFF FAIL on the levels check alone (the slice's report predates this build's files) and open on three 'tool:' rows; slice SIGNOFF PASS (earlier run, not repeated) | slice SIGNOFF PASS (earlier run, not repeated); top no whole run on this build | sign-off |

The own hand-off files (`make handoff`, `make handoff-check`) were not built
on this build; they were built and read back on the layouts before the port
unit's mend.

## Sizes

The planned sizes were corrected to the RTL as built (specification,
section 10.8). The slice synthesizes at 85,711 cells against the estimate of
67,000, because its fetch-and-add path was rebuilt, registers are kept for
equivalence, the read tracker has 80 entries and its response queue holds
16 pipeline answers and 12 data returns. The port unit synthesizes at 46,472
against 35,000, most of it the flop input buffers of both crossbars (16
entries for requests, 24 for responses) and the response buffers' second
read ports. The top has 7,627 cells of its own against 20,000, because the
slices face the router and the DRAM controller directly in this floorplan
and few long buses need retiming. Routed, the design holds 548,589 cells
(taps and fillers left out) against about 325,000.

## Open

- Whole sign-off runs not made on this build: the base slice's, the revised slice's and the revised top's; the base top's levels check fails until the slice's whole run is made again. The slices'
  layouts are unchanged, but their benches now hold the settled streams,
  so their earlier verdicts rest on the earlier testbench. The hand-off
  files were not rebuilt on this build, and `make eco-check-ir-flat` not
  run; `make check-ir-flat` passes (1.50% VDD, 1.58% VSS).
- Flat timing at SS misses by 6.0 ps on five paths from `u_bank3`'s DRAM
  write-data registers (each behind five hold buffers of the slice's eco
  stage) to the die's `dram_wr3_data` ports, a miss listed in
  `flow/pending`; the top's timing with the partitions' views, which the
  sign-off command uses, gives +55.6 ps on those ports.
- The port unit's routed utilization is 80.4% of its outline against the
  floorplan check's 78%, a miss listed in `flow/pending`; it routes with 0
  router markers.
- The base top's whole run is open on its three 'tool:' rows (signoff 1.6d,
  tried again on top-route-14): the drop check gives each partition one
  supply node (2.37% and 2.55% at one node of `u_bank0`), and the
  port-buffer item reads partitions by their timing views.
  `make check-ir-flat` and `make check-routed` stand in. The own check
  `make check-ir`, which adds the single-node figure to the slice's own,
  fails (3.41% on VDD and 3.32% on VSS against 3% on top-route-13), a
  listed miss.
- The slice's outline stays as frozen, and the mended RTL synthesizes at
  66.4% of it against the floorplan check's 57% to 63%, a miss listed in
  `flow/pending`. The routed slice uses 76.8% against the 78% limit.
- The eco stage's hold repair times hold on the repair's own extraction,
  which reads clock pins up to 80 ps early at FF, so it aims 18 ps high and
  may add hold buffers that are not needed (114,706 routed slice cells
  against 109,785 before it).
- Fabric reset and CTRL writes (found by a probe, not a committed test): a
  CTRL write whose address phase ends before a fabric reset has passed the
  block's synchronizer takes `ahb_hwdata` one edge later, so when the master
  abandons its data phase in reset the core side applies a CTRL write of the
  data lines' value (0 from the testbench's master). The interface chapter,
  section 11.1, states it and asks the chip to write CTRL again after a
  fabric reset. A mend is not in this layout.
- Mutants that survive have no new test yet: the slice's 8, 15, 26, 97 and 106 (earlier run); the port unit's 103; the top's 6, 12, 16, 20, 93, 99, 100 and 107, of which 20 (the check's status 3 compare stuck at 1 in `ecc_checked`) only sets the port unit's ECC key bits while no event is reported, which the top never reads (verification
  chapter, section 6.3).
- The top's clock trim moves its aim by the shift that routing brought in
  two runs (6.0 ps at SS, 3.5 ps at FF); the clock check after routing
  decides, and the top's eco stage adds one buffer before the port unit's
  clock pin when the network request pins miss setup.
- Proof depth and the own checks' weaknesses listed in the verification
  chapter stand as at release 1.0.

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
| `make eco-stage-femc_bank`, `make eco-equiv-femc_bank`, `make eco-scan-shift`, `make eco-picture` | the replay-priority slice under `build/eco/femc_bank`: the ECO on the routed base slice with its timing reports, views and cell count; its proof through the synthesis of the patched RTL; the scan shift through its chains; its routed picture |
| `make eco-top`, `make eco-check-top`, `make eco-check-clocks`, `make eco-flat-timing`, `make eco-check-ir-flat` | the replay-priority top under `build/eco/femc`: the base top's routed database on the revised slice's views and GDS, with no placement or routing; its DEF against the base top's, byte for byte; its clock balance; its flat timing; its flat static drop (after the whole runs; `ECO_TOP_SIGNOFF` names another run folder) |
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
