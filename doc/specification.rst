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

The block is built for ASAP7 at 1.2 GHz (core clock period 833 ps) at the SS
corner, 0.63 V and 100 C. What is seen at the ports and registers is specified
in the interface chapter. Cell counts come from the first synthesis of each
level, and the outline from the synthesis of run size-3. The register files
have a typical timing view only, so every timing figure that rests on them
is an estimate.

1.1 Levels
----------

The design has three levels. A level's name is also its top module's name and
the name of its sign-off configuration. The levels are listed below with the
cell estimates of the requirements. The synthesized counts are given in
section 10.8.

==============  ====================  ==================================================  ============
Level           Instances             Contents                                            Estimate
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
the wait-table entries of one bank, which the requirements accept from 32 to
144. It is 119, the value whose slice comes nearest the estimate of 67,000
cells at the first synthesis (run records size-1 and size-2, section 10.8).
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
waiting behind a fetch-and-add lock).

2.2 Ordering rules
------------------

The rules below are the protocol of the bank as built. The rules marked D1 to
D5 settle cases found by the second review of the plan (section 2.3), in the
form that the protocol models and the bank RTL settled. Rule D6, on the credit
links, is given in section 6.3.

1. A bank handles its requests in the order in which they pass its entry mux.
   A request sees the full/empty result, the wait-table changes and the
   fetch-and-add lock of every request ahead of it, including the one a cycle
   ahead. The wait-table changes (allocate, append, remove, free) of the
   request two ahead are merged into the search in S2, and those of the
   request one ahead are applied to the request in S3 (D3).

2. A synchronizing request proceeds only if its bit is right and no waiter of
   its own kind is parked on the word. Otherwise it parks at the tail of that
   word's list for its kind, so waiters of one kind are served first in, first
   out.

3. A bit flip wakes the head waiter of the kind that the new value satisfies.
   The woken waiter keeps its place until it proceeds, and if it finds the bit
   wrong when replayed it stays at the head. Each wait-table entry has an
   in-replay bit, set when its head is read for replay and cleared by the S4
   write that carries the decision of that replay, together with the head's
   removal. While the bit is set a flip only sets the entry's wake-pending
   bit, and the picker skips the entry (D5). A replayed head that finds its
   word locked, or its line missing from the tag cache, keeps its place and is
   marked blocked. A miss starts the line's fill if none is in flight, taking
   a FILL entry with an empty list if the line has none. Every lock release
   wakes each FULL, EMPTY or FILL head that a lock held back, and a fill
   install wakes every blocked head on its line (D1).

4. A FETCH_ADD that proceeds takes the lock of its word in its read-tracker
   entry, so the first FETCH_ADD to a word needs no wait-table entry. A new
   request to a locked word, or to a word that still has a LOCK list, parks at
   the tail of that list, so requests delayed by one lock keep their order. A
   replayed waiter of another list that meets a held lock stays at its head
   (rule 3). The lock's DRAM return does not pass the entry mux. The
   fetch-and-add unit corrects the returned word, answers the owner with the
   old value, walks the word's LOCK list from its head, and answers each
   FETCH_ADD it finds there with its own old value, up to the first waiter
   that is not a FETCH_ADD. It then writes one sum and releases the lock. The
   remaining waiters of the list replay in order. A FETCH_ADD replayed from a
   LOCK list that takes the lock does not wake the next waiter, which waits
   for the walk at the return of that lock.

   The release takes effect at one point in the bank's order, the cycle in
   which the fetch-and-add unit issues the sum write. In that cycle it is
   compared with the requests in S2, S3 and S4. A lock hit in S2 or S3 is
   cancelled, a LOCK list that S4 allocates on the released lock is woken,
   and a head that S4 marks blocked on a lock is woken. The release is
   therefore ordered after the request in S4 and before the one in S3. A
   request that passes the entry mux after it sees the word unlocked, and a
   request that saw the lock and parks on it is replayed (D4).

5. A synchronizing request whose line misses in the tag cache parks on that
   line's fill. One metadata read is issued for each line. The fill passes the
   entry mux, installs the line, writes back a dirty victim's full/empty byte,
   and wakes the line's FILL list. A FILL or LOCK list replays one waiter at a
   time in order. A waiter replayed from it that cannot proceed moves to the
   tail of its word's list of its own kind, or is NACKed (rule 6).

6. A park that needs a new wait-table entry or a waiter slot when none is free
   is NACKed. One wait-table entry and one waiter slot are kept for parks on a
   fill and for the fills that rule 3 starts. A park of another kind is
   NACKed when it would take the last free entry or the last free slot,
   whether or not a fill is in flight. A waiter that moves off a FILL or LOCK
   list counts as a new park of its new kind. It is NACKed when its new list
   needs an entry and fewer than two are free, and when no slot other than
   its own is free (D2). A replayed head that needs a fill is NACKed when the
   line has no FILL entry and no entry is free, since no fill would wake it.
   A NACK of a new request changes no state. A NACK of a replay takes the
   waiter out of its list and frees its slot.

7. Plain LOAD, STORE and FETCH_ADD do not read or change the full/empty bit.

8. The DRAM controller keeps the order of commands to one address within a
   bank queue. In one cycle a write takes effect before a read.

9. A request passes the entry mux only when the read-tracker entry, DRAM
   command credit and response-queue slot that it may need are reserved.
   After the entry mux the pipeline never stalls, so an operation that frees
   a resource is never held behind one that waits for it. Fill returns and
   FETCH_ADD returns wait in their own queues. A sum takes its write credit
   in the cycle of its write.

10. The owner of a lock and every FETCH_ADD combined with it are answered with
    the status of the return, so a corrected return gives ECC_CORRECTED. An
    uncorrectable return is written back unchanged (all 72 bits), and the
    owner and every combined FETCH_ADD are answered with ECC_UNCORRECTABLE
    and the returned 64 data bits.

11. A FILL entry is freed when its list empties, which is at the install if no
    waiter is parked on it. A LOCK entry is freed when its last waiter leaves,
    or at the lock's release when the walk has emptied it.

At the entry mux a fill return has priority over new input and over a
replay. In the base revision new input has priority over a replay. In the
replay-priority revision a replay goes first after four losses or while
the replay path holds three waiters (section 9). Among replays, flip wakes
go ahead of fill and lock replays.

2.3 Cases settled by the rules
------------------------------

The second review of the plan worked six cases through it. The rules that
answer them are listed below, with the test of each in the design review
chapter.

===  ===================================================================  =======
No.  Case                                                                 Rule
===  ===================================================================  =======
1    a woken waiter meets a lock or a miss and is never woken again       D1 (3)
2    a full wait table blocks the fill that the releasing store needs     D2 (6)
3    a park two requests ahead is missed by the S2 search                 D3 (1)
4    a request parks on a lock in the cycle the lock is released          D4 (4)
5    a second flip queues a waiter twice and answers it twice             D5 (3)
6    credits granted just after reset are lost at a skewed release        D6
===  ===================================================================  =======

2.4 Protocol models
-------------------

Two models check these rules at the smallest size at which requests collide.
In the message model a message that a state does not expect is an error. The
pipeline model follows S1 to S5 cycle by cycle with every table and only the
stalls and forwarding stated here. Both check ownership, data, order and
deadlock, and ``make model`` runs them outside CI. What they leave out, what
they found and the result of each run are recorded in the protocol models
chapter, and each counterexample becomes a testbench case.

Three of the models' decisions correct the rules of the plan, and the rules
above include them. A waiter moving off a FILL list counts as a new park for
the reservation (D2). The release also wakes a head that S4 is marking blocked
(D4). The in-replay bit clears with the S4 write that removes the head, not
when S3 decides (D5). The pipeline model leaves combining out, so the changes
that the fetch-and-add unit makes to the wait table outside the pipeline are
checked only by the RTL assertions and the testbench.

The bank RTL, the reference model and both protocol models apply rule 6 in
the same way to a waiter that moves off a FILL or LOCK list. Such a waiter
keeps its own slot, but it is NACKed when no other slot is free (D2). Without
this rule the pipeline model's move runs find two waiters of one fill that
move to a FULL list with the slots they took for the fill, and a park on
another line's fill is then NACKed while no fill holds an entry. The first
RTL let such a waiter keep its slot and was changed after RTL freeze to
follow the rule. The nack run of the testbench repeats the case at full size.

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

Each bank's responses are checked and corrected where the bank marks them raw
(``rsp_check``), and then enter a 24-entry flop buffer with four virtual
output queues, one for each network port. They cross the 4x4 response
crossbar through a second allocator and leave as 96-bit flits. The bank
returns its own FETCH_ADD status, because it corrects and re-encodes that
data itself. The port unit reports every response that its check gives
status ECC_CORRECTED or ECC_UNCORRECTABLE to the top, with its bank and key,
for the counters and the error capture.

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
     - Entry mux (fill return, new input, replay) with resource reservation.
       Tag-SRAM read address and wait-table search keys registered.
   * - S2
     - Tag-SRAM data, way compare and full/empty byte select. Wait-table
       search with the changes of S4 and of a lock release merged.
       Read-tracker lock compare.
   * - S3
     - Every view corrected by the request in S4 and by a lock release.
       Full/empty check and update. Proceed, park or NACK decision.
       Speculative waiter-list head read from the registered search.
   * - S4
     - Tag-SRAM write, wait-table, link and waiter-list writes, tracker and
       store-data writes, DRAM command and response.
   * - S5
     - Write-back register of the last tag-SRAM write, for forwarding.
   * - R1, R2
     - Waiter-list read. R2 registers the read data at the register files'
       pins and feeds the four-entry replay queue beside the entry mux.

The tag-SRAM read address is captured at the end of S1 and the write at the
end of S4, so the read data misses the three older requests. Forwarding covers
them from S3, S4 and S5 on a set-and-way match that carries the whole entry
(tag and full/empty byte), fills included. The tag-cache decision is made in
S3. A wake reaches the entry mux two cycles after the flip in S3. Every
wait-table entry has a wake-pending bit, and a picker reads the next head
whenever the replay queue has room, so a wake is never dropped. FETCH_ADD
returns do not pass the entry mux (section 4.4).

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
                                                   by its read-tracker entry (entries 0 to 63,
                                                   the other 16 in flop rows)
waiter data        ``fakeregfile_128x64``   1      data of parked stores and FETCH_ADD operands
waiter metadata    ``fakeregfile_128x64``   1      return tag, port, opcode, check byte, word key
=================  =======================  =====  ==============================================

4.3 Tables
----------

The tag cache has 128 sets of four ways. The set is key bits [9:3] (line
number bits [6:0]) and the tag is key bits [34:10] (line number bits
[31:7]). A tag-file row holds the tag in [24:0] and the full/empty bit of word
w in bit 25 + w, with the other bits at 0. Valid and dirty bits are flops, so
the cache is empty in the first cycle after reset. The main flop tables of a
slice are listed below as built.

==========================  ==============  ======  =============================================
Table                       Entries         Bits    Fields
==========================  ==============  ======  =============================================
tag valid and dirty         512             2       one pair per set and way
wait table                  119             58      valid 1, kind 2, key 35 (line alone for
                                                    FILL), head 7, tail 7, wake-pending 1,
                                                    in-replay 1, blocked 1, lock wait 1, fill
                                                    in flight 1, empty list 1
waiter links                128             7       next waiter of each slot
free waiter slots           128             1       one bit per slot, with a count
read tracker                80              70      busy 1, kind 2, lock 1, LOCK list valid 1,
                                                    LOCK list entry 8, key 35, tag 16, port 2,
                                                    opcode 4
==========================  ==============  ======  =============================================

Three searches compare every wait-table entry in S2 through one key compare
for each entry. They find the request's own kind on its word, the kind that
its flip would wake, and its line's FILL entry or its word's LOCK list. The
link array is written once, when a waiter is appended, and read when the head
proceeds, so an append writes one register-file row and a replay never
carries a stale link. The read tracker holds the metadata of each outstanding
read and, for a FETCH_ADD, the lock and the word's LOCK list. The replay
queue holds four replayed requests, each with its waiter slot and wait-table
entry.

4.4 Fetch-and-add
-----------------

A FETCH_ADD return is looked up in the tracker at the pin register and goes to
the FETCH_ADD queue. From there the fetch-and-add unit handles it beside the
pipeline in the stages listed below.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
F0     head of the FETCH_ADD queue taken
F1     SEC-DED correction of the returned word, operand from the store-data buffer
F2     owner answered with the old value, sum added and re-encoded
F3     LOCK list claimed and walked, sum written with a write credit, lock released
W1     waiter-file read of the walk
W2     read data registered, FETCH_ADD at the head combined and answered
=====  ==========================================================================

A return whose word has no LOCK list is written and released in its first
cycle in F3 when that cycle has no S4 write and a write credit is left, so the
unit can take one return per cycle. Otherwise F3 holds the sum, and F0 to F2
wait behind it (section 10.1). The walk reads one waiter a cycle and waits for
response slots rather than stalling the pipeline. Its changes to the wait
table and the waiter slots are merged into S2 and S3 like those of S4. The
release follows rule 4, and the status of the answers rule 10.

4.5 DRAM port and responses
---------------------------

The DRAM port of each bank has a read command channel and a write command
channel, each with its own credits, and a read return channel whose credits
the bank grants from free slots of the queues that take the returns. Metadata
reads and writes use the same channels with the metadata flag. The queues
that take the returns are listed below.

=========================  =======  =============================================
Queue                      Entries  Returns
=========================  =======  =============================================
return part of the         12       data returns, which leave as responses
response queue
FETCH_ADD queue            12       FETCH_ADD returns, for the fetch-and-add unit
fill queue                 8        metadata returns, for the entry mux
=========================  =======  =============================================

Any credit may come back as a return of any kind, so the bank counts the
credits out (held by the DRAM controller or on their way) and sends a credit,
one per cycle, only while fewer than eight are out and every queue has room
for every credit out and the new one. The two queues of 12 entries can
therefore each hold four returns and still give a credit back in the cycle
after each lookup, so a return that waits for the response output or the
fetch-and-add unit does not hold its credit. A fill return holds its credit
until it passes the entry mux.

The response queue merges three parts toward the port unit. The pipeline part
holds 16 answers in slots reserved at the entry mux, the return part holds
the data returns and the fetch-and-add part holds four answers of the
fetch-and-add unit. The pipeline part goes first while four or fewer of its
slots are free (``RESPONSE_URGENT``) and when the other two parts are empty,
and the grant reads the first condition from a register. Otherwise the return
and fetch-and-add parts take turns. LOAD and LOAD_FE data leave the bank raw
and are checked in the port unit.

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
core reset through the same number of retiming stages and register it at
their own pin, so they leave reset in the same cycle.

A reset of one domain alone clears that domain, the ports behind it accept
nothing until it ends, and the bridge returns to idle on both sides without a
spurious transfer. The core reset is the reset of the channel's core domain.
The router's link logic and the DRAM controller's bank queues are reset with
it. Full/empty bits cached and not written back are lost in a core reset. The
outcome of each reset at the ports is given in the interface chapter,
section 11.

6.3 Credit link start-up (D6)
-----------------------------

Each end of every credit link (network request and response, DRAM read, write
and return) accepts transfers and credits from the first cycle after its own
reset ends. It is the sending that waits. For 16 core cycles after its reset
ends, an end sends neither a transfer nor a credit, and it then starts with
the full credit count of the other end. The releases of ``core_rst_n`` at the
two ends of a link may differ by up to 8 core cycles. The quiet time exceeds
that skew, so no end receives a transfer or a credit while it is still in
reset.

In the controller the port unit accepts flits during its quiet cycles and
returns their credits once its links open. The bank slices fill their input
buffers from the end of reset and keep their entry mux closed for the quiet
cycles, so no response, command or credit leaves a slice before then.

7 Scan
======

Scan is full scan with mux-D scan flops. Clock gates are integrated clock
gates behind ``femc_clock_gate``, with their test enable on ``scan_en``. Each
chain stays in one clock domain. A slice has 8 chains, the port unit 4, and
the top 2 on the core clock and 1 on the fabric clock, so the top has
``scan_in[38:0]`` and ``scan_out[38:0]``. Shift runs at 100 MHz. Resets act
through the flops' D inputs, which the scan mux ignores during shift, so scan
needs no reset bypass. The chain lengths from the first placement are given in
the floorplan chapter.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a square of 393.12 um (die area 154,543.3 um²). It was
recomputed from each new synthesis until RTL freeze and is now fixed: RTL
freeze is declared at the revision that routed every level to GDS and ran the
whole sign-off command at each, with no RTL change called for by those runs.
Later RTL changes need a reason from a report, a review or a failing test.
Its side follows
from the partitions at 60% of their synthesized area, the top's strip, the
channels and a die margin of 2.16 um. Utilization here is the area of the
standard cells and register files over the partition's area less its notch,
with every flop counted at the area of its scan twin. The partitions are
sized from the synthesis of each level in run size-3, as listed below from
the floorplan chapter. Cell counts leave out the register files.

=================  ======  ==============  ==============  ===========  =====  ==================  ===========
Partition          Cells   Cell area       Register files  At 60%       Notch  Size                Utilization
=================  ======  ==============  ==============  ===========  =====  ==================  ===========
bank slice (each)  75,867  14,568.5 um²    1,919.5 um²     27,480 um²   900    338.256 x 86.4 um   58.2%
port unit          41,172  9,690.4 um²     none            16,151 um²   none   44.064 x 388.8 um   56.6%
top strip          7,665   1,254.1 um²     none            2,090 um²    none   338.256 x 8.64 um   42.9%
=================  ======  ==============  ==============  ===========  =====  ==================  ===========

The register files add 6 x 280.9 um² (128 x 64, 8.36 x 33.6 um) and 234.1 um²
(64 x 64, 8.36 x 28.0 um) to each slice. The channels between slices and
below the north strip are 8.64 um wide, and the strip is 8.64 um high. The
channel east of the port unit is 6.48 um wide, and the port unit takes the
other 2.16 um, which its response buffers of 24 entries need (section 10.1);
the die and the slices keep their places and sizes. Partition corners lie on
a grid of 0.432 um in x and 2.16 um in y, and the slices take the rounding.

The plan's first estimate was a side of 320 um. It assumed 9,630 um² of
standard cells in a slice (0.08 um² a cell and 15,000 flops at 0.36 um²), left
the register files out of the utilization and used 5 um channels. The first
synthesis gave 12,843.6 um² a slice with about 20,500 flops, and the port
unit 9,679 um². With the partitions at 60% of those areas, register files
included, a slice needed 25,505 um² with its notch, and the side grew to
375.84 um. After the fetch-and-add redesign a slice synthesized at
14,568.5 um², so it needs 28,380 um² with its notch, and run size-3 set the
side to 393.12 um.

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
south-east corner, a placement blockage with routing obstructions on M1 to
M6. The notch of ``u_bank0`` lies on the die's south-east corner over the
chip's monitor keep-out, which the top blocks on every layer. A slice's
request and response pins are on its west edge, its DRAM pins on its east edge
above the notch, and its clock, reset, scan and event pins on its north edge.
The waiter-list files stand in a column at about a tenth of the slice width,
beside the entry mux, with the tag files in the two columns east of them. Two
128 x 64 files stacked take 67.2 um of the slice's 86.4 um. The store-data
buffer stands at about 40% of the width, beside the fetch-and-add and decision
registers, because its read data feeds the adder in the same cycle.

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
the entry mux take the input buffer's head.

The entry mux, the input ready and the replay register form one small module,
placed as one cluster beside the waiter-list files, with spare cells (scan
flops on the existing clock leaves and chains among them) placed in it after
global placement. Two signals join it to its neighbours: a flag from the
waiter read path that the replay path holds three waiters, and the forced flag
to the response queue. The ECO is an RTL patch applied by make to a copy, a
script on the routed slice database that adds or moves at most 300 cells, a
proof of equivalence to the patched RTL, and a sign-off run with a frozen
table. Macros, the clock tree, the port unit and the top stay frozen. Both
revisions are delivered, and the base revision ships without the rule.

On the routed slice of bank-route-11 (run bank-replay-3) the script maps
the patch onto 14 spare cells of the cluster, four flops and ten gates.
Three of the flops take the counter's register names and the SLVT flop of
the same footprint on the clock leaf and scan stage that they had, and the
fourth holds the tracker's free flag of the cycle before
(``tracker_free_q``). It adds 49 cells, 35 for terms far from the cluster
or too late for a spare gate and 14 buffers of timing repair. It removes
the four spare flops' tie cells and the inverter that the input hold
replaces, resizes four cells (the three counter flops and one spare gate),
renames the four flops, and moves none. No path misses setup after the
repair, so no cell of a late path is swapped to the fast threshold voltage.
The change counts 59 cells against the limit of 300 by the project's count
and 53 by the sign-off command's. The revised slice keeps 3.2 ps of setup
slack at the slow corner (2.5 ps in the base revision) and 6.0 ps of hold
slack at the fast corner (5.5 ps in the base revision) in its whole
sign-off run, against 5.6 ps and 8.4 ps in the flow's reports, and the
top's layout is unchanged (run record "FETCH_ADD mixes and ECC counters,
bank-route-11 and top-route-13", section 6).

9.1 Rule
--------

The replay source is the waiter offered to the entry mux as a replay, which
is the head of the replay queue, or the waiter in R2 while the queue is
empty. The replay path is R2 and the replay queue together, and holds at most
four waiters. The rule is given below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Rule
   * - Loss
     - A cycle after link start-up in which the replay source holds a waiter,
       no replay is forced and the entry mux does not take the replay,
       whether it takes a fill return, new input or nothing.
   * - Loss count
     - Three bits, 0 at reset. Each loss adds one.
   * - Saturation
     - The count stops at ``REPLAY_LOSS_LIMIT`` (4). A cycle with a forced
       replay is never a loss.
   * - Clearing
     - The count returns to 0 at the end of every cycle in which the replay
       source is empty. A replay that passes leaves it unchanged, so the next
       waiter of the path starts from the count that the path has reached.
   * - Forced replay
     - The replay source goes first while the count is 4, and while the
       replay path holds three or more waiters.
   * - Resources of a forced replay
     - A response slot, DRAM read and write credits and a read-tracker entry,
       as for every replay (rule 9 of section 2.2). The write slot that a
       waiting sum holds does not stop it after a cycle in which a
       read-tracker entry was free.
   * - Other sources while a replay is forced
     - New input is not taken. A fill return is taken only in a cycle
       after one in which no read-tracker entry was free, and the forced
       replay then waits for the sum's write slot as any replay does. The
       response queue sends its pipeline part ahead of its other two parts.
   * - Speculative head read
     - S4 confirms the read while the replay path holds fewer than four
       waiters, as in the base revision.

The count belongs to the replay source and not to one waiter, because a
waiter that reaches the path behind another has spent its four cycles there
already. Counted for each waiter, the second of two flips in consecutive
cycles would count 10 cycles. A sum holds the write slot for up to three
cycles, which the bound of section 9.3 cannot absorb, so a forced replay
passes it and the sum waits while forced replays write in S4. Fill returns
free read-tracker entries and return credits, so a forced replay that held
them back while it waited for an entry could wait forever. The tracker forms
its free flag from all 80 entries, far from the entry mux, so the rule reads
the flag of the cycle before, from a register: a fill return then waits at
most one cycle after the last entry is taken, and a forced replay at most one
after an entry frees. The same flag decides whether the forced replay passes
the sum's write slot, so that the replay term and the fill take always agree
on the fill. The pipeline part
of the response queue goes first so that a slot frees in every cycle of a run
of forced replays. A replay path of three waiters goes first,
so that forced passes keep room for the next wake. A wake that is not
confirmed waits for the picker behind later speculative reads and the
fetch-and-add walk.

9.2 Entry-mux order
-------------------

The order of the sources at the entry mux is listed below for both
revisions. Each source is taken only with the resources that rule 9 names,
and the write slot held by a waiting sum stops every source that may write in
S4 except a forced replay after a cycle with a free read-tracker entry.

=====  ==============  ==========================  ==============================
Order  Base revision   Replay priority, no         Replay priority, replay forced
                       replay forced
=====  ==============  ==========================  ==============================
1      fill return     fill return                 replay
2      new input       new input                   fill return, after a cycle
                                                   with no free read-tracker
                                                   entry
3      replay          replay                      none, new input is held
=====  ==============  ==========================  ==============================

9.3 Wake-to-replay bound
------------------------

The raw count runs from the flip in S3 (cycle 0) to the cycle in which the
first waiter of the woken kind passes the entry mux, with new input valid in
every cycle and fill returns and sum writes competing. The cycles of a waiter
with nothing ahead of it in the replay path are listed below.

=====  =================================================================  =====
Cycle  Event                                                              Count
=====  =================================================================  =====
0      flip decided in S3, speculative head read issued ahead of the
       picker and the fetch-and-add walk
1      S4 confirms the read (R1)
2      waiter in R2 at the entry mux, loss 1
3-5    losses 2 to 4
6      forced replay passes                                               6
7      forced replay passes after one cycle without a response slot or    7
       a DRAM write credit
=====  =================================================================  =====

A waiter with others ahead of it in the replay path also reaches R2 in cycle
2. Let s be the first cycle of the stretch in which the replay source holds a
waiter without a break up to this waiter's pass. The count is 0 in cycle s,
every cycle from s on is a loss or a pass until the count is 4, and every
later cycle is a pass. R2 takes at most one waiter a cycle, so at most 2 - s
waiters reach the path ahead of this one, and it passes by cycle
s + 4 + (2 - s) = 6. A path of three waiters goes first, so flips in every
cycle find room while the forced replays pass.

Every source that can still hold a forced replay is listed below, with the
cycles it adds while the link partners keep their budgets (interface
chapter, section 6.3).

=====================  =====  ===================================================
Source                 Added  Reason
=====================  =====  ===================================================
new input              0      Not taken while a replay is forced.
fill return            0      Not taken while a replay is forced and a
                              read-tracker entry was free in the cycle
                              before, which within the budgets is every
                              cycle (read-tracker entry, below).
sum write slot         0      Does not apply to a forced replay after a cycle
                              with a free read-tracker entry, which within
                              the budgets is every cycle.
response slot          1      A slot freed in cycle 4 can go to new input in
                              cycle 5. From cycle 6 the pipeline part is sent
                              first, so a slot frees in every cycle.
DRAM write credit      1      A waiting replay is a head that may write, so a
                              sum takes a credit only while two are left, and
                              the next credit returned goes to the replay.
                              Writes issued in every cycle return one in
                              every cycle.
DRAM read credit       0      One reservation a cycle at most, and a loop of at
                              most 16 cycles on 16 credits.
read-tracker entry     0      One read a cycle holds 74 of the 80 entries at
                              the 64-cycle round trip. The workload run's
                              mixed streams, counted once their backlog has
                              settled, use at most 73 (LOAD and FETCH_ADD).
link start-up          0      Nothing passes the entry mux during the quiet
                              cycles, so no flip happens then, and the link
                              stays open until the next reset.
=====================  =====  ===================================================

The write credits follow the rule of section 10.3. From cycle 2 to the pass
the replay source holds a waiter, so in those cycles a sum takes a credit
only while two are left. Before cycle 2 a sum may take the last credit, but
only in a cycle in which the entry mux spends none, so that cycle spends one
credit, as a store would, and the sum's loop is shorter than a store's. The
credits run out only after a cycle in which the entry mux and a sum both
spend, which needs two credits left under either part of the rule.

The response slot and the write credit are waited for in the same cycles, so
together they add one cycle, and the raw count of a confirmed wake is at most
7, against the limit of 7. Beyond the budgets each missing credit or entry
adds the cycles until its link partner returns one. Without a free
read-tracker entry, fill returns pass the forced replay from the next cycle
on, each freeing its entry three cycles later, and the cycle after an entry
frees may still go to a fill return.

A wake is refused only when it finds four waiters in the replay path. That
needs flips in at least five consecutive cycles and a cycle among them in
which a forced replay lacks a slot, credit or entry. Its waiter then waits for
the picker behind later speculative reads, and its count has no bound
(section 12). The barrier hot-spot run gives new input, fill returns and sum
writes in every round, and the replay-hold run places the sum's write slot
and each missing resource against a forced replay (verification chapter,
section 11.1). Neither run shows the one-cycle wait of the response slot or
the write credit within the budgets, which longer FETCH_ADD streams at the
DRAM credit budget outside these runs did show.

9.4 RTL
-------

The revision's RTL patch builds the rule of section 9.1 in the entry mux
(``u_entry``), the waiter unit (``u_waiter``) and the response queue
(``u_response``) of the slice. Each item is listed below with the logic
that holds it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - RTL
   * - Loss count
     - ``replay_losses``, three bits. It clears in every cycle in which
       ``replay_valid`` is low and counts a cycle after link start-up in
       which the replay is neither forced nor taken.
   * - Forced replay
     - ``replay_first``, high while ``replay_valid`` is high and the count
       has reached ``REPLAY_LOSS_LIMIT``, or while ``replay_backlog`` from the
       waiter unit shows three or more waiters in R2 and the replay queue.
       The count stops at the limit, so the compare is ``>=``, which for a
       limit of 4 reads the count's top bit alone.
   * - Sum write slot
     - The resources of a forced replay leave out the write-slot hold while
       ``tracker_free_q`` is high.
   * - Fill return
     - Not taken while ``replay_first`` and ``tracker_free_q`` are high.
       ``tracker_free_q`` is the tracker's free flag of the cycle before, a
       register that reset clears.
   * - New input
     - The input ready is low while ``replay_first`` is high, so
       ``credit_release`` waits too.
   * - Response order
     - The pipeline part goes ahead of the return and fetch-and-add parts
       while ``replay_first`` is high, a term added to its grant.
   * - Assertions
     - ``losses_bounded``: the count never exceeds ``REPLAY_LOSS_LIMIT``.
       ``replay_first_wins``: while a replay is forced, no new input passes
       the entry mux, and no fill return while ``tracker_free_q`` is high.

The first RTL patch of the revision lacked five of these items. It cleared
the count at every replay pass, let the write slot of a waiting sum hold a
forced replay, held every fill return while a replay was forced, kept the
response queue's alternation and did not force a replay path of three
waiters. Each gap lets the raw count exceed 7. The replay run measured 6,
10, 14 and 18 cycles for flips on four words in consecutive cycles, because
each waiter started its four losses anew. Worked cycle by cycle from that
RTL, the write slot gave 9 cycles, the response order and the replay path
8 each, and a slice with every tracker entry busy and every return credit
held by fill returns stopped. These cases decided the items of section 9.1.

The worst raw counts of the testbench runs are listed below for the base
revision, the first patch and the present patch, each from the four-state
simulator with seed 1. The base and present patch columns were counted on
the mended RTL and testbench of commit 07bc2cf (verification chapter,
section 11.4). The first patch column was counted before release 1.0, on
the RTL and testbench of that time with the first patch applied (run record
of the raw wake-to-replay check, section 3), and was not counted again.

===================  ====  ===========  =============================
Run                  Base  First patch  Present patch
===================  ====  ===========  =============================
``sync``             165   8            6
``fetch_add``        192   192          6
``hazards``          58    33           6
``nack``             228   228          6
``replay``           102   18           6
``random``           486   28           6
``barrier_hotspot``  312   28           6
``replay_hold``      165   131          131, and 6 within the budgets
===================  ====  ===========  =============================

The first patch failed eight runs. The present patch passes every run of
the four-state simulator (verification chapter, section 11.4). The raw
count of 131 cycles in ``replay_hold`` comes from seven wakes in which the
testbench holds a link partner beyond its budget, and the count that
leaves out those late cycles is 6 at most, one under the bound of
section 9.3.

9.5 Ports
---------

The revision changes no pin, width, credit count or transfer timing of the
slice, the port unit or the top. What the port unit and the router see is
listed below, and the interface chapter gives it in full (section 8.8).

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Item
     - Base revision
     - Replay-priority revision
   * - Input ready
     - the head passes when its resources are reserved and no fill return
       goes first
     - also low in every cycle of a forced replay. The hold changes only the
       cycle in which the slice takes its input buffer's head.
   * - Request credit to the port unit
     - one pulse, registered, in the cycle after the head passes (k = 2)
     - the same, so no pulse follows a cycle of a forced replay
   * - Credit counts and pins
     - 8 for each slice, 16 for each network port
     - unchanged
   * - Requests of the bank that pass after a flip and before its first
       waiter
     - no bound
     - at most seven, fill returns included, within the budgets of
       section 9.3
   * - Response order of one slice
     - return and fetch-and-add parts in turn, ahead of the pipeline part
       while more than four of its slots are free
     - also pipeline part first while a replay is forced

The port unit holds more requests for a slice during a run of forced
replays and returns network credits later, by its own rules. A run lasts
while the replay path holds a waiter after the fourth loss.

9.6 Telling the revisions apart
-------------------------------

Both revisions have the same outline, pins, abstract, identifier register
(``ID`` reads 0x46454D43) and counters, so software cannot read which one it
runs on. They are told apart as listed below.

==================  ==================================  ==========================================
Where               Base revision                       Replay-priority revision
==================  ==================================  ==========================================
RTL                 no ``REPLAY_LOSS_LIMIT``            ``REPLAY_LOSS_LIMIT`` = 4 in the bank
                                                        package, loss count in ``u_entry``
slice netlist       no loss count                       three flops ``u_entry/replay_losses`` in
                                                        each slice
sign-off            ``femc_bank``, ``femc``             ``femc_bank_replay``, ``femc_replay``
behaviour           a woken waiter waits while new      a woken waiter passes within 7 cycles
                    input or fill returns come          (raw count of the barrier hot-spot test)
==================  ==================================  ==========================================

10 Sizes and margins
====================

10.1 Throughput
---------------

One request per cycle in each bank gives the required four requests per cycle
when the traffic is spread over the banks. The virtual output queues remove
head-of-line blocking in both crossbars, and FETCH_ADD returns take no cycle
of the entry mux.

Every request gets one response, and a slice's response output sends one per
cycle, which is exactly the rate of a saturated bank, so the output must lose
no cycle. A bank answers a STORE after about 5 cycles and a LOAD after the
DRAM round trip, so on mixed traffic its answers leave out of request order
and the port unit's response buffers hold responses for the four network
ports in uneven numbers. Every response buffer therefore has two read ports,
each shared by a pair of network ports, and crowded buffers are served first,
so that no bank's response output waits for credits (port unit and top
chapter, sections 1.3 and 1.5).

Each network port also sends exactly one response per cycle, so the answers
that a run of STOREs brings early wait as a backlog. That backlog grows with
the longest such run seen so far and settles only after a few thousand
cycles. Every response buffer holds 24 entries for the bank link's 16
credits, and the port unit returns a bank's credit as soon as the buffer has
room for every credit out, so a bank keeps enough credits for its loop of 6
cycles while its buffer holds at most 17 entries. The settled backlog of the workload run's
mixed streams takes up to 18 entries of a buffer, and the banks never lose
an output cycle to it (port unit and top chapter, section 1.5).

Inside the slice the output serves the three parts of the response queue
(section 4.5). A pipeline answer waits in a slot that was reserved at the
entry mux, whereas DRAM returns and fetch-and-add answers come when the DRAM
controller and the fetch-and-add unit deliver them. The pipeline part
therefore yields to the other two while more than four of its 16 slots are
free. Its reserved slots are the buffer that the other parts draw on, and the
entry mux waits only when they are spent. A return credit goes back as soon
as a return takes its slot, so returns that wait for the output do not slow
the return channel (section 10.3).

A sum takes its write credit in the cycle of its write, so a waiting sum
holds no credit. It waits for a cycle without an S4 write, and only after 31
cycles does it hold the write slot (bank chapter, section 9.3). When every
request writes (STORE and FETCH_ADD mixed), a cycle without an S4 write comes
only with a FETCH_ADD in S4, which is as often as sums come. Sums then queue
for tens of cycles, and an earlier hold would cost the entry mux a cycle each
time.

The workload run measures the rate against the goal of 4.0 requests per
cycle, and the random run records the rate at uniformly random addresses.
The workload run's mixed streams queue 10,900 requests at each port and are
counted over cycles 6,000 to 10,800, once their backlog has settled. The
rates of both revisions are listed below in requests per cycle, from the
four-state simulator with seed 1 on the RTL of run record "Settled mixed
streams and port-route-9" (verification chapter, section 11.4).

======================================  ========  =============  ===============
Run                                     Goal      Base revision  Replay priority
======================================  ========  =============  ===============
workload, all opcodes in lockstep       4.0       4.000          4.000
workload, LOAD and STORE at random,     4.0       4.000          4.000
fast partners
workload, LOAD and STORE at random,     4.0       4.000          4.000
every partner at its budget
workload, STORE and FETCH_ADD at        4.0       4.000          4.000
random, fast partners
workload, STORE and FETCH_ADD at        4.0       4.000          4.000
random, every partner at its budget
workload, LOAD and FETCH_ADD at         4.0       4.000          4.000
random, return credit spent 4 cycles
after its pulse
workload, LOAD and FETCH_ADD at         4.0       4.000          4.000
random, every partner at its budget
workload, LOAD, STORE and FETCH_ADD     4.0       4.000          4.000
at random, fast partners
workload, LOAD, STORE and FETCH_ADD     4.0       4.000          4.000
at random, every partner at its budget
workload, all opcodes at random,        4.0       4.000          4.000
fast partners
workload, all opcodes at random,        4.0       4.000          4.000
every partner at its budget
workload, LOAD only                     4.0       4.000          4.000
workload, FETCH_ADD only                4.0       4.000          4.000
workload, FETCH_ADD only, DRAM command  4.0       4.000          4.000
credits at their budget
random                                  recorded  3.453          2.433
======================================  ========  =============  ===============

The workload run's figure, which the sign-off goal judges, is its lowest
stream. The sign-off command runs the bench in the two-state simulator, whose
figures are given with its runs in the README. In the base revision the
waiters of the random run's fill misses lose the entry mux to new input
until the stream ends. In the replay-priority revision they are replayed
during the stream, so replays and the fills that they start take 1.349 of
the 3.782 entry-mux passes per cycle in the measured window, against 0.544
of 4.000 in the base revision. The random run's floor sits 18% under
the lowest rate measured and is rounded to a tenth, which gives 2.8 for
the base revision and 2.0 for the replay-priority revision.

The mixed streams were also run with other draws in a bench kept outside
the repository, in the four-state simulator for 20,000 cycles: two draws
each of LOAD and STORE, STORE and FETCH_ADD, LOAD and FETCH_ADD, all three,
and all seven opcodes, each with fast partners and with every partner at its
budget. Every window of 1,200 cycles after the first gave 4.000, and no
response buffer held more than 18 entries.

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
credit count. The loops are counted from the registers of the RTL, those of
the port unit as the port unit and top chapter derives them. They are listed
below with the share left to the partner, which the interface chapter
sets as the partner's budget (section 6.3).

=======================  =======  ===========================================  ===============
Link                     Credits  Loop                                         Margin
=======================  =======  ===========================================  ===============
network request          16       4 cycles in the port unit, flit at the pins  12 for the
                                  to credit at the pins                        router
network response         16       3 cycles in the port unit, credit at the     13 for the
                                  pins to flit at the pins                     router
port unit to bank        8        6 cycles (4 + k with k = 2)                  2 cycles
bank to port unit        16       6 cycles (3 in the port unit while its       10 cycles
                                  response buffer has room, 3 in the bank
                                  from credit to response at its pins)
DRAM read or write       16       6 cycles in the bank for a command from S1   10 for the
                                  (S1 to the pins, credit register to S1), 3   DRAM controller
                                  for a sum (F3 to the pins, credit register
                                  to F3)
DRAM return              8        3 cycles in the bank (return at the pins,    4 for the
                                  pin register and lookup, credit register,    DRAM controller
                                  credit at the pins)                          and 1 spare
=======================  =======  ===========================================  ===============

Here k is the count of cycles from the edge that loads the bank's input
register to the edge that loads its credit register. A slice writes its input
buffer in the cycle after its input register and returns the credit when the
head passes the entry mux in the following cycle, so k is 2. The eight entries
of the bank's input buffer would cover k up to 4. The sixteen entries of a
port unit's request buffer serve the virtual output queues rather than the
loops. The port unit's response buffer has 24 entries for the link's 16
credits, and returns a credit as soon as it has room for every credit out.
A fuller buffer holds back its bank's credits, so the network ports serve
buffers with more than 16 entries in use first.

A sum takes its write credit in F3, in the cycle of its write, so its loop is
3 cycles shorter than a store's and a sum that waits for its write holds no
credit. The entry mux and the fetch-and-add unit share the count. A sum takes
the last credit only while no head at the entry mux may reserve a write,
which is while there is no fill return, no replay and no write at the head of
the input buffer. The entry mux then spends no credit in that cycle, so the
two never spend the same one, and the sum decides from registers alone.

The return loop holds while the data-return and FETCH_ADD queues hold at most
four returns each, because each has 12 entries and must keep room for the
eight credits out (section 4.5). A fill return keeps its credit until it
passes the entry mux, at the earliest in the cycle after its lookup, so its
loop takes the spare cycle, and more while it waits at the entry mux.

10.4 DRAM round trip and the read tracker
-----------------------------------------

The DRAM round trip is counted at the pins from the read command to its
return, and its budget is 64 core cycles (interface chapter, section 6.3).
A read-tracker entry is held longer than the round trip, because it is
reserved when the request passes the entry mux and freed only after the
return has been looked up. The cycles of a request that
passes the entry mux in cycle 0 are listed below for a round trip of 64.

==========================================  ======  ==============================
Event                                       Cycle   Tracker entry
==========================================  ======  ==============================
passes the entry mux (S1)                   0       reserved
read command at the pins (after S4)         4
return at the pins                          68
return looked up, data read answered        69      freed for a data read
FETCH_ADD return in the fetch-and-add unit  70      held
F1, F2, F3                                  71-73   held
sum written in F3                           73      freed, lock released
==========================================  ======  ==============================

A data read therefore holds its entry for 70 cycles and a FETCH_ADD for 74.
One read per cycle in a bank needs as many entries as the longer hold, so the
tracker count N must satisfy N >= 64 + 4 + 2 + 4 = 74 (round trip, S1 to the
pins, pins to the lookup, fetch-and-add unit to the release). The tracker has
80 entries, which leaves six for the cycles that sums wait for their write. A
waiting sum keeps its entry and its lock, and the FETCH_ADD returns queued
behind it keep theirs. A return credit goes back when a return takes its slot
while its queue holds at most four returns (section 10.3), so such returns do
not delay the returns behind them. Returns that wait longer for the response
output hold the credits, and the DRAM controller then keeps the returns
behind them with their entries. Sums wait long only when most requests write
(section 10.1), and a plain STORE takes no entry, so such traffic holds fewer
entries for reads. In the workload run's mixed streams, counted once their
backlog has settled, the tracker holds at most 73 entries (LOAD and
FETCH_ADD), and the entry mux never waits for one.

The identifier at the pins is the entry number, so ``dram_rd<b>_id`` and
``dram_ret<b>_id`` are 7 bits wide and the DRAM controller sees at most 64
reads outstanding at the budget. The 64-row store-data buffer holds the
operands of entries 0 to 63, and 16 flop rows hold those of entries 64 to 79
with the same one-cycle read.

The first RTL had 64 entries, matched to the round trip alone, and the
LOAD-only and FETCH_ADD-only streams of the workload run reached 3.902 and
3.721 requests per cycle at a round trip of 64. The tracker was enlarged after
RTL freeze for that reason. The lock compare of S2 spans all 80 entries, and
the lock that S4 takes replaces the encoded id after the encoder. The
workload run now holds both streams to
the requirement of 4.0 requests per cycle, and fails at a longer round trip
(verification chapter, section 2).

10.5 Wake to replay
-------------------

Cycle 0 is the flip in S3. The speculative head read is issued in S3, the read
data is registered at the register files' pins in R2, and the waiter is at the
entry mux in cycle 2. The raw counts are listed below against the limit of 7.

================  ===========================================  =========  ======
Revision          Competing at the entry mux                   Raw count  Margin
================  ===========================================  =========  ======
either            nothing                                      2          5
base              new input or fill returns in every cycle     no bound   none
replay priority   new input in every cycle (losses in cycles   6          1
                  2 to 5)
replay priority   as above, and the forced replay waits one    7          0
                  cycle for a response slot or write credit
================  ===========================================  =========  ======

The requirement counts every cycle from the flip to the cycle in which the
first waiter enters the pipeline. The base revision meets the limit of 7
cycles only while no new input or fill return competes at the entry mux.
Its entry mux lets both win over a waiting replay, which is the behaviour the
requirements give that revision, and each cycle so lost adds one. The latency
monitor reports two figures. The bounded figure leaves out the cycles lost at
the entry mux and is 2. The raw figure counts every cycle and reached 486 in
the four-state random run, where input arrives in most cycles. The
replay-priority revision is judged on the raw count, whose bound section 9.3
derives.

10.6 Tag-cache decision
-----------------------

The decision is made in S3, three cycles after the input register (S0), for a
request that passes the entry mux in its first cycle there. The limit is 5, so
the margin is two cycles.

10.7 Wait table and waiter slots
--------------------------------

A slice has 119 wait-table entries and 128 waiter slots. One of each is kept
for fills (rule 6), so at most 118 FULL, EMPTY and LOCK lists and 127 waiters
on them can exist at once. The first FETCH_ADD to a word takes no entry, so
fetch-and-add throughput does not depend on the entry count. A FILL entry is
held until its last waiter has been replayed (rule 11), so under continuous
input in the base revision, FILL lists whose waiters wait for replay can hold
most of the table.

10.8 Cells against the sign-off capacity
----------------------------------------

The sign-off command fits about 110,000 synthesized cells in one level on
ASAP7. The counts of the first synthesis of each level, register files
included and partitions left out of the top, are compared with it below.

==========  ========  ===============  ========  ========================
Level       Estimate  First synthesis  Capacity  Share
==========  ========  ===============  ========  ========================
femc_bank   67,000    67,028           110,000   61%
femc_port   35,000    42,601           110,000   39%
femc        20,000    7,656 own        110,000   7%, partitions abstract
==========  ========  ===============  ========  ========================

The bank was synthesized with ``WAIT_ENTRIES`` across its range. Its counts
are listed below from the run records size-1 and size-2.

============  ======  ===============
WAIT_ENTRIES  Cells   Run
============  ======  ===============
32            45,091  size-2
119           67,028  size-2 (chosen)
128           68,726  size-1
144           73,210  size-2
============  ======  ===============

A wait-table entry costs about 255 cells (58 flops, the key compare and its
write and reduction logic), so every accepted value of ``WAIT_ENTRIES``
fits. The port unit and the top were synthesized again after later RTL
changes, and the outline of section 8.1 is sized from those counts. The
specification's cell ceilings are twice the estimates because synthesis
settings alone move the count by half.

The planned sizes are corrected below to the RTL as built, with
``WAIT_ENTRIES`` at 119, and the reason for each difference from the
estimate is given.

==========  ========  ===========  ====================================================
Level       Estimate  Synthesized  Reason
==========  ========  ===========  ====================================================
femc_bank   67,000    85,711       The fetch-and-add path was rebuilt with its returns
                                   beside the entry mux and registered copies of the
                                   LOCK list and claimed tail (run record bank-6 and
                                   bank-7), registers are kept for equivalence (about
                                   5%), the tracker has 80 entries with 16 operand
                                   flop rows and its own S2 key copies (section 10.4),
                                   and the response queue holds 16 pipeline answers
                                   and 12 data returns.
femc_port   35,000    46,472       The request and response units, with their flop
                                   input buffers of 16 and 24 entries, hold 19,744 of
                                   its 20,733 registers, and each response buffer has
                                   two read ports (section 10.1).
femc        20,000    7,627 own    The slices face the router and the DRAM controller
                                   directly in this floorplan, so only a few long buses
                                   (the register block's and the event counters') need
                                   retiming flops at the top.
==========  ========  ===========  ====================================================

Routed with the clock trees and repair buffers (runs bank-route-11,
port-route-9 and top-route-14), the design holds 548,589 cells, taps and
fillers left out: 114,706 in each slice, 76,967 in the port unit and 12,798
of the top's own. The requirements' figure is about 325,000, and nearly nine tenths
of the difference lies in the four slices.

10.9 Pins
---------

The signal pins of the routed levels (runs bank-route-11, port-route-9 and
top-route-14) are counted by edge below. No level has a pin on its south
edge, and the supply pins are left out.

==========  =====  =====  =====
Level       West   East   North
==========  =====  =====  =====
femc_bank   267    236    35
femc_port   912    1,227  0
femc        912    944    169
==========  =====  =====  =====

A slice's west pins are its link to the port unit, its east pins its DRAM
port with 7-bit read identifiers (section 10.4), and its north pins the
clock, reset, scan and event pins. The east pins lie on M4 in the 56.4 um
above the notch, 0.192 or 0.240 um apart (four or five M4 tracks of
0.048 um), about one pin per 0.24 um. The port unit's east edge holds 267
link pins in each slice's band and, above slice 3, its 159 clock, reset,
scan and event pins facing the top's strip. The top has 228 network pins in
each slice's band on its west edge and 236 DRAM pins in each on its east
edge.

11 Known risks
==============

Each risk named by the requirements has a planned answer, which the placed
runs test. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Risk
     - Plan
   * - Full/empty check, bit update and wait-table allocate in one cycle for
       back-to-back requests to one word
     - The word matches between S2 and S3 are compared a cycle early and
       registered, the free-entry candidates are found in S2 and corrected by
       the request in S4, and the S3 cluster is placed compactly.
   * - The wait-table search broadcasts every key bit to every entry on three
       ports
     - Keys registered in S1 drive buffered trees. The three searches share
       one key compare for each entry, entries sit in groups of 32 with local
       compare and a two-level reduction, and hit vectors are registered at
       the end of S2.
   * - The tag-SRAM read feeds the way compare in the same cycle
     - The four tag files are grouped with their pins toward the compare and
       clocked from the register tree. SLVT cells are used only where the
       paths need them, at most 35% of cells.
   * - Waiter-list read data crosses the macro channels to the entry mux
     - The waiter files sit beside the entry mux, their read data is
       registered at their pins (R2), and the entry mux lies between the skid
       buffer and that register.

12 Known limitations
====================

The slice behaviours below were measured with the cost monitor of the
testbench (verification chapter, section 6) and cost no requirement's figure
in the present runs, so they are kept in the base revision.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Behaviour
     - Measured cost
   * - A lock release wakes every head that any lock holds back, because the
       release carries no search of its word. A head held by another word's
       lock replays once for each release and is held again, taking a
       waiter-file read and, for three cycles, a tracker entry, DRAM credits
       and a response slot.
     - No re-wake in any run of the base revision (four-state runs,
       seed 1). Its runs do not replay a head onto a locked word while
       another lock is released, so the cost is not measured. In the
       replay-priority revision the core reset run has 32 re-wakes of one
       or three entry-mux cycles each (verification chapter, section
       11.4).
   * - The claim of a LOCK list waits while the list's head is in replay,
       and in the base revision that replay can lose the entry mux to new
       input for as long as input comes, which holds the fetch-and-add unit
       and its lock.
     - No claim wait in any run, so the cost is not measured.
   * - A sum that has waited 31 cycles for its write (a cycle without an S4
       write and with a write credit) holds the write slot, which stops
       stores, fill returns and replays at the entry mux until the sum is
       written.
     - Never held in the workload run or the random run (four-state runs,
       seed 1), in either revision. Not measured on the mixes of STORE and
       FETCH_ADD of section 10.1.

The replay-priority revision adds the behaviours below. The first cost was
measured on the revision's RTL (verification chapter, sections 11.4 and
11.5), and the others follow from the rule.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Behaviour
     - Cost
   * - New input waits at the input buffer's head in every cycle of a forced
       replay, and a parked request takes its second entry-mux cycle while
       the stream of new input lasts rather than after it.
     - The random run falls from 3.453 to 2.433 requests per cycle
       (four-state, seed 1), and its entry muxes take 3.782 passes per
       cycle against 4.000. The requirements record that rate without a
       goal, and the revision's floor is 2.0 (section 10.1).
   * - A sum waits while forced replays write in S4, with its lock and
       read-tracker entry held.
     - One cycle for each forced replay that writes. Not measured.
   * - A wake that finds four waiters in the replay path is refused and waits
       for the picker.
     - No bound on its raw count. Needs flips in five consecutive cycles and
       a forced replay that lacks a slot, credit or entry among them. Not
       measured.
