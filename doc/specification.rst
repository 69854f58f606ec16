=============
Specification
=============

1 Design
========

Liphook-FEMC is the full/empty-bit synchronizing memory controller for one
memory channel of the graph-analytics processor. The processor has sixteen
channels and one controller on each. Every 64-bit word of the channel carries
a full/empty bit. The controller takes requests from four network ports, keeps
the full/empty bits, parks synchronizing requests whose bit is wrong, replays
them when a matching store or load flips the bit, executes 64-bit
fetch-and-add, and passes data traffic to the DRAM controller through one
queue for each bank. Plain loads, plain stores and fetch-and-add pass straight
through. Each bank slice accepts one request per core cycle, so the controller
sustains four requests per cycle when the traffic is spread over the banks.

The block is closed on ASAP7 at 1.2 GHz (core clock period 833 ps) at the SS
corner, 0.63 V and 100 C. What is seen at the ports and registers is specified
in the interface chapter. Until the run records give them, every cell count,
area and outline in this chapter is a plan estimate.

1.1 Levels
----------

The design has three levels. A level's name is also its top module's name and
the name of its sign-off configuration. The levels are listed below.

==============  ====================  ==================================================  ============
Level           Instances             Contents                                            Cells (plan)
==============  ====================  ==================================================  ============
``femc``        1                     AHB-Lite register block, clock-domain bridge,       20,000 own
                                      event counters, reset synchronizers, retiming
                                      flops, partition instances
``femc_port``   1, ``u_port``         four request and four response ports, SEC-DED,      35,000
                                      address hash, 4x4 request and response crossbars
``femc_bank``   4, ``u_bank0`` to     full/empty pipeline, tag cache, store-data          67,000 each
                ``u_bank3``           buffer, wait table, waiter lists, fetch-and-add,
                                      DRAM port
==============  ====================  ==================================================  ============

The four slices share one layout. The sizing parameter is ``WAIT_ENTRIES``,
the wait-table entries of one bank, with 128 planned and 32 to 144 accepted.
It is a default parameter value of ``femc_bank`` and is never overridden at
instantiation, because the slices share one layout. For the same reason a
slice holds no bank number. The bank-local key is enough inside a slice, and
the DRAM controller knows which queue a command arrived on. The entry count
limits how many addresses can hold parked requests at once, not the
throughput.

2 Operations and ordering
=========================

2.1 Operations
--------------

A request carries a 4-bit opcode, and every request receives exactly one
response. The operations are listed below.

====  ===========  =========  ==============================  =========  ============
Code  Name         Waits for  Memory effect                   Bit after  Response
====  ===========  =========  ==============================  =========  ============
0     LOAD         nothing    read                            unchanged  data
1     STORE        nothing    write                           unchanged  acknowledge
2     FETCH_ADD    nothing    read, write old + operand       unchanged  old data
3     LOAD_FE      full       read                            empty      data
4     STORE_EF     empty      write                           full       acknowledge
5     STORE_FULL   nothing    write                           full       acknowledge
6     STORE_EMPTY  nothing    write                           empty      acknowledge
====  ===========  =========  ==============================  =========  ============

Other codes, and an address whose bits [2:0] are not zero, get an ERROR
response with no effect. The synchronizing operations are LOAD_FE, STORE_EF,
STORE_FULL and STORE_EMPTY. A waiter's kind names the state it waits for:
FULL for a LOAD_FE, EMPTY for a STORE_EF. The wait table also holds entries of
kind FILL (requests waiting for a line's full/empty byte) and LOCK (requests
waiting for a fetch-and-add lock).

2.2 Ordering rules
------------------

The rules below are the protocol of the bank. The rules marked D1 to D5 settle
cases found by the second review of the plan (section 2.3). Rule D6, on the
credit links, is given in section 6.3.

1. A bank handles its requests in the order in which they pass its entry mux.
   A request sees the full/empty result, the wait-table allocation and the
   fetch-and-add lock of the request one cycle ahead of it. Wait-table changes
   (allocate, append, remove and use of a free entry) made by the requests in
   S3 and in S4 are both forwarded to the request in S2 (D3).

2. A synchronizing request proceeds only if its bit is right and no waiter of
   its own kind is parked on the word. Otherwise it parks at the tail of that
   word's list for its kind, so waiters of one kind are served first in, first
   out.

3. A bit flip wakes the head waiter of the kind that the new value satisfies.
   The woken waiter keeps its place until it proceeds, and if it finds the bit
   wrong when replayed it stays at the head. Each wait-table entry has an
   in-replay bit, set when its head is read for replay and cleared when S3
   decides that replay. While the bit is set a flip only sets the entry's
   wake-pending bit, and the picker skips the entry (D5). A replayed head that
   finds its word locked by a FETCH_ADD, or its line missing from the tag
   cache, keeps its place and is marked blocked. A miss starts the line's fill
   (a FILL entry, possibly with no waiters) if none is in flight. When that
   lock is released or that fill installs, every blocked head on the word or
   line gets its wake-pending bit set again (D1).

4. FETCH_ADD locks its word in its read-tracker entry from the decision stage
   until its sum is issued to DRAM, so the first FETCH_ADD to a word needs no
   wait-table entry. Later requests to a locked word park on the lock in
   arrival order. When the lock's read returns, the FETCH_ADDs at the head of
   that list are applied in order, each answered with its own old value, and
   one write carries the final sum. The lock is then released and the
   remaining waiters replay in order. The release takes effect at one point in
   the bank's order, in the cycle the sum is issued. In that cycle it is
   compared with the requests in S2, S3 and S4. A lock hit in S2 or S3 is
   cancelled, and a LOCK entry written by S4 gets its wake-pending bit set. The
   release is therefore ordered after the request in S4 and before the one in
   S3. A request that passes the entry mux after it sees the word unlocked,
   and a request that saw the lock and parks on it is replayed (D4).

5. A synchronizing request whose line misses in the tag cache parks on that
   line's fill. One metadata read is issued for each line. The fill installs
   the line, writes back a dirty victim's full/empty byte, and replays the
   line's waiters in order.

6. A park that needs a new wait-table entry or a waiter-list slot when none is
   free is NACKed, with no change of state, and the thread retries. One
   wait-table entry and one waiter slot are kept for parks on a fill and for
   the fills that rule 3 starts. A park of another kind that would take the
   last free entry or the last free slot is NACKed (D2).

7. Plain LOAD, STORE and FETCH_ADD do not read or change the full/empty bit.

8. The DRAM controller keeps the order of commands to one address within a
   bank queue. In one cycle a write takes effect before a read.

9. A request passes the entry mux only when the read-tracker entry, DRAM
   command credit and response-queue slot that it may need are reserved. After
   the entry mux the pipeline never stalls, so an operation that frees a
   resource is never held behind one that waits for it. Fill returns wait in
   their own queue.

10. A FETCH_ADD whose returned data is uncorrectable writes the returned 72
    bits back unchanged, and it and every FETCH_ADD combined with it are
    answered as uncorrectable.

At the entry mux a fill return has priority over a replay and over new input.
In the base revision new input has priority over a replay. Among replays,
flip wakes go ahead of fill and lock replays.

2.3 Cases settled by the rules
------------------------------

The second review of the plan worked six cases through it. The rules that
answer them are listed below, with the test of each in the design review
chapter.

===  ===================================================================  ====
No.  Case                                                                 Rule
===  ===================================================================  ====
1    a woken waiter meets a lock or a miss and is never woken again       D1
2    a full wait table blocks the fill that the releasing store needs     D2
3    a park two requests ahead is missed by the S2 search                 D3
4    a request parks on a lock in the cycle the lock is released          D4
5    a second flip queues a waiter twice and answers it twice             D5
6    credits granted just after reset are lost at a skewed release        D6
===  ===================================================================  ====

2.4 Protocol models
-------------------

Two models check these rules at the smallest size at which requests collide.
In the message model a message that a state does not expect is an error. The
pipeline model follows S1 to S5 cycle by cycle with every table and only the
stalls and forwarding stated here. Both check ownership, data, order and
deadlock, and ``make model`` runs them outside CI. What they leave out, what
they found and the result of each run are recorded in the protocol models
chapter, and each counterexample becomes a testbench case.

3 Port unit
===========

Each network request port is a credit link carrying one 128-bit flit per
cycle into a 16-entry flop input buffer. The buffer holds four virtual output
queues, one for each bank, so that a flit for a busy bank never blocks one for
an idle bank. The port unit hashes the address to a bank, forms the 35-bit
key, flags a bad opcode or misaligned address for an ERROR response, generates
the SEC-DED check byte of the store data, and passes the request through the
4x4 request crossbar. A separable allocator with round-robin pointers and one
iteration matches ports to banks in every cycle. The port unit holds eight
credits for each bank's input buffer.

Each bank's responses enter a 16-entry flop buffer with four virtual output
queues, one for each network port. They cross the 4x4 response crossbar
through a second allocator, have their data checked and corrected where the
bank marks it raw (``rsp_check``), and leave as 96-bit flits. The bank returns
its own FETCH_ADD status, because it corrects and re-encodes that data
itself. The port unit reports every response that leaves with status
ECC_CORRECTED or ECC_UNCORRECTABLE to the top, with its bank and key, for the
counters and the error capture.

4 Bank slice
============

4.1 Pipeline
------------

The pipeline holds one request in each stage. Its stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Input buffer of eight entries under credit flow control.
   * - S1
     - Entry mux (fill return, replay, new input) with resource reservation.
       Tag-SRAM read address and wait-table search keys registered.
   * - S2
     - Tag-SRAM data, way compare and full/empty byte select. Wait-table
       compare on three ports, with the changes of S3 and S4 forwarded.
       Read-tracker lock compare.
   * - S3
     - Full/empty check and update. Proceed, park or NACK decision, wait-table
       allocate or append, and lock. Forwarding of the three older tag writes.
       Speculative waiter-list head read from the registered port-B hit.
   * - S4
     - Tag-SRAM write, wait-table, link and waiter-list writes, DRAM command
       and response.
   * - S5
     - Write-back register of the last tag-SRAM write, for forwarding.
   * - R1, R2
     - Waiter-list read. R2 registers the read data at the register files'
       pins and feeds the four-entry replay queue beside the entry mux.

The tag-SRAM read address is captured at the end of S1 and the write at the
end of S4, so the read data misses the three older requests. Forwarding covers
them from S3, S4 and S5 on a set-and-way match that carries the whole entry
(tag and full/empty byte), fills included. The tag-cache decision is made in
S3. A wake reaches the replay queue two cycles after the flip in S3. Every
wait-table entry has a wake-pending bit, and a picker reads the next head
whenever the replay queue has room, so a wake is never dropped.

4.2 Memories
------------

Each memory of a slice is a two-port register file of the ASAP7 platform, with
both ports on the core clock, behind a wrapper (``femc_ram_128x64``,
``femc_ram_64x64``) with its own behavioural model. The register files have a
typical view only, so every timing figure that rests on them is an estimate.
Their contents are unknown at power-up, and a row is never read before it is
written. The memories are listed below.

=================  =======================  =====  ==============================================
Memory             Macro                    Count  Contents
=================  =======================  =====  ==============================================
tag ways 0 to 3    ``fakeregfile_128x64``   4      per set and way: tag, eight full/empty bits
store-data buffer  ``fakeregfile_64x64``    1      operand of each FETCH_ADD in flight, indexed
                                                   by its read-tracker entry
waiter data        ``fakeregfile_128x64``   1      data of parked stores and FETCH_ADD operands
waiter metadata    ``fakeregfile_128x64``   1      return tag, port, opcode, check byte
=================  =======================  =====  ==============================================

4.3 Tables
----------

The tag cache has 128 sets of four ways. The set is key bits [9:3] (line
number bits [6:0]) and the tag is key bits [34:10] (line number bits
[31:7]). A tag-file row holds the tag in [24:0] and the full/empty bit of word
w in bit 25 + w, with the other bits at 0. Valid and dirty bits are flops, so
the cache is empty in the first cycle after reset. The flop tables of a slice
are listed below with their planned widths.

==========================  ==============  ======  =============================================
Table                       Entries         Bits    Fields
==========================  ==============  ======  =============================================
tag valid and dirty         512             2       one pair per set and way
wait table                  WAIT_ENTRIES    55      valid 1, kind 2, word key 35 (line alone for
                                                    FILL), head 7, tail 7, wake-pending 1,
                                                    in-replay 1, blocked 1
waiter links                128             7       next waiter of each slot
free waiter slots           128             1       one bit per slot
read tracker                64              60      valid 1, metadata read 1, return tag 16,
                                                    port 2, opcode 4, word key 35, lock 1
==========================  ==============  ======  =============================================

Three search ports compare every wait-table entry in S2. Port A finds the
request's own kind on its word, port B the kind that its flip would wake, and
port C its line's FILL entry or its word's LOCK list. The link array is
written once, when a waiter is appended, and read when the head proceeds, so
an append writes one register-file row and a replay never carries a stale
link. The read tracker holds the metadata of each outstanding read and, for a
FETCH_ADD, the word key and lock bit that the S2 compare checks. The replay
queue holds four replayed requests, each with its waiter slot and wait-table
entry.

4.4 Fetch-and-add
-----------------

When a FETCH_ADD's read returns, the data is checked and corrected, the
operand from the store-data buffer is added, and so are the operands of the
FETCH_ADDs combined from the head of the word's LOCK list. Each is answered
with its own old value. The final sum is re-encoded and written in one
command, and the lock is released in that cycle (rule 4). An uncorrectable
return follows rule 10.

4.5 DRAM port and responses
---------------------------

The DRAM port of each bank has a read command channel and a write command
channel, each with its own credits, and a read return channel whose credits
the bank grants from free response-queue and fill-queue slots. Metadata reads
and writes use the same channels with the metadata flag. A response queue
merges the pipeline's responses and the DRAM returns toward the port unit.
LOAD and LOAD_FE data leave the bank raw and are checked in the port unit.

5 Top
=====

The AHB-Lite slave and its registers run on the fabric clock. They hold the
identifier, control (counter enable and clear, error capture release), eleven
event counters for each bank and the last ECC error's address, as the
interface chapter maps them. The counters run on the core clock in the top,
fed by event strobes that the slices and the port unit register at their
pins. The bridge moves control values and counter snapshots across by request
and acknowledge, with the data held stable while the request is in flight. The
long event and control buses between the north strip and the partitions carry
retiming flops. The top also holds the reset synchronizers.

6 Clocks, resets and modes
==========================

6.1 Clocks and modes
--------------------

The clocks, resets and modes are named as below in the RTL, the constraints
and the specification's limits.

===========================  =====  ============================================================
Name                         Kind   Value
===========================  =====  ============================================================
``core_clk``                 clock  833 ps (1.2 GHz at SS, 0.63 V, 100 C), 10 ns in scan shift
``fabric_clk``               clock  2.5 ns, asynchronous to ``core_clk``, 10 ns in scan shift
``core_rst_n``               reset  active low, asynchronous at the pin
``fabric_rst_n``             reset  active low, asynchronous at the pin
``func``                     mode   ``scan_en`` at 0
``shift``                    mode   ``scan_en`` at 1, both clocks at 10 ns
===========================  =====  ============================================================

Setup uncertainty is 25 ps on the core clock and 75 ps on the fabric clock,
and hold uncertainty is 8 ps. The OCV derate is 5%, and 10% on the register
files, whose views are typical only. SLVT cells are at most 35% of the cells
of each level, because of the package's leakage budget. Every path between the
two clocks is a synchronized crossing, bounded at 833 ps.

6.2 Resets
----------

Each reset is synchronized in the top by a two-flop wrapper
(``femc_reset_sync``) and is synchronous in every flop, because the ASAP7 scan
flops have no asynchronous reset. The port unit and the slices receive the
core reset through the same number of retiming stages, so they leave reset in
the same cycle.

A reset of one domain alone clears that domain, the ports behind it accept
nothing until it ends, and the bridge returns to idle on both sides without a
spurious transfer. The core reset is the reset of the channel's core domain.
The router's link logic and the DRAM controller's bank queues are reset with
it. Full/empty bits cached and not written back are lost in a core reset. The
outcome of each reset at the ports is given in the interface chapter,
section 11.

6.3 Credit link start-up (D6)
-----------------------------

After its own reset ends, each end of every credit link (network request and
response, DRAM read, write and return) sends neither a flit nor a credit for
16 core cycles, and starts with the full credit count of the other end. The
releases of ``core_rst_n`` at the two ends of a link may differ by up to 8 core
cycles. The quiet time exceeds that skew, so no end receives a transfer or a
credit while it is still in reset.

7 Scan
======

Scan is full scan with mux-D scan flops. Clock gates are integrated clock
gates behind ``femc_clock_gate``, with their test enable on ``scan_en``. Each
chain stays in one clock domain. A slice has 8 chains, the port unit 4, and
the top 2 on the core clock and 1 on the fabric clock, so the top has
``scan_in[38:0]`` and ``scan_out[38:0]``. Shift runs at 100 MHz. Resets act
through the flops' D inputs, which the scan mux ignores during shift, so scan
needs no reset bypass. Chain lengths come from scan insertion and are not yet
known.

8 Floorplan
===========

8.1 Outline
-----------

The outline is square and fixed at RTL freeze. Its side follows from the
partitions at 60% utilization, the top's strip and the channels. Utilization
here is the standard-cell area over the partition's area less its register
files and its notch. The cell areas assume a scan flop of 0.36 um²
(SDFHx1) and 0.08 um² for other cells. The tables of section 4.3 and
the input buffer hold about 14,000 flops in a slice, and the port unit's
buffers about 16,700, which sets the flop share. The derivation is given below.

=================  ======  ========  ==============  ===========  =============  ==============
Partition          Cells   Flops     Cell area       At 60%       Macros, notch  Area
=================  ======  ========  ==============  ===========  =============  ==============
bank slice (each)  67,000  15,000    9,630 um²       16,050 um²   1,920 + 900    18,870 um²
port unit          35,000  16,700    7,550 um²       12,590 um²   none           12,590 um²
top strip          20,000  2,500     2,310 um²       3,850 um²    none           3,850 um²
total                                                                            91,900 um²
=================  ======  ========  ==============  ===========  =============  ==============

The register files add 6 x 280.9 um² (128 x 64, 8.36 x 33.6 um) and 234.1 um²
(64 x 64, 8.36 x 28.0 um) to each slice. The total alone gives a side of
303 um. With the arrangement of section 8.2 and 5 um channels the square
closes at about 315 um, with a port-unit column about 43 um wide, a top strip
about 12 um high and slices of about 267 x 71 um. The first estimate of
320 um leaves about 12 um of height for wider channels, within the limit of
10 um for each. The side is recomputed from the first synthesis areas and
fixed at RTL freeze.

8.2 Arrangement
---------------

The four slices are stacked from south to north, ``u_bank0`` at the south.
Each spans from the port unit to the east edge, so every slice meets the port
unit on its west side and its DRAM queue on its east side, and no bus crosses
another partition. The port unit is a full-height column along the west edge,
with network port p in the band of slice p. The top's own logic lies in a
strip along the north edge. Plain channels between partitions are at most
10 um wide.

All slices are placed R0. Each slice carries a 30 x 30 um notch at its
south-east corner, a placement and routing blockage on every layer. The notch
of ``u_bank0`` lies on the die's south-east corner over the chip's monitor
keep-out, which the top blocks on every layer. A slice's request and response
pins are on its west edge, its DRAM pins on its east edge above the notch, and
its clock, reset, scan and event pins on its north edge. The tag and
waiter-list register files sit near the west end around the entry mux and the
decision logic, with their pins (on the west side in R0) facing that logic.
Two 128 x 64 files stacked take 67.2 um, nearly the whole slice height. The
store-data buffer sits toward the DRAM write path, and the wait table between
the tag compare and the DRAM issue logic.

8.3 Layers and power
--------------------

The partitions route on M1 to M6 and the top on M1 to M7, using M7 over the
partitions for north-south signals and power. M8 and M9 are the chip's power.
The partition grid has M1 and M2 rails, M5 straps that cross the register
files' M4 rails, and M6 straps that are the partition's supply pins. The top
adds M7 straps over the whole die, tied to the partitions' M6 pins and to its
own grid, and the chip's M8 and M9 feed the top's M7 pins. The static IR-drop
limit of 3% per rail is shared as 1.5% in the top grid and 1.5% in each
partition, because the drops of the levels add. For IR analysis each register
file draws 4 mW, 28 mW in a slice.

9 Replay-priority revision
==========================

The requirements ask for one functional ECO after netlist freeze. In the base
revision a replay waits whenever new input is valid, so under barrier hot
spots replays starve. In the replay-priority revision a replay wins the entry
mux after four consecutive losses. Each slice gets a small loss counter, a
new priority term and a hold on the existing input ready, the signal that lets
the entry mux take the input buffer's head. The counter clears only when the
replay queue is empty. A replay that has lost four times also beats a fill
return, which then waits in its own queue.

The entry mux, the input ready and the replay register form one small module,
placed as one cluster beside the waiter-list files, with spare cells (scan
flops on the existing clock leaves and chains among them) placed in it after
global placement. The ECO is an RTL patch applied by make to a copy, a script
on the routed slice database that adds or moves at most 300 cells, a proof of
equivalence to the patched RTL, and a sign-off run with a frozen table.
Macros, the clock tree, the port unit and the top stay frozen. Both revisions
are delivered, and the base revision ships without the rule.

10 Sizes and margins
====================

10.1 Throughput
---------------

One request per cycle in each bank gives the required four requests per cycle
when the traffic is spread over the banks. The virtual output queues remove
head-of-line blocking in both crossbars. The workload run measures the rate
against the goal of 4.0 requests per cycle, and the random run records the
rate at uniformly random addresses.

10.2 Port budgets
-----------------

The budgets leave the following time inside the block for the path between a
port and its register, before OCV.

========  =======  =======  ===========  =======
Ports     Period   Budget   Uncertainty  Inside
========  =======  =======  ===========  =======
network   833 ps   330 ps   25 ps        478 ps
DRAM      833 ps   420 ps   25 ps        388 ps
AHB-Lite  2.5 ns   1.25 ns  75 ps        1.18 ns
========  =======  =======  ===========  =======

10.3 Credit loops
-----------------

A link sustains one transfer per cycle when its credit loop, from the cycle a
credit is spent to the first cycle it can be spent again, is at most its
credit count. The loops below are counted from the registers that this plan
places and are estimates until the credits run measures them.

=======================  =======  ======================================  ============
Link                     Credits  Loop                                    Margin
=======================  =======  ======================================  ============
port unit to bank        8        about 5 cycles, inside the block        3 cycles
bank to port unit        16       about 5 cycles, inside the block        11 cycles
network request          16       2 cycles in the controller              14 for the router
network response         16       3 cycles in the controller              13 for the router
DRAM read or write       16       6 cycles in the bank (S1 to the pins,   10 for the
                                  credit register to S1)                  DRAM controller
DRAM return              8        about 4 cycles in the bank              4 for the
                                                                          DRAM controller
=======================  =======  ======================================  ============

The bank input buffer therefore stays three entries deeper than the
registered loop, so a fill return that takes the entry mux never costs more
than its own cycle. The sixteen entries of the port unit's buffers serve the
virtual output queues rather than the loops.

10.4 DRAM round trip and the read tracker
-----------------------------------------

The 64 read-tracker entries set the DRAM round-trip budget of 64 core cycles
(53 ns at 833 ps), counted at the pins. One read per cycle keeps as many reads
outstanding as an entry is held. An entry is held from its reservation in S1
until its return has been taken, which is the round trip plus about six
cycles inside the slice (four from S1 to the command at the pins, two from
the return at the pins to the entry's reuse). At a round trip of 64 cycles the
64 entries therefore sustain about 64 / 70 = 0.91 reads per cycle in a bank,
and one read per cycle holds up to a round trip of about 58 cycles. Streams
with stores and hits are not limited this way. The LOAD-only and
FETCH_ADD-only workload runs with the DRAM model at 64 cycles measure the
figure, and the shortfall is an open margin until they do.

10.5 Wake to replay
-------------------

Cycle 0 is the flip in S3. The speculative head read is issued in S3, the read
data is registered at the register files' pins in R2, and the waiter is at the
entry mux in cycle 2. The counts are listed below against the limit of 7.

=========================================  =======  ======
Case                                       Latency  Margin
=========================================  =======  ======
no competing input or fill return          2        5
replay-priority revision, input in every   6        1
cycle (losses in cycles 2 to 5)
=========================================  =======  ======

In the base revision each cycle won by new input or a fill return adds one, so
the limit holds there only when no new input competes, as the requirements'
rule that new input always wins implies.

10.6 Tag-cache decision
-----------------------

The decision is made in S3, three cycles after the input register (S0), for a
request that passes the entry mux in its first cycle there. The limit is 5, so
the margin is two cycles.

10.7 Wait table and waiter slots
--------------------------------

A slice has ``WAIT_ENTRIES`` wait-table entries and 128 waiter slots. One of
each is kept for fills (rule 6), so at most ``WAIT_ENTRIES`` - 1 words and
127 waiters can be parked on FULL, EMPTY and LOCK lists at once. The first
FETCH_ADD to a word takes no entry, so fetch-and-add throughput does not
depend on the entry count.

10.8 Cells against the sign-off capacity
----------------------------------------

The sign-off command fits about 110,000 synthesized cells in one level on
ASAP7. The levels are compared with it below.

==========  ============  ========  ========================
Level       Cells (plan)  Capacity  Share
==========  ============  ========  ========================
femc_bank   67,000        110,000   61%
femc_port   35,000        110,000   32%
femc        20,000 own    110,000   18%, partitions abstract
==========  ============  ========  ========================

A wait-table entry costs about 260 cells: 55 flops, three 35-bit compares and
its write and reduction logic. At 144 entries a slice is about 71,000 cells,
so every accepted value of ``WAIT_ENTRIES`` fits. The specification's cell
ceilings are twice the estimates because synthesis settings alone move the
count by half. Capacity is kept by counting cells at the first synthesis of
each level and reporting them against these estimates.

10.9 Pins
---------

A slice has 267 pins on its west edge and 234 DRAM pins on its east edge. The
east pins fit in the 40 um above the notch at one pin per 0.17 um, about 3.5
tracks of M4 (0.048 um pitch), so they are spread over M4 and M6. The top has
912 network pins on its west edge, 228 in each slice's band, 936 DRAM pins on
its east edge and 169 pins on its north edge.

11 Known risks
==============

Each risk named by the requirements has a planned answer, which the first
placed runs test. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Risk
     - Plan
   * - Full/empty check, bit update and wait-table allocate in one cycle for
       back-to-back requests to one word
     - The S2 word match with S3 is computed a cycle early, the free-entry
       choice is precomputed and masked by the S3 allocation, and the S3
       cluster is placed compactly.
   * - The wait-table search broadcasts every key bit to every entry on three
       ports
     - Keys registered in S1 drive buffered trees. Entries sit in four groups
       of 32 with local compare and a two-level reduction, and hit vectors are
       registered at the end of S2.
   * - The tag-SRAM read feeds the way compare in the same cycle
     - The four tag files are grouped with their pins toward the compare and
       clocked from the register tree. SLVT cells are used only where the
       paths need them, at most 35% of cells.
   * - Waiter-list read data crosses the macro channels to the entry mux
     - The waiter files sit beside the entry mux, their read data is
       registered at their pins (R2), and the entry mux lies between the skid
       buffer and that register.
