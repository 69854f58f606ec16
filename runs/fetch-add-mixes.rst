.. ===========================================================================
.. fetch-add-mixes.rst : FETCH_ADD mixes and ECC counters, bank-route-11
.. ===========================================================================

=================================================================
FETCH_ADD mixes and ECC counters, bank-route-11 and top-route-13
=================================================================

Two faults stood in the RTL of both revisions: mixes of FETCH_ADD with
other requests fell short of four requests per cycle, and the ECC counters
counted two events of one bank in one cycle as one. The slice and the top
were mended and laid out again (runs bank-route-11 and top-route-13); the
port unit's RTL and layout are unchanged, and its DEF rebuilt from the
committed files is byte-identical to port-route-8's. Rates come from the
four-state simulator with seed 1 unless a seed is named, layout figures
from the flow's final reports (SPEF read back) on one build of the commit
that brought the layouts.

1 Causes
========

Each request is answered once, so a saturated slice's response output
carries one answer in every cycle and cannot make up a cycle that it
loses. On mixed traffic its three parts compete: pipeline answers come
about 5 cycles after their requests, data returns after the round trip and
FETCH_ADD answers about 70 cycles after theirs.

- The pipeline part held 8 slots reserved at the entry mux and alternated
  with the fetch-and-add part. With STORE and FETCH_ADD mixed, the two had
  answers ready together in most cycles, the pipeline part's slots ran out
  and the entry mux waited for them.
- Data returns were served last and held their DRAM return credits while
  they waited, and credits freed in one cycle by the FETCH_ADD queue and the
  return part went back one per cycle. With LOAD and FETCH_ADD mixed the
  return loop, whose DRAM controller share is 4 cycles of 8 credits, grew
  longer than 8 cycles and the read tracker filled.
- A sum took its write credit in F0 and waited in F3 for a cycle without
  an S4 write. When every request writes, such a cycle comes only with a
  FETCH_ADD in S4, and after 7 cycles the sum held the write slot and the
  entry mux lost a cycle.
- The ECC counters ORed the events of a bank over the four response ports,
  but each response buffer has two read ports, so two events of a bank can
  leave in one cycle.

2 Mend
======

- Response output: the pipeline part holds 16 answers and goes first only
  while 4 or fewer of its slots are free (``pipe_room``, a register), or
  when the other parts are empty. The return and fetch-and-add parts
  alternate. The pipeline part's reserved slots are therefore the buffer
  that the other parts draw on.
- Return credits: the data-return part and the FETCH_ADD queue hold 12
  entries. The slice counts the credits out and sends one per cycle while
  every queue has room for every credit out and the new one, so a credit
  goes back when its return takes a slot. The slice's share of the loop is
  3 cycles.
- Sum writes: a sum takes its write credit in the cycle of its write, so a
  waiting sum holds no credit, and the write slot is held after 31 cycles.
- Counters: each ECC counter adds the number of events of its bank and kind
  in the cycle, and the assertion allows two.

3 Tests
=======

The workload run gains five streams, and the ecc run a case of LOADs with
every return corrupted (verification chapter). Their figures before and
after the mend are listed below (four-state simulator, seed 1).

===========================================  ==========  ========
Stream or case                               Before      After
===========================================  ==========  ========
STORE and FETCH_ADD, fast partners           3.985       4.000
STORE and FETCH_ADD, every budget            3.955       4.000
LOAD and FETCH_ADD, return credit at 4       3.477       4.000
LOAD and FETCH_ADD, every budget             3.455       4.000
all opcodes, every budget                    3.982       4.000
ecc run, two events of a bank in a cycle     assertion   pass
===========================================  ==========  ========

An experimental bench outside the repository repeated the three mixes at
the budgets and with fast partners for seeds 1 to 5. Seeds 1 to 4 give
4.000 in all six. With seed 5, STORE and FETCH_ADD at the budgets reach
3.973: each network response port idles in about 35 of the 2,400 cycles on
that mix, and the backlog that builds reaches the slices, where sums wait
for write slots until the read tracker fills. This is listed as a limit in
the specification, section 10.1.

4 Layouts
=========

The slice laid out from the mended RTL ended with hold at -6.7 ps at FF in
the final report, on the paths from the DRAM return pins, while the routing
stage had read +5.7 ps. Timed on the session's own extraction the slice's
clock pins read up to 80 ps early at FF, and read back from a SPEF they
match the final reports. The eco stage now checks hold at FF alone on a
SPEF and, where it misses, repairs hold with SS and FF loaded, aiming for
18 ps. The layout holds 114,706 cells after that repair against 109,785
before it. The repair works on its own extraction, which reads hold wrong,
so it may have added buffers that the SPEF's view does not need; a repair
on that view was not tried. The final figures are listed below.

==========================  ==============  ==================
Item                        bank-route-10   bank-route-11
==========================  ==============  ==================
synthesized cells           81,853          85,711
routed cells                101,815         114,706
setup at SS (flow)          +6.5 ps         +8.9 ps
hold at FF (flow)           +8.6 ps         +8.9 ps
router markers              0               0
routed utilization          70.9%           76.8% (limit 78%)
==========================  ==============  ==================

The floorplan check's item "outline sized at 60% of synthesized area"
reads 66.4% against its window of 57% to 63%, because the outline stays as
frozen while the mended RTL is larger. It stands in ``flow/pending``.

The top was laid out again on bank-route-11 and port-route-8 (run
top-route-13): setup +12.1 ps at SS and hold +12.1 ps at FF (flow), clock
balance met with the worst slice 21.5 ps from the port unit (FF), flat
timing met with setup +8.9 ps at SS and hold +5.1 ps at FF, equivalence
proved at the slice and the top.

5 Sign-off
==========

The whole runs (``signoff run signoff/LEVEL.toml -j 4 --record``, signoff
1.6d) on the build above give the results below.

==========  ==============  =========  ========  ==================  ==================  ========
Level       Verdict         Setup      Hold      Mutants             Coverage            Power
==========  ==============  =========  ========  ==================  ==================  ========
slice       SIGNOFF PASS    +2.5 ps    +5.5 ps   27/30, 18/20        99.82%, 99.56%      101.3 mW
top         SIGNOFF FAIL    +5.0 ps    +12.0 ps  27/30, 16/20        99.88%, 99.70%      427.5 mW
==========  ==============  =========  ========  ==================  ==================  ========

The slice's run took 60 minutes and the top's 121. Every workload stream
gives 4 in the sign-off bench at both levels (two-state simulator), and the
random run 3.409. The slice's own static drop rose to 1.035% on VDD and
0.771% on VSS (0.698% and 0.704% on bank-route-10), against its 1.5% share.

The top's run fails one check and leaves three open::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1856 ports meet logic with no buffer or pad between [open: tool: ...]
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.3744 % (at most 1.5), 16.6 mV at u_bank0 (183.845, 49.054) [open: tool: ...]
            fail drop/VSS: 2.5521 % (at most 1.5), 17.9 mV at u_bank0 (184.091, 49.053) [open: tool: ...]
    FAIL  levels       1 of 2 items passed
            fail femc_port: build/signoff/femc_port/report.json says PASS, but changed since: rtl/bank/femc_bank_pkg.sv, ...

The port unit's RTL and layout did not change, so its whole run of the
commit before the mend was kept for the top to read. Its bench holds the
slices' RTL as well, and the levels check judges that run stale.
The port unit's whole run on this build then ends SIGNOFF PASS (setup
+35.1 ps, hold +3.8 ps, mutants 30/30 and 19/20, coverage 100% and 100%,
23.1 mW, 46 minutes; a first run without ``--record`` had failed only its
record check against the figures of the earlier run). The top's levels
check, run alone on it (``--only levels``), passes. The top's whole run
was not repeated in this build, so the top is not signed off.

The own drop checks were run after the whole runs: ``make check-ir-flat``
passes with 1.50% on VDD and 1.58% on VSS for all levels, 0.43% and 0.44%
for the top grid, and ``make check-ir`` fails with 3.41% and 3.32%, a
listed miss.

6 Replay-priority revision
==========================

The patch applies to the mended RTL, and its pipe_first term joins the
pipeline part's condition. The ECO stage's queries were brought to the
new netlist (``pipe_room`` for ``last_sent[0]``, a 6-bit write wait, a fill
detect built twice, the return credits' readers of the fill count left
out, the take found by its value). Its first runs on bank-route-11 changed
the function: the sign-off command's gate-level runs (``--only gatesim``,
stopped after 20 runs) failed fetch_add, hazards and nack, where bank 0 left
requests unanswered.

A probe run outside the repository placed the ECO netlist and the
synthesis of the patched RTL side by side in every slice of the
testbench, compared the slices' outputs in every cycle (four-state
simulator, cell models without delay), and traced registers where they
parted. It showed two faults of the stage on this netlist:

- The netlist builds the replay term, the reservations and the S1 data
  select from the same AND of ``link_ready`` and ``fill_valid`` that
  ``fill_take`` reads. The stage held only readers outside fill_take's
  logic, so a forced replay met the true fill detect and was not taken,
  and the response slot count went wrong from the first replay.
- The held detect dropped the fill whenever the replay went first, while
  ``fill_take`` still let a fill return through when no tracker entry was
  free, so the data select and the take disagreed.

Shared gates were then copied on a held detect that dropped the fill only
while the replay went first and a tracker entry was free, and all 14
testbench runs passed with the two netlists side by side. The stage still
missed setup at SS by 77.6 ps and the netlist step of its equivalence proof
ended INCONCLUSIVE.

6.1 Timing
----------

The tracker forms its free flag from all 80 entries, 250 um from the entry
mux, and read live into the fill hold it ran through every select and
reservation built from the takes (-82.6 ps at SS once the loss path was
faster). The patch now reads the flag of the cycle before from a register
(``tracker_free_q``), which a fourth spare flop beside the entry mux holds:
a fill return then waits at most one cycle after the tracker fills, and a
forced replay at most one after an entry frees, and within the partners'
budgets an entry is always free (specification, section 9.3). Three more
changes shortened the loss path: the loss detect compares with ``>=``, which
is the count's top bit since the count stops at 4; the input hold is one
AOI211 on the empty detect and replay_first's terms; and the write-slot mask
is a new cell of the fast threshold voltage.

6.2 Equivalence
---------------

With the timing met, the equivalence checker, run register by register
from any state (a job of the probe, not the project's), still found the ECO
netlist and the patched synthesis apart, in states that the testbench runs
do not reach but the slice can:

- With the replay forced, the registered flag low, a live free entry and
  the sum's write slot held, the replay term's own copy of fill_take read
  the masked hold and saw a fill pass that the hold stopped, so the replay
  waited a cycle that the RTL gave it. The patch now lets a forced replay
  pass the write slot only while ``tracker_free_q`` is set, the term that
  holds the fill, so that every copy of fill_take stays the true one.
- Synthesis builds the hold's first net, the sum ready with the wait at
  its limit, twice: once for the take and once for the reservations and S1
  selects. The stage masked one late net of the take, so a forced replay
  past the hold lost its response-slot reservation. The stage now masks
  every copy of the first net, for all its readers, and stops if one of
  them is the sum's own logic.

After both, the register-by-register run finds no point that differs, and
the project's netlist step (mode replace, no reset named) ends EQUIVALENT in
90 s; the synthesis of the patched RTL is equal to the RTL in 39 s. The
side-by-side probe passes all 14 testbench runs with equal outputs in every
cycle, and the patched RTL passes all 14 runs of the four-state simulator
(raw wake-to-replay 6 cycles, random 2.433).

6.3 Layout
----------

The ECO stage on bank-route-11 (run bank-replay-3) and the revised top on
it give the figures below (flow reports, SPEF read back, one corner a
session).

==============================  =================  =================
Item                            Revised slice      Revised top
==============================  =================  =================
setup at SS                     +5.6 ps            +12.1 ps
hold at FF                      +8.4 ps            +12.1 ps
router markers                  0                  (base top's DEF)
cells added, moved, removed,    59 (49, 0, 5, 4,   none; the DEF
resized, renamed                and 4); limit 300  equals the base's
==============================  =================  =================

The clock balance of the revised top passes (worst slice to port unit
21.4 ps at FF), scan shifts through all 8 chains of the revised slice, and
the hand-off of the replay-priority revision is built and read back.

6.4 Sign-off
------------

The whole runs (``signoff run signoff/LEVEL.toml -j 4 --record``, signoff
1.6d) of the base top and of both levels of the replay-priority revision
ran on one build: the base top's on the files of commit eebdfa2 (its
layout, top-route-13, as above), the revised levels' on the ECO of commit
c667b70, which a second run of the stage from the committed files rebuilt
byte for byte. The revised top's passing run was made on the files of
commit 8c46c83, whose design, flow and sign-off files are those of c667b70
but for two new make targets and the pending rows' figures.

==============  ==============  =========  =========  ==============  =================  ========
Level           Verdict         Setup      Hold       Mutants         Coverage           Power
==============  ==============  =========  =========  ==============  =================  ========
base top        SIGNOFF OPEN    +5.0 ps    +12.0 ps   27/30, 16/20    99.88%, 99.70%     430.4 mW
revised slice   SIGNOFF PASS    +3.2 ps    +6.0 ps    27/30, 18/20    99.47%, 99.13%     101.4 mW
revised top     SIGNOFF OPEN    +5.0 ps    +12.0 ps   27/30, 14/20    99.65%, 99.40%     430.6 mW
==============  ==============  =========  =========  ==============  =================  ========

The base top's run took 138 minutes and ends with its three 'tool:' rows
open and every other check passing; its levels check passes on the port
unit's run of the mended RTL. The revised slice's run took 83 minutes: the
raw wake-to-replay of the sign-off bench is 6 cycles against the goal of 7,
the cells added and moved read 53 against 300, the frozen check passes on
the base slice's placement, pins and clock tree with the four spare flops
and the replaced inverter listed, and the slice's own drop is 1.035% on VDD
and 0.771% on VSS. Its survivors are those of the base slice (8, 15, 26; 97,
106).

The revised slice's first whole run was stopped by a memory guard outside
the repository while the revised top's run was in its mutants, and started
again. The revised top's whole run (about 155 minutes, beside the second
slice run) therefore found no report of the revised slice when its power,
ir and levels checks ran, and they ended in errors::

    ERROR power        0 of 1 items passed
            error run: macro.report: there is no file build/signoff/femc_bank_replay/report.json
    ERROR ir           0 of 1 items passed
            error run: macro.report: there is no file build/signoff/femc_bank_replay/report.json
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1856 ports meet logic with no buffer or pad between [open: tool: ...]
    ERROR levels       0 of 1 items passed
            error run: macro.report: there is no file build/signoff/femc_bank_replay/report.json
    SIGNOFF FAIL femc_replay (not signed off): 26 passed; failed: power, ir, levels; open: electrical

Every other check of the revised top passed, DRC and LVS among them, and
its sign-off bench gives 4 requests per cycle on all eleven workload
streams and 2.5 on random addresses. Its control mutants reach 14 of 20,
the limit (section 6.3 of the verification chapter names the survivors).
Run alone after the slice's run (``--only power,ir,levels``, a partial
run), power passes with 430.6 mW, levels passes, and ir stays open on the
same 'tool:' rows as the base top (2.3756% on VDD and 2.5533% on VSS at
one node of ``u_bank0``); ``make eco-check-ir-flat`` on the power of these
runs stands in: 1.50% on VDD and 1.58% on VSS for all levels and 0.43%
and 0.44% for the top grid, which pass. A second whole run of the
revised top, started after the slice's had ended, passed every check that
it reached but had run 191 of its 320 DRC windows when the machine it ran
on was stopped, and left no verdict. A third, made alone on the same
build, took 145 minutes and gives the table's row. Every check passes but
the same three 'tool:' rows as the base top::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1856 ports meet logic with no buffer or pad between ...
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 2.3756 % (at most 1.5), 16.6 mV at u_bank0 (183.845, 49.054) [open: tool: ...]
            fail drop/VSS: 2.5533 % (at most 1.5), 17.9 mV at u_bank0 (184.091, 49.053) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 8687 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN femc_replay (not signed off): 28 passed; open: ir, electrical; not applicable: antenna, rebuilt, faults, record

Its survivors are those of the first run (6, 13, 17; 93, 95, 99, 100,
107, 108), and its sign-off bench again gives 4 requests per cycle on all
eleven workload streams and 2.5 on random addresses.
