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
and repairs it where it misses.

The replay-priority patch was brought to the mended RTL, with two changes
of its rule (specification, section 9.1): a forced replay goes ahead of a
fill return and passes the sum's write slot only after a cycle in which a
read-tracker entry was free, a flag kept in a register beside the entry mux
(`tracker_free_q`) because the tracker forms it 250 um away. Within the
partners' budgets an entry is always free, and the raw wake-to-replay stays
at 6 cycles. Its ECO stage on bank-route-11 (run bank-replay-3) meets timing,
changes 59 cells against the limit of 300, and its netlist is proved equal
to the synthesis of the patched RTL, which is proved equal to that RTL. The
revised top keeps the base top's layout (run top-replay-3).

Sign-off (signoff 1.6d, whole runs):

- base slice (bank-route-11): SIGNOFF PASS; base port unit (port-route-8):
  SIGNOFF PASS (both on the build of commit e95e5d5, whose files of these
  levels are unchanged);
- base top (top-route-13): SIGNOFF OPEN, every check passing but its three
  'tool:' rows (see "Open");
- revised slice (bank-replay-3): SIGNOFF PASS;
- revised top (top-replay-3): SIGNOFF OPEN, every check passing but the
  same three 'tool:' rows as the base top (see "Open").

## Targets and results

The figures below are those of both revisions on the mended RTL: the base
revision on bank-route-11, port-route-8 and top-route-13, the
replay-priority revision on bank-replay-3, port-route-8 and top-replay-3.
They come from the sign-off command's whole runs (`signoff run
signoff/LEVEL.toml -j 4 --record`, signoff 1.6d: 60 minutes for the base
slice, 46 for the port unit, 138 for the base top, 83 for the revised slice
and 145 for the revised top), the flow's final reports and the own checks
named. The base slice and port unit ran on the build of commit e95e5d5, the
base top on the same layouts with the files of commit eebdfa2, and the
replay-priority revision on the ECO of commit c667b70. Register-file timing
rests on a typical-only view, so timing figures near register files are
estimates.

| Target | Specification | Base revision | Replay-priority revision | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 833 ps | slice +2.5 ps, port unit +35.1 ps, top +5.0 ps (whole runs; flow reports +8.9 ps slice, +12.1 ps top) | slice +3.2 ps, top +5.0 ps (whole runs; flow reports +5.6 ps slice, +12.1 ps top); port unit as in the base | sign-off; flow final reports |
| Hold at SS, TT and FF | met | slice +5.5 ps, port unit +3.8 ps, top +12.0 ps (whole runs, worst at FF) | slice +6.0 ps, top +12.0 ps (whole runs, worst at FF) | sign-off |
| Flat timing (all levels at once) | met | met: setup +8.9 ps at SS, hold +5.1 ps at FF | met: setup +5.6 ps at SS, hold +5.1 ps at FF | `make flat-timing`, `make eco-flat-timing` |
| Slew, capacitance, port buffers | met | met at every level (whole runs), except the top's port-buffer item, a 'tool:' row (1,856 ports through a partition's buffer); a buffer within 10 um of each port at every level | met at both levels (whole runs), except the top's port-buffer item, the same 'tool:' row as in the base | sign-off; `make check-routed` |
| Router DRC markers, sign-off DRC and LVS | 0, pass | 0 router markers at every level; sign-off DRC and LVS pass at every level | 0 router markers on the ECO's rerouted nets; sign-off DRC and LVS pass at both levels | flow logs; sign-off |
| Sustained throughput | 4.0 requests per cycle | 4.000 on each of the workload run's eleven streams (lockstep, LOAD/STORE at random, all opcodes at random with fast partners and at the budgets, STORE/FETCH_ADD and LOAD/FETCH_ADD at random with fast partners and at the budgets, LOAD only, FETCH_ADD only, FETCH_ADD at the DRAM credit budget) in the four-state simulator; the sign-off bench gives 4 on all eleven at every level; other draws of the STORE/FETCH_ADD mix at the budgets can fall to 3.973 (specification, section 10.1) | 4.000 on each of the eleven streams in the four-state simulator; the sign-off bench gives 4 on all eleven at both levels | four-state simulator, `workload`; sign-off bench |
| Random addresses | recorded | 3.453 in the four-state simulator; 3.409 in the sign-off bench | 2.433 in the four-state simulator; 2.5 in the sign-off bench | `random` |
| Wake-to-replay | at most 7 cycles from the flip to the pipeline | not judged (base rule: bounded count 2) | raw 6 in the four-state simulator; raw 6 in the sign-off bench (goal) | `barrier_hotspot` |
| ECO size | at most 300 cells added or moved per slice | none | 59 cells counted (49 added, 5 removed, 4 resized, 4 renamed, none moved); the sign-off goal (cells added and moved) reads 53 against 300 | `make eco-count`; sign-off goal |
| SLVT share | at most 35% of cells | 13.5% slice, 10.0% port unit, 10.3% top (routed) | 13.6% slice; top and port unit as in the base | final stages' SLVT reports |
| Utilization | 60% in both partitions at RTL freeze | outline unchanged; the mended slice synthesizes at 66.4% of it (a listed miss of the floorplan check); routed 76.8% slice, 77.6% port unit (floorplan check 78%) | the base slice's placement with 44 cells more | `make check-floorplan`; `make check-routed` |
| Outline | square, fixed at RTL freeze | 393.12 um side, unchanged | the same outline, pins and top layout (frozen check) | floorplan; sign-off `frozen` |
| Static IR drop | 3% per rail, 1.5% per level | slice 1.035% VDD, 0.771% VSS; port unit 0.344% and 0.394%; all levels flat 1.50% and 1.58%, top grid 0.43% and 0.44%; the top's single-node figure 2.37% and 2.55% is a 'tool:' row | slice 1.035% VDD, 0.771% VSS; all levels flat 1.50% and 1.58%, top grid 0.43% and 0.44%; the top's single-node figure 2.38% and 2.55% is the same 'tool:' row as in the base | sign-off `ir` group; `make check-ir-flat`, `make eco-check-ir-flat` |
| Clock balance across partitions | 30 ps | met: slice to port unit at most 21.5 ps (FF) | met: at most 21.4 ps (FF) | `make check-clocks`, `make eco-check-clocks` |
| Scan | shift through every chain | every chain shifts a pattern on the final netlists of all levels | every chain of the revised slice shifts | `make scan-shift-all`, `make eco-scan-shift` |
| Equivalence | final netlist equal to RTL | own proof passes at every level | revised slice: its synthesis equals the patched RTL and the ECO netlist equals that synthesis | `make equiv-all`, `make eco-equiv-femc_bank` |
| Coverage | 90% lines and branches | slice 99.82% and 99.56%, port unit 100% and 100%, top 99.88% and 99.70% | slice 99.47% and 99.13%, top 99.65% and 99.40% | sign-off |
| Mutants | 26 of 30, 14 of 20 | slice 27 of 30 and 18 of 20, port unit 30 of 30 and 19 of 20, top 27 of 30 and 16 of 20 | slice 27 of 30 and 18 of 20, top 27 of 30 and 14 of 20 | sign-off |
| Power (TT, workload run) | recorded | slice 101.3 mW, port unit 23.1 mW, whole block 430.4 mW | slice 101.4 mW; whole block 430.6 mW | sign-off |
| Sign-off | SIGNOFF PASS at every level | slice SIGNOFF PASS; port unit SIGNOFF PASS; top SIGNOFF OPEN (every check passes but its three 'tool:' rows) | slice SIGNOFF PASS; top SIGNOFF OPEN (every check passes but its three 'tool:' rows, as in the base) | sign-off |

The own hand-off files of both revisions are built and read back by
`make handoff` and `make handoff-check` (both pass on this build).

## Sizes

The planned sizes were corrected to the RTL as built (specification,
section 10.8). The slice synthesizes at 85,711 cells against the estimate of
67,000, because its fetch-and-add path was rebuilt, registers are kept for
equivalence, the read tracker has 80 entries and its response queue holds
16 pipeline answers and 12 data returns. The port unit synthesizes at 44,679
against 35,000, most of it the flop input buffers of both crossbars and the
response buffers' second read ports. The top has 7,544 cells of its own
against 20,000, because the slices face the router and the DRAM controller
directly in this floorplan and few long buses need retiming. Routed, the
design holds 539,834 cells (taps and fillers left out) against about
325,000.

## Open

- Both tops' whole runs end SIGNOFF OPEN: every check passes but their three
  'tool:' rows (signoff 1.6d, tried again on top-route-13 and top-replay-3):
  the drop check gives each partition one supply node (2.37% and 2.55% at
  one node of `u_bank0`), and the port-buffer item reads partitions by their
  timing views. `make check-ir-flat` and `make check-routed` stand in and
  pass. The own check `make check-ir`, which adds the single-node figure to
  the slice's own, fails (3.41% on VDD and 3.32% on VSS against 3%), a
  listed miss. The revised top's rows are the same (`make eco-check-ir-flat`
  stands in).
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
  15, 26, 97 and 106, the top's 6, 13, 17, 93, 99, 100 and 108 (and 95 and
  107 in the revised top) and the port unit's 103 (verification chapter,
  section 6.3).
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
