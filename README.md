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

The routed top of run top-route-13 (`doc/images/femc_final.png`, with the
routed slice of bank-route-11 and port unit of port-route-8 beside it as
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

After release 1.0 and the mends that followed it (run record "Mended RTL,
bank-route-10, port-route-8 and top-route-11"), two more faults were found
in both revisions and are mended in the RTL, each with a testbench case
that fails on the RTL before the mend (run record "FETCH_ADD mixes and ECC
counters, bank-route-11 and top-route-13"):

- mixes of FETCH_ADD with other requests fell short of four requests per
  cycle (STORE and FETCH_ADD 3.96, LOAD and FETCH_ADD 3.46 with the DRAM
  return credit spent 4 cycles after its pulse, all opcodes at the partners'
  budgets 3.98), because the slice's single response output was shared
  badly by its three parts, returns held their DRAM credits while they
  waited, and sums took their write credit early and held the write slot
  after 7 cycles;
- the ECC counters counted two events of one bank in one cycle as one,
  although each response buffer has two read ports.

The slice and the top were laid out again (runs bank-route-11 and
top-route-13). The port unit's RTL is unchanged and its layout, rebuilt
from the committed files, is byte-identical to port-route-8's. The flow's
eco stage now checks hold at FF alone on parasitics read back from a SPEF
and repairs it where it misses. The base slice and the port unit end
SIGNOFF PASS. The base top is not signed off: its whole run ends SIGNOFF
FAIL on the levels check alone, which read the port unit's run of the
commit before the mend, and leaves its three 'tool:' rows open (see
"Open"). The replay-priority revision is not laid out on the mended RTL:
its ECO stage runs on bank-route-11, and its netlist now behaves as the
synthesis of the patched RTL in every testbench run, but it misses setup by
78 ps and its equivalence proof is not reached (see "Open"), so the revised
slice and top are neither laid out nor signed off, and the
continuous-integration steps of that revision fail.

## Targets and results

The figures below are those of the base revision on the mended RTL
(bank-route-11, port-route-8 and top-route-13), from the sign-off command's
whole runs (`signoff run signoff/LEVEL.toml -j 4 --record`, signoff 1.6d:
60 minutes for the slice, 46 for the port unit, 121 for the top),
the flow's final reports and the own checks named, on one build of the
files of commit e95e5d5. Register-file timing rests on a typical-only view,
so timing figures near register files are estimates.

| Target | Specification | Base revision, mended RTL | Source |
|---|---|---|---|
| Core clock, setup at SS | 833 ps | slice +2.5 ps, port unit +35.1 ps, top +5.0 ps (whole runs; flow reports +8.9 ps slice, +12.1 ps top) | sign-off; flow final reports |
| Hold at SS, TT and FF | met | slice +5.5 ps, port unit +3.8 ps, top +12.0 ps (whole runs, worst at FF) | sign-off |
| Flat timing (all levels at once) | met | met: setup +8.9 ps at SS, hold +5.1 ps at FF | `make flat-timing` |
| Slew, capacitance, port buffers | met | met at every level (whole runs), except the top's port-buffer item, a 'tool:' row (1,856 ports through a partition's buffer); a buffer within 10 um of each port at every level | sign-off; `make check-routed` |
| Router DRC markers, sign-off DRC and LVS | 0, pass | 0 router markers at every level; sign-off DRC and LVS pass at every level | flow logs; sign-off |
| Sustained throughput | 4.0 requests per cycle | 4.000 on each of the workload run's eleven streams (lockstep, LOAD/STORE at random, all opcodes at random with fast partners and at the budgets, STORE/FETCH_ADD and LOAD/FETCH_ADD at random with fast partners and at the budgets, LOAD only, FETCH_ADD only, FETCH_ADD at the DRAM credit budget) in the four-state simulator, in both revisions' RTL; the sign-off bench gives 4 on all eleven at every level; other draws of the STORE/FETCH_ADD mix at the budgets can fall to 3.973 (specification, section 10.1) | four-state simulator, `workload`; sign-off bench |
| Random addresses | recorded | 3.453 (base), 2.433 (replay priority) in the four-state simulator; 3.409 (base) in the sign-off bench | `random` |
| Wake-to-replay | at most 7 cycles from the flip to the pipeline | replay priority, patched RTL: raw 6 in the four-state simulator; not measured on a revised layout | `barrier_hotspot` |
| ECO size | at most 300 cells added or moved per slice | the ECO stage on bank-route-11 counts 138, but the stage is not closed (setup -77.6 ps, equivalence proof not reached) | `make eco-count` |
| SLVT share | at most 35% of cells | 13.5% slice, 10.0% port unit, 10.3% top (routed) | final stages' SLVT reports |
| Utilization | 60% in both partitions at RTL freeze | outline unchanged; the mended slice synthesizes at 66.4% of it (a listed miss of the floorplan check); routed 76.8% slice, 77.6% port unit (floorplan check 78%) | `make check-floorplan`; `make check-routed` |
| Outline | square, fixed at RTL freeze | 393.12 um side, unchanged | floorplan |
| Static IR drop | 3% per rail, 1.5% per level | slice 1.035% VDD, 0.771% VSS; port unit 0.344% and 0.394%; all levels flat 1.50% and 1.58%, top grid 0.43% and 0.44%; the top's single-node figure 2.37% and 2.55% is a 'tool:' row | sign-off `ir` group; `make check-ir-flat` |
| Clock balance across partitions | 30 ps | met: slice to port unit at most 21.5 ps (FF) | `make check-clocks` |
| Scan | shift through every chain | every chain shifts a pattern on the final netlists of all levels | `make scan-shift-all` |
| Equivalence | final netlist equal to RTL | own proof passes at every level | `make equiv-all` |
| Coverage | 90% lines and branches | slice 99.82% and 99.56%, port unit 100% and 100%, top 99.88% and 99.70% | sign-off |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30 and 18 of 20, port unit 30 of 30 and 19 of 20, top 27 of 30 and 16 of 20 | sign-off |
| Power (TT, workload run) | recorded | slice 101.3 mW, port unit 23.1 mW, whole block 427.5 mW | sign-off |
| Sign-off | SIGNOFF PASS at every level | base slice SIGNOFF PASS; port unit SIGNOFF PASS; base top SIGNOFF FAIL on levels only (the port unit's report that it read predated the mend; `--only levels` passes on the port unit's new run) with its three 'tool:' rows open; the replay-priority revision is not signed off on the mended RTL | sign-off |

The own hand-off files of the base revision are built and read back by
`make handoff REVISIONS=base` and `make handoff-check REVISIONS=base`
(both pass on this build; the replay-priority revision is not handed off).

## Sizes

The planned sizes were corrected to the RTL as built (specification,
section 10.8). The slice synthesizes at 85,711 cells against the estimate of
67,000, because its fetch-and-add path was rebuilt, registers are kept for
equivalence, the read tracker has 80 entries and its response queue holds
16 pipeline answers and 12 data returns. The port unit synthesizes at 44,679
against 35,000, most of it the flop input buffers of both crossbars and the
response buffers' second read ports. The top has 7,463 cells of its own
against 20,000, because the slices face the router and the DRAM controller
directly in this floorplan and few long buses need retiming. Routed, the
design holds 539,834 cells (taps and fillers left out) against about
325,000.

## Open

- The replay-priority revision is not rebuilt on the mended RTL. Its patch
  applies and the patched RTL passes every run of the four-state simulator
  (raw wake-to-replay 6 cycles). Its ECO stage on bank-route-11 was brought
  to the new netlist, and a probe run outside the repository, with the ECO
  netlist and the synthesis of the patched RTL side by side in every slice,
  passes all 14 testbench runs with equal outputs in every cycle. But the
  stage misses setup at SS by 77.6 ps (the loss count's spare flops are
  clocked 50 ps after the registers that the held input reaches, and the
  fill hold now waits for the tracker's late free flag), and the netlist
  step of its equivalence proof ends INCONCLUSIVE. The revised slice and top
  are therefore neither laid out nor signed off, and `make test` fails its
  steps `equiv_femc_bank_replay`, `eco_top` and `eco_goals`. The ECO script
  and patches as they ran on bank-route-10, with that layout's revised
  sign-off, are those of commit a9873c3.
- The base top is not signed off. Its whole run ends SIGNOFF FAIL on the
  levels check, which found the port unit's passing report older than the
  mended slice RTL that the port unit's bench also reads. The port unit's whole run on this build then ends SIGNOFF PASS, and the top's levels check run alone on it (`--only levels`) passes; the top's whole run was not repeated. It is
  also open on its three 'tool:' rows (signoff 1.6d, tried again on
  top-route-13): the drop check gives each partition one supply node (2.37%
  and 2.55% at one node of `u_bank0`), and the port-buffer item reads
  partitions by their timing views. `make check-ir-flat` and `make
  check-routed` stand in and pass. The own check `make check-ir`, which adds
  the single-node figure to the slice's own, fails (3.41% on VDD and 3.32%
  on VSS against 3%), a listed miss.
- The STORE and FETCH_ADD mix at the partners' budgets reaches 3.973
  requests per cycle with some draws (seed 5 of a bench kept outside the
  repository), a limit stated in the specification, section 10.1.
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
- Mutants that survive the whole runs have no new test yet: the slice's 8,
  15, 26, 97 and 106, the top's 6, 13, 17, 93, 99, 100 and 108 and the port
  unit's 103 (verification chapter, section 6.3).
- The top's clock trim moves its aim by the shift that routing brought in
  two runs (6.0 ps at SS, 3.5 ps at FF); the clock check after routing
  decides.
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
