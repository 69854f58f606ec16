.. ===========================================================================
.. port_and_top.rst : port unit, register block, bridge and resets
.. ===========================================================================

=================
Port unit and top
=================

The port unit (``femc_port``, instance ``u_port``) joins the four network
ports to the four bank slices in both directions. The top (``femc``) holds the
partitions, the reset synchronizers and the north strip, in which the AHB-Lite
register block runs on the fabric clock and the event counters, the error
capture and the core side of the register bridge run on the core clock. Cycle
numbers below are core cycles unless a fabric cycle is named.

1 Port unit
===========

1.1 Request path
----------------

Each request port feeds its own input unit (``femc_port_request_input``),
which registers the flit at the pin, decodes it and writes it into a 16-entry
flop buffer. The stages of a request that meets no contention are listed
below, with cycle 0 the cycle in which the flit is on ``net_req<p>_flit``.

=====  ===========  ============================================================
Cycle  Stage        Work
=====  ===========  ============================================================
0      pin          flit captured in the pin register (reserved bits dropped)
1      decode       bank hash, word key, error flag, SEC-DED check byte of the
                    data; entry written into a free buffer entry
2      link         entry appended to its bank's queue
3      allocate     request allocator; the credit pulse for the router is
                    registered and is on ``net_req<p>_credit`` in cycle 4
4      read         head entry read and passed through the crossbar into the
                    bank output register; ``bank<b>_req_valid`` is high in
                    cycle 5
=====  ===========  ============================================================

The error flag is set for opcodes 7 to 15 and for an address with bits [2:0]
not zero. Such a request still goes to the bank that the hash selects, which
answers it with ERROR.

1.2 Input buffers and queues
----------------------------

Every input buffer has four queues that share its entries. A request buffer
(``femc_port_voq_buffer``) holds 16 entries, with one queue for each bank and
one read port. A response buffer (``femc_port_response_buffer``) holds 24
entries, with one queue for each network port and two read ports, one for the queues of network ports 0 and 1 and one
for those of ports 2 and 3, so two network ports can take an entry from the
same bank's buffer in one cycle. An entry for a busy
destination never blocks one for an idle destination. The buffer contents are
listed below.

=================  ==========  ============================================
Item               Bits        Contents
=================  ==========  ============================================
request entry      128         error flag, opcode, return tag, key, check
                               byte, data
response entry     87          opcode, status, return tag, data
free list          16 or 24    one bit for each entry, lowest free entry
                               written
queue links        16x4, 24x5  next entry of the same queue, written on
                               append
queue state        4x16, 4x18  head, tail, count, and flags for one, two and
                               three or more entries
=================  ==========  ============================================

A response entry holds no word key, because the ECC events are reported when
the response is checked (section 1.7).

Each entry is one group of flops behind its own clock gate, opened only when
the entry is written. An entry is appended to its queue in the cycle after it
is written, so the queue logic starts from flops rather than from the address
hash. A queue is ready while its count is not zero. A grant
takes the head in the same cycle, so the next head is offered in the
following cycle, and the entry itself is freed after it has been read.

1.3 Allocators
--------------

The request direction uses a separable allocator (``femc_port_allocator``)
with one iteration in every cycle. In the first stage every input picks one
of its ready queues whose bank holds a credit, by a round-robin arbiter. In
the second stage every bank picks one of the inputs that chose it, by its own
round-robin arbiter.

All pointers turn by one position in every cycle, driven by a common 2-bit
phase. Input i starts its search at output i + phase and output j at input
j - phase, so the first choices of the four inputs always form a permutation,
and each output prefers the input whose first choice it is. A full request
matrix is therefore matched completely, and a waiting queue whose output can
take transfers is granted within four cycles. Pointers that move only after
a match were tried first. With four ports each sending to the banks in turn,
they settled into a cycle in which two inputs always chose the same output,
and the throughput stayed at 3.2 requests per cycle.

In the response direction network ports 0 and 1 share one read port of every
bank buffer, and ports 2 and 3 the other. Each network port picks one of the
banks whose buffer holds a response for it, by its own round-robin arbiter,
while it holds a credit and its link is open (section 1.6). In each pair one
port picks first and its partner picks among the other banks, and the two
swap in every cycle. A pointer moves to the bank after the one picked.
Buffers with more than 16 of their 24 entries in use are picked ahead of
the others, because a fuller buffer holds back its bank's credits (section
1.5), and the bank would then send less than one response per cycle.

1.4 Response path and ECC check
-------------------------------

Each bank has its own response unit (``femc_port_response_input``). A
response whose ``rsp_check`` is set carries a raw DRAM word, which is checked
and corrected before it is buffered. The stages are listed below, with cycle
0 the cycle in which the response is on the bank's ports.

=====  ===========  ============================================================
Cycle  Stage        Work
=====  ===========  ============================================================
0      pin          response captured in the pin register
1      check        SEC-DED decode (``femc_secded_decode``) and status upgrade,
                    result in the check register and the ECC event registers
2      write        entry written into the response buffer; while the buffer
                    has room, the credit pulse for the bank is registered and
                    is on ``bank<b>_rsp_credit`` in cycle 3 (section 1.5)
3      link         entry appended to its port's queue
4      pick         the network port picks the bank
5      read         head entry read and passed through the crossbar into the
                    network output register; ``net_rsp<p>_valid`` is high in
                    cycle 6
=====  ===========  ============================================================

The check changes the status and data only where ``rsp_check`` is set. The
outcomes are listed below.

========================  ==============================  ==================
Syndrome                  Data                            Status
========================  ==============================  ==================
0                         as returned                     as the bank gave it
a data column             that bit flipped                3 (ECC_CORRECTED)
weight 1 (check bit)      as returned                     3 (ECC_CORRECTED)
any other value           as returned                     4 (ECC_UNCORRECTABLE)
========================  ==============================  ==================

A response without ``rsp_check`` keeps the bank's data and status, so the
status 3 or 4 of a FETCH_ADD passes through unchanged.

1.5 Credit loops
----------------

A link sustains one transfer per cycle when its credits cover its loop, which
runs from the cycle a credit is spent to the first cycle in which it can be
spent again. Every link is registered at both ends, and the port unit can
spend a credit in the cycle after its pulse is registered at the pin. The
loops are listed below, where k is the number of cycles from the edge that
loads the bank's input register to the edge that loads its credit register.

=======================  =======  ==========================================  =================
Link                     Credits  Cycles in the port unit                     Loop
=======================  =======  ==========================================  =================
network request          16       4, flit at the pins to credit at the pins   4 + router's
port unit to bank        8        2 to the bank's pins, 2 back to allocation  4 + k
bank to port unit        16       3, response at the pins to credit at the    3 + bank's
                                  pins, while the response buffer has room
network response         16       3, credit at the pins to flit at the pins   3 + router's
=======================  =======  ==========================================  =================

The bank's input buffer needs one entry for every cycle of its loop, so its
depth must be at least 4 + k. A credit is spent when the allocator grants in
cycle g, the request is at the bank's pins in cycle g + 2 and loads the bank's
input register at the end of that cycle. The bank loads its credit register k
cycles later, the pulse is registered at the port unit's pin one cycle after
that, and the credit is spent again in cycle g + 4 + k. Eight entries
therefore cover a bank with k up to 4. A bank that writes its input buffer in
the cycle after its input register and takes the head in the following cycle
has k = 2, a loop of 6 cycles and two entries of margin. The credit for a
network request is returned at the grant rather than when the entry is freed,
which is safe because the entry is freed at the end of the next cycle and no
flit sent against that credit can reach the buffer before the cycle after.

A bank's response buffer has 24 entries and its link 16 credits. The port
unit counts the credits that it owes for responses that have passed its pin
register. It returns one in a cycle when the entries in use, the response in
the check register and every credit still out (held by the bank, on its way
back, or spent by a response not yet past the pin register) come to fewer
than 24, so that no response can find the buffer full. Every credit is
always in one of those places or owed, so while the entries in use and the
checked response number fewer than eight more than the credits owed, a
credit is on ``bank<b>_rsp_credit`` three cycles after its response was at
the pins, and the loop is 6 cycles (3 in the port unit and 3 in the bank from
the credit to the response at its pins). In a fuller buffer the credits wait
for entries to be read. A bank keeps at least six credits, and so sends one
response in every cycle, while its buffer holds at most 17 entries, and the
ports serve buffers with more than 16 entries in use first (section 1.3).

The bank's response slots form a loop of their own inside the slice. A slot
is reserved when a request passes the entry mux in S1 and is freed in S4 when
the answer comes from a DRAM return or the fetch-and-add unit, or when the
pipeline response leaves the queue, and the free count is registered. A
request that meets no queue therefore holds its slot for 5 cycles, and the
16 slots leave eleven cycles of queueing at the bank's response output.
That output sends one response per cycle, which is exactly the rate of a
saturated bank, so no output cycle may be lost. The pipeline part of the
response queue yields to the DRAM returns and the fetch-and-add answers while
more than four of its slots are free, and goes first once four or fewer are
free. Its reserved slots are thus the buffer that the other parts draw on,
and the entry mux waits only when all 16 are spent (bank chapter, section
6.2).

Every stage of the response path carries one response per cycle for each bank
and each network port, so a port must never wait while a response for it lies
in the port unit, and a cycle that a port or a bank output loses is never
made up. A bank answers a STORE about 5 cycles after the request and a LOAD or
FETCH_ADD after the DRAM round trip, so on mixed traffic its answers leave out
of request order, and at any time the four buffers hold responses for the
ports in uneven numbers. With one read port per buffer a port could find its
responses only in buffers that were sending to other ports. With two read
ports per buffer a port waits only when no buffer holds a response for it, or
when its partner took the only buffer that does, and serving crowded buffers
first keeps every bank's output at one response per cycle.

The answers for each port also arrive unevenly over time: a run of STOREs
brings them early and a run of LOADs late, and since a port sends exactly
one response per cycle, every such excess waits as a backlog. The backlog
grows with the longest such excess seen so far, so it settles only after a
few thousand cycles of a stream, and the response buffers must hold it
beside the credits that the loop needs. A bank that runs short of credits
loses output cycles, holds back its DRAM returns and fills its read tracker,
and its entry mux then waits.

The loops of the workload run's LOAD and STORE stream with fast partners
(every port every cycle, one request per bank, DRAM round trip of 64 cycles)
are listed below with the occupancy over cycles 6,000 to 10,800, once the
backlog has settled. They were read from the design's registers by a
monitor of the testbench kept outside the repository, in the four-state
simulator on the RTL of this revision.

=========================  =======  ======  ================================
Loop                       Credits  Cycles  Occupancy measured
=========================  =======  ======  ================================
port unit to bank          8        6       1 entry in the bank's input
                                            buffer in every cycle
bank to port unit          16       6       out of credits in 4 of 19,200
                                            bank cycles; up to 18 of the
                                            24 buffer entries in use
bank response slots        16       5       5 to 13 slots in use
DRAM returns               8        5       0 to 8 credits out, up to 12
                                            returns queued; up to 47 of
                                            the 80 read-tracker entries
                                            in use
=========================  =======  ======  ================================

The DRAM return loop is 3 cycles in the bank and 2 in the testbench's DRAM
model. In this stream the pipeline part kept at least three of its slots
free, so the entry mux never waited for a response slot. Returns that wait
for the response output hold their credits once their queue holds more than
four, and the DRAM controller then keeps them, each with its read-tracker
entry. The tracker still had room, so the entry mux never waited for an
entry. Over the same cycles the other mixed streams used up to 54 tracker
entries (STORE and FETCH_ADD), 61 (all three) and 73 (LOAD and FETCH_ADD),
and up to 18 buffer entries.

1.6 Link start-up
-----------------

After the port unit leaves reset, its network links stay quiet for 16 cycles.
Cycle 0 is the first cycle in which its ``rst_n`` is high, and the link opens
in cycle 16. The first credit pulse can then appear on ``net_req<p>_credit``
in cycle 17 and the first response flit in cycle 18. Flits that arrive while
the link is quiet are accepted and forwarded, because the router may leave
reset up to 8 cycles earlier. Their credits are counted and returned one per
cycle once the link opens. The links to the banks need no quiet time of their
own, because the banks leave reset in the same cycle and start with the port
unit's full credit count.

1.7 ECC events
--------------

For every response whose status after the check is 3 or 4, the response unit
of bank b sets ``ev_ecc_corrected[b]`` or ``ev_ecc_uncorrectable[b]`` in cycle
2 of section 1.4, with the word key in ``ev_ecc_key[35b+34:35b]``. The key is
0 in every other cycle. A bank has at most one response checked in a cycle,
so each bank has at most one event a cycle, and the buffer needs no word
key. The response itself leaves at least four cycles later.

2 Top
=====

2.1 Partitions and ports
------------------------

The top holds ``u_port`` and ``u_bank0`` to ``u_bank3``, with no parameter of
``femc_bank`` overridden. The network ports run straight to the port unit and
the DRAM ports straight to the slices. The pin registers of those partitions
lie at the die edge, so they are also the top's port registers. The AHB-Lite
ports are registered in the north strip. Scan chains 0 to 31 go to the slices
(8b to 8b + 7 for bank b) and chains 32 to 35 to the port unit. The top's own
chains 36 to 38 are stitched in layout, so their outputs are tied to 0 in the
RTL, as are the partitions' scan outputs.

2.2 Resets
----------

Each reset pin has its own synchronizer (``femc_reset_sync``). The
synchronized core reset then passes two retiming flops on its way to each of
the five partitions, and two more for the top's own core logic, so all of
them leave reset on the same edge. The delays are listed below.

================  ================================  =============================================
Reset             Stages                            First cycle out of reset
================  ================================  =============================================
``core_rst_n``    2 synchronizer + 2 retiming       after the 4th rising core edge after release
``fabric_rst_n``  2 synchronizer                    after the 2nd rising fabric edge after release
================  ================================  =============================================

The fabric side's registers take their first values out of reset at the next
edge, the third rising fabric edge after release, at which ``ahb_hreadyout``
rises. The assertion of each reset takes effect with the same delay. What a
reset of one domain alone does to the logic of this chapter is listed below.

==================  ===================================================  =====================================================
Logic               Core reset alone                                     Fabric reset alone
==================  ===================================================  =====================================================
port unit           buffers and queues emptied, credits restored,        unaffected
                    links quiet for 16 cycles
counters, capture   cleared, core copy of COUNT_EN set to 1              unaffected, counting goes on with the core copy
bridge              core side idle, acknowledge low, ``core_ready``      fabric side idle, request low, word and data
                    low while in reset, read data held                   held, settles before its next request
AHB-Lite            a transfer that needs the core side completes with   ``ahb_hreadyout`` low during reset, then idle,
                    OKAY and 0, or with its pre-reset data if already    CTRL reset to 0x1
                    acknowledged, and a CTRL write reaches only the
                    fabric copy
==================  ===================================================  =====================================================

2.3 AHB-Lite block
------------------

The slave (``femc_ahb_slave``) samples a transfer when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high. Its responses are listed
below.

==========================================  ==============================  ===========================
Transfer                                    Wait states                     Response
==========================================  ==============================  ===========================
``ahb_hsize`` not 2                         1                               two-cycle ERROR
read of ID, CTRL or an unmapped word        0                               OKAY, data from the strip
write of anything but CTRL                  0                               OKAY, ignored
read of ERR_STATUS, ERR_ADDR_*, a counter   4 to 6, and up to 3 more        OKAY, data from the core
                                            behind another crossing
                                            transfer
write of CTRL                               as a crossing read              OKAY
any crossing transfer, core in reset        1 to 4                          OKAY, data 0
==========================================  ==============================  ===========================

CTRL is held on the fabric side, which answers its reads. A CTRL write updates
that copy when the transfer ends and crosses to the core side, where it sets
the core copy of COUNT_EN and turns COUNT_CLEAR and ERR_RELEASE into one-cycle
pulses.

The wait states of a crossing transfer follow from the stages of the bridge
(section 2.4), with a fabric period of 2.5 ns and a core period of 833 ps.
From an idle bridge the request rises one fabric cycle after the address
phase. The core side raises the acknowledge at the fourth core edge that sees
the request, 3 to 4 core periods (2.5 to 3.3 ns) after the request rose, so
the first fabric synchronizer flop takes it at the second fabric edge after
the request rose. The transfer completes two fabric edges later, which gives
5 wait states. It gives 4 when the acknowledge arrives within one fabric
period of the request. Three core periods are 1 ps short of one fabric
period, so that needs a core edge within about 1 ps after the request, or
clock jitter. It gives 6 when the two crossing paths together use most of
their bound of one core period each.

A transfer right behind another crossing transfer waits for that handshake
to return to idle. The core side lowers the acknowledge at the third core
edge after the old request falls, two to three core periods after the
completing edge. The next request rises three fabric edges after the first
fabric flop takes the acknowledge low, which is the first or second fabric
edge after the completing edge. This adds 2 wait states, or 3 when the
acknowledge's fall misses the first of those edges. The first crossing
transfer after a fabric reset waits up to 6 more, while the fabric side
settles for eight cycles.

2.4 Register bridge
-------------------

The bridge is a four-phase request and acknowledge handshake. Its signals are
listed below. Each level signal is synchronized by ``femc_sync`` in the
receiving domain. The data beside it has no reset and is loaded only in the
cycle in which the level rises, so it keeps its value, through a reset of its
own domain too, while the level is high in either synchronizer flop of the
receiving domain. It is captured only under the synchronized level. The
assertions ``request_payload_held`` on the core side and ``read_data_held``
on the fabric side check that it holds.

======================  ===========  ========================================================
Signal                  Direction    Contents
======================  ===========  ========================================================
``bridge_request``      to core      level, high from request to acknowledge
``bridge_word``         to core      word address, held with the request
``bridge_write``        to core      1 for a CTRL write, held with the request
``bridge_write_data``   to core      CTRL bits [2:0], held with the request
``bridge_acknowledge``  to fabric    level, high from execution until the request falls
``bridge_read_data``    to fabric    snapshot of the register, held with the acknowledge
``core_ready``          to fabric    level, low while the core side is in reset
======================  ===========  ========================================================

The steps of one transfer are listed below.

====  ==========  ==================================================================
Step  Domain      Action
====  ==========  ==================================================================
1     fabric      address phase sampled, ``ahb_hreadyout`` low
2     fabric      request raised with word, write flag and data
3     core        request seen after two flops, word and data captured
4     core        register read into the read data register, or CTRL applied;
                  acknowledge raised in the next cycle
5     fabric      acknowledge seen after two flops, read data taken, transfer
                  completed, request lowered
6     core        request seen low, acknowledge lowered
7     fabric      acknowledge seen low, bridge idle
====  ==========  ==================================================================

Two cases leave the fabric side unsure whether an acknowledge is still owed:
its own reset, and a transfer given up because ``core_ready`` fell. In both the
request stays low until the acknowledge has been seen low for eight fabric
cycles in a row, which is longer than the core side needs to answer or drop a
request. A stale acknowledge can therefore never complete a new transfer. A
core reset is held for at least 16 core cycles, so the fabric side sees
``core_ready`` fall and lowers the request before the core side leaves reset,
and the core side never executes a request from before its reset. A transfer
that needs the core side while ``core_ready`` is low completes at once with
OKAY and data 0.

2.5 Counters and error capture
------------------------------

The counters (``femc_counters``) hold eleven registers for each bank. Ten are
32-bit event counters, each behind its own clock gate that opens on an
increment, on COUNT_CLEAR or during reset. The eleventh is the wait-table
high-water mark, which takes ``ev_wait_used`` when that is larger. Counting
and the high-water mark follow the core copy of COUNT_EN. In every cycle the
ECC_CORRECTED and ECC_UNCORRECTABLE counters of bank b add the port unit's
event of their kind for bank b, at most one a cycle.

The error capture (``femc_error_capture``) takes the first ECC event after
reset or release, from the lowest bank when several come in one cycle. It
holds the bank and key and rebuilds the byte address from them:
address [39:8] is key [34:3], address [5:3] is key [2:0], address [2:0] is 0,
and address [7:6] is the bank XOR the fold of address [39:8]. ERR_RELEASE
clears the capture, and an event in the cycle of the release is captured
rather than lost.

2.6 Retiming
------------

The event buses from the partitions to the north strip pass two retiming
flops each before the counters and the error capture. The counters therefore
see an event three cycles after its strobe leaves the partition, which a read
of a counter does not expose. The reset lines pass two retiming flops each, as
section 2.2 gives.

3 Choices beyond the specification
==================================

The following choices were made in the RTL where the specification and the
interface chapter leave them open.

* The request allocator's round-robin pointers turn every cycle rather than
  after a match (section 1.3).
* Each response buffer has a read port for each pair of network ports, and
  crowded response buffers are picked first (section 1.3).
* The ECC check is made before the response buffer rather than after the
  crossbar, so the buffer holds corrected data and the final status.
* The read of a buffer entry and the crossbar share one stage, which keeps the
  loop to the banks at 4 + k cycles.
* Entries join their queue one cycle after they are written, to keep the
  address hash off the queue logic.
* Request credits are returned at the grant, and a bank's response credits
  as soon as its response buffer has room for every credit out, one per
  cycle (section 1.5).
* A bank credit can be spent in the cycle after its pulse is registered.
* Flits that arrive before the network links open are accepted (section 1.6).
* The fabric side of the bridge settles for eight cycles after its reset or
  an abandoned transfer, and learns of a core reset from ``core_ready``.
* ERR_RELEASE clears the captured bank and address as well as VALID.

4 Checks
========

The RTL of both levels passes Verilator's lint with all warnings enabled. The
only warning waived comes from the common SEC-DED package. A short simulation
with a stand-in bank that answers every request, kept outside the repository,
pushed about 90,000 requests through the top with no lost, repeated or wrong
response, and exercised the ECC path, every register, and a reset of each
domain alone in mid-transfer. It passed in both the two-state and the
four-state simulator, and in the four-state run every valid, credit and
AHB-Lite output was known and low during reset. Its throughput figures, with
all four ports saturated, are listed below.

==================================================  ==================
Traffic from port p, i-th request                   Requests per cycle
==================================================  ==================
bank p                                              4.00
bank p + i                                          4.00
bank i, the same order at every port                4.00
bank p - i                                          4.00
bank p + i / 8, bursts of eight                     3.99 to 4.00
bank i / 8, the same bursts at every port           3.99 to 4.00
uniformly random banks                              3.60 to 3.66
==================================================  ==================

The random figure, over eight seeds, is the limit of the one-iteration
allocator with 16 entries per port and is recorded, not required. Trial
synthesis at the slow corner with RVT cells gave 42,100 cells (19,900 flops)
for the port unit and 7,300 for the top's own logic, both meeting 833 ps by
the synthesis estimate, with no layout. At a 650 ps target the deepest paths
(the SEC-DED decode, the entry read through the crossbar, and the allocator
into the queue state) miss by about 35 ps, which puts their margin at 833 ps
near 150 ps before wires. The project testbench, gate-level simulation,
layout and equivalence checking have not been run on this RTL.
