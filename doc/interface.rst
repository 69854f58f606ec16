=========
Interface
=========

Liphook-FEMC is seen by the chip through four network request ports and four
network response ports on the west edge, one DRAM queue for each of its four
banks on the east edge, and an AHB-Lite register port with the clocks, resets
and scan ports on the north edge. This chapter specifies what is seen at those
ports, fully enough to verify the block from them. Sections 1 to 11 cover the
ports of the top level ``femc``, and section 12 the ports of the partitions.

1 Ports
=======

1.1 Port groups
---------------

Every port name of a group begins with the group's prefix, which the
constraints and the specification's limits use. The groups are listed below.

=======================  ================  =====  ============  ========
Group                    Prefix            Edge   Clock         Budget
=======================  ================  =====  ============  ========
Network request, p 0-3   ``net_req<p>_``   west   core_clk      330 ps
Network response, p 0-3  ``net_rsp<p>_``   west   core_clk      330 ps
DRAM read, b 0-3         ``dram_rd<b>_``   east   core_clk      420 ps
DRAM write, b 0-3        ``dram_wr<b>_``   east   core_clk      420 ps
DRAM return, b 0-3       ``dram_ret<b>_``  east   core_clk      420 ps
AHB-Lite                 ``ahb_``          north  fabric_clk    1.25 ns
Scan                     ``scan_``         north  both          2.0 ns
Clocks and resets                          north  none          none
=======================  ================  =====  ============  ========

The budget is the delay outside the block, applied as the maximum input delay
and the maximum output delay of every port of the group and counted from the
mean clock arrival at the block's port registers. The minimum input and output
delays are 0. Scan ports are timed in scan shift only. Every port is driven by
a BUFx4_ASAP7_75t_R and loaded with 5 fF. Every port is registered close to
its pin, so no combinational path runs from an input to an output.

1.2 Clocks and resets
---------------------

The clock and reset pins are listed below.

================  ===  =====  ==================================================
Port              Dir  Width  Description
================  ===  =====  ==================================================
``core_clk``      in   1      core clock, 833 ps (1.2 GHz), 10 ns in scan shift
``core_rst_n``    in   1      core domain reset, active low, asynchronous
``fabric_clk``    in   1      fabric clock, 2.5 ns (400 MHz), 10 ns in shift
``fabric_rst_n``  in   1      fabric domain reset, active low, asynchronous
================  ===  =====  ==================================================

The two clocks are asynchronous to each other. Each reset is synchronized to
its own clock inside the block, and both its assertion and its release take
effect through two flops, so the clock must run while the reset is low.

1.3 Network request ports
-------------------------

Each of the four request ports (p = 0 to 3) is a credit link from the router.
Its ports are listed below.

========================  ===  =====  ===============================================
Port                      Dir  Width  Description
========================  ===  =====  ===============================================
``net_req<p>_valid``      in   1      a flit is present in this cycle
``net_req<p>_flit``       in   128    request flit (section 2.1)
``net_req<p>_credit``     out  1      one pulse returns one input-buffer entry
========================  ===  =====  ===============================================

1.4 Network response ports
--------------------------

Each of the four response ports carries the responses to the requests that
arrived on the request port with the same number. Its ports are listed below.

========================  ===  =====  ===============================================
Port                      Dir  Width  Description
========================  ===  =====  ===============================================
``net_rsp<p>_valid``      out  1      a flit is present in this cycle
``net_rsp<p>_flit``       out  96     response flit (section 2.2)
``net_rsp<p>_credit``     in   1      one pulse returns one router buffer entry
========================  ===  =====  ===============================================

1.5 DRAM read command ports
---------------------------

Each bank (b = 0 to 3) has its own read command channel to its queue in the
DRAM controller. Its ports are listed below.

========================  ===  =====  ===============================================
Port                      Dir  Width  Description
========================  ===  =====  ===============================================
``dram_rd<b>_valid``      out  1      a read command is present
``dram_rd<b>_addr``       out  35     bank-local word key, or line number for metadata
``dram_rd<b>_id``         out  7      read identifier (read-tracker entry, 0 to 79)
``dram_rd<b>_meta``       out  1      1 reads the line's full/empty byte
``dram_rd<b>_credit``     in   1      one pulse returns one read command credit
========================  ===  =====  ===============================================

1.6 DRAM write command ports
----------------------------

The write command channel of each bank is listed below.

========================  ===  =====  ===============================================
Port                      Dir  Width  Description
========================  ===  =====  ===============================================
``dram_wr<b>_valid``      out  1      a write command is present
``dram_wr<b>_addr``       out  35     bank-local word key, or line number for metadata
``dram_wr<b>_data``       out  72     {check[7:0], data[63:0]}, or metadata in [7:0]
``dram_wr<b>_meta``       out  1      1 writes the line's full/empty byte
``dram_wr<b>_credit``     in   1      one pulse returns one write command credit
========================  ===  =====  ===============================================

1.7 DRAM read return ports
--------------------------

The read return channel of each bank is listed below.

========================  ===  =====  ===============================================
Port                      Dir  Width  Description
========================  ===  =====  ===============================================
``dram_ret<b>_valid``     in   1      a read return is present
``dram_ret<b>_id``        in   7      identifier of the read being answered
``dram_ret<b>_data``      in   72     {check[7:0], data[63:0]}, or metadata in [7:0]
``dram_ret<b>_credit``    out  1      one pulse grants one return credit
========================  ===  =====  ===============================================

1.8 AHB-Lite port
-----------------

The register port is an AHB-Lite slave on the fabric clock. Its ports are
listed below.

====================  ===  =====  ==================================================
Port                  Dir  Width  Description
====================  ===  =====  ==================================================
``ahb_hsel``          in   1      slave select
``ahb_haddr``         in   12     byte address
``ahb_htrans``        in   2      transfer type
``ahb_hwrite``        in   1      1 for a write
``ahb_hsize``         in   3      transfer size, only 2 (word) accepted
``ahb_hwdata``        in   32     write data
``ahb_hready``        in   1      previous transfer complete
``ahb_hreadyout``     out  1      this slave's transfer complete
``ahb_hrdata``        out  32     read data
``ahb_hresp``         out  1      0 OKAY, 1 ERROR
====================  ===  =====  ==================================================

1.9 Scan ports
--------------

The scan ports are listed below. They are used in scan shift, in which
``scan_en`` is 1 and both clocks run at 10 ns. In functional mode ``scan_en``
is held at 0.

================  ===  =====  ========================================================
Port              Dir  Width  Description
================  ===  =====  ========================================================
``scan_en``       in   1      scan shift enable, also the clock gates' test enable
``scan_in``       in   39     chain inputs
``scan_out``      out  39     chain outputs
================  ===  =====  ========================================================

The chains are assigned as follows.

============  ==========  ==========================
Chains        Clock       Logic
============  ==========  ==========================
8b to 8b+7    core_clk    bank slice b (b = 0 to 3)
32 to 35      core_clk    port unit
36, 37        core_clk    top
38            fabric_clk  top
============  ==========  ==========================

2 Flits
=======

2.1 Request flit
----------------

A request flit is 128 bits wide. Its fields are listed below.

==========  =====  ===========================================================
Bits        Width  Field
==========  =====  ===========================================================
[63:0]      64     store data or FETCH_ADD operand, ignored by loads
[103:64]    40     byte address
[119:104]   16     return tag, copied to the response and never compared, so
                   requests of one port may share a tag
[123:120]   4      opcode (section 3.1)
[127:124]   4      reserved, ignored
==========  =====  ===========================================================

2.2 Response flit
-----------------

A response flit is 96 bits wide. Its fields are listed below.

==========  =====  ===========================================================
Bits        Width  Field
==========  =====  ===========================================================
[63:0]      64     data (section 3.3)
[79:64]     16     return tag of the request
[83:80]     4      status (section 3.2)
[87:84]     4      opcode of the request, as received
[95:88]     8      reserved, driven to 0
==========  =====  ===========================================================

3 Operations
============

3.1 Opcodes
-----------

Every request receives exactly one response, on the response port with the
number of the request port it arrived on. The opcodes and their effects are
listed below. "Waits for" names the full/empty state that a request needs
before it proceeds. A request that waits parks in the bank and is replayed
when the bit flips (section 8).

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

The full/empty bit is 1 for full. FETCH_ADD adds modulo 2\ :sup:`64`. The
plain operations (LOAD, STORE, FETCH_ADD) never read or change the full/empty
bit. Opcodes 7 to 15, and any request whose address bits [2:0] are not zero,
are answered with status ERROR and data 0 and have no effect.

A store is acknowledged once its write command has been issued to the bank's
DRAM queue.
Every request that the bank takes after the acknowledged store sees its data.

3.2 Status codes
----------------

The status codes of the response flit are listed below.

====  =================  =======================================================
Code  Name               Meaning
====  =================  =======================================================
0     OK                 done
1     NACK               not done and no effect, the requester retries (section 8.6)
2     ERROR              bad opcode or misaligned address, no effect
3     ECC_CORRECTED      done, with a single-bit error corrected
4     ECC_UNCORRECTABLE  uncorrectable error in the word (section 3.3)
5-15                     never sent
====  =================  =======================================================

3.3 Response data
-----------------

The data field of each response is set as follows.

========================================  ===========================================================
Response                                  Data
========================================  ===========================================================
LOAD, LOAD_FE, status OK                  the word
LOAD, LOAD_FE, status ECC_CORRECTED       the corrected word
LOAD, LOAD_FE, status ECC_UNCORRECTABLE   the 64 data bits returned by DRAM, unchanged
FETCH_ADD, status OK or ECC_CORRECTED     the old value, corrected
FETCH_ADD, status ECC_UNCORRECTABLE       the 64 data bits returned by DRAM, memory unchanged
STORE, STORE_EF, STORE_FULL, STORE_EMPTY  0
any NACK or ERROR                         0
========================================  ===========================================================

A FETCH_ADD that parked on a lock and is combined at the lock's return is
answered with its own old value and with the status of that return. Its old
value is the returned word plus the operands of the FETCH_ADDs answered before
it, the owner's included. A FETCH_ADD whose DRAM return is uncorrectable
writes the returned 72 bits back unchanged. It and every FETCH_ADD combined
with it on that word are answered with status ECC_UNCORRECTABLE and the
returned data, and a later LOAD of the word reports the same status. The
full/empty effect of a synchronizing request is decided in the bank before its
data returns, so the bit changes whatever the ECC status of the data.

4 Addressing
============

4.1 Bank hash
-------------

A word's bank is the XOR fold of its line address (address [39:6]) to two bits:

* bank[0] is the XOR of address bits 6, 8, 10 and so on up to 38,
* bank[1] is the XOR of address bits 7, 9, 11 and so on up to 39.

4.2 Bank-local key
------------------

Inside a bank and on the bank's DRAM ports a word is named by its 35-bit key
{address[39:8], address[5:3]}. Key bits [34:3] are the bank-local line number
and bits [2:0] the word in the 64-byte line. Address bits [7:6] are not part
of the key because the bank and the fold restore them: for bank b and key k,
address[39:8] is k[34:3], address[5:3] is k[2:0], address[2:0] is 0, and
address[7:6] is b XOR the fold of address[39:8] (bit 0 over the even bits 8
to 38, bit 1 over the odd bits 9 to 39). Metadata commands carry the line
number in [34:3] with [2:0] at 0.

The examples below follow from these rules.

================  ====  =============
Byte address      Bank  Key
================  ====  =============
0x00_0000_0000    0     0x0_0000_0000
0x00_0000_0040    1     0x0_0000_0000
0x00_0000_0080    2     0x0_0000_0000
0x00_0000_00C0    3     0x0_0000_0000
0x00_0000_0100    1     0x0_0000_0008
0x00_0000_0148    0     0x0_0000_0009
0x12_3456_78C0    1     0x0_91A2_B3C0
0xFF_FFFF_FFF8    3     0x7_FFFF_FFFF
================  ====  =============

5 SEC-DED code
==============

5.1 Code
--------

Data words travel from the port unit to DRAM and back as 72 bits
{check[7:0], data[63:0]} in a (72,64) Hsiao code. The column of data bit i is
an 8-bit value:

* for i = 0 to 55, the i-th value of weight 3 in increasing numeric order
  (0x07, 0x0B, 0x0D, 0x0E, 0x13 and so on, ending at 0xE0),
* for i = 56 to 63, the (i-56)-th value of weight 5 in increasing order:
  0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57.

Check bit j is the XOR of the data bits whose column has bit j set. Zero data
with check byte 0 is a codeword. The data bits that feed each check bit are
given below as 64-bit masks.

=========  ======================  ============
Check bit  Data mask               Data bits
=========  ======================  ============
0          0xDF04_2258_44B1_2CB7    28
1          0xEF08_44A8_8952_555B    28
2          0xF710_8931_1264_9A6D    28
3          0x7B21_11C2_2388_E38E    27
4          0xBD42_1E04_3C0F_03F0    27
5          0x3E83_E007_C00F_FC00    26
6          0xC0FC_0007_FFF0_0000    23
7          0x00FF_FFF8_0000_0000    21
=========  ======================  ============

5.2 Decoding
------------

The syndrome is the received check byte XOR the check byte recomputed from the
received data. It is decoded as follows.

=======================  ======================  =================
Syndrome                 Data returned           Status
=======================  ======================  =================
0                        as received             OK
equal to a data column   that data bit flipped   ECC_CORRECTED
weight 1                 as received             ECC_CORRECTED
any other value          as received             ECC_UNCORRECTABLE
=======================  ======================  =================

5.3 Check vectors
-----------------

The vectors below were computed from the definition and agree with the RTL
encoder in simulation.

=====================  ==========
Data                   Check byte
=====================  ==========
0x0000_0000_0000_0000  0x00
0x0000_0000_0000_0001  0x07
0x8000_0000_0000_0000  0x57
0xFFFF_FFFF_FFFF_FFFF  0xD8
0x0123_4567_89AB_CDEF  0x42
=====================  ==========

6 Credit links
==============

6.1 Credit counts
-----------------

Every request, response and DRAM channel is a credit link. A sender sends a
transfer only while it holds a credit, and a receiver never refuses a transfer
that had a credit. Valid and credit are active high and last one cycle per
transfer or per credit, and a credit pulse may come in every cycle. The
router and the DRAM controller may spend a credit from the cycle in which its
pulse is at the pins. The initial credit counts are listed below.

=====================  ===============  ===============  =================
Link                   Sender           Receiver         Sender's credits
=====================  ===============  ===============  =================
network request        router           controller       16 per port
network response       controller       router           16 per port
DRAM read command      controller       DRAM controller  16 per bank
DRAM write command     controller       DRAM controller  16 per bank
DRAM read return       DRAM controller  controller       8 per bank
=====================  ===============  ===============  =================

6.2 Start-up (rule D6)
----------------------

Each end of every credit link accepts transfers and credits from the first
cycle after its own reset ends. Only its sending waits. For 16 core cycles
after its reset ends, an end sends neither a transfer nor a credit, and it
then starts with the full credit count of the other end. The releases of the
core reset at the two ends of a link may differ by up to 8 core cycles, so
every end has left reset before the first transfer or credit reaches it.

The controller's reset ends in the first cycle in which its synchronized core
reset is released in the port unit and the bank slices. That is five core
edges after ``core_rst_n`` rises (two synchronizer flops, two retiming flops
and the reset register at each partition's pin). A flit that arrives during
the controller's quiet cycles is accepted, and its credit is returned once
the quiet cycles end.

6.3 Credit and round-trip budgets
---------------------------------

The router and the DRAM controller must meet the budgets below, counted in
core cycles at the block's pins. Within them the block runs at full rate,
and the replay-priority revision keeps its wake-to-replay bound (section
8.3). Beyond them the results stay correct, but the rate falls and a wake
waits for each cycle that the partner is late.

===================  ===============  ==============================================  ==========
Budget               Partner          Counted                                         Cycles
===================  ===============  ==============================================  ==========
request credit       router           from a request credit to the flit that          12
                                      spends it
response credit      router           from a response flit to the credit that it      13
                                      returns
DRAM command credit  DRAM controller  from a read or write command to the credit      10
                                      that it returns
DRAM return credit   DRAM controller  from a return credit pulse to the return that   4
                                      spends it
DRAM round trip      DRAM controller  from a read command to its return, as in        64 (53 ns)
                                      section 7.3
===================  ===============  ==============================================  ==========

The request credit serves the rate alone. The specification derives the
budgets of the request, response, DRAM command and DRAM return credits as
the partner's share of each credit loop, and sizes the read tracker for the
round trip (its sections 10.3 and 10.4).

7 DRAM channels
===============

7.1 Commands and returns
------------------------

Each bank issues at most one read command and one write command per cycle, on
separate channels. Data commands carry a word key and 72-bit data. Metadata
commands (``meta`` at 1) carry a line number and move the line's full/empty
byte in data bits [7:0], with bit w for word w and the other data bits at 0.
The DRAM controller answers every read with exactly one return carrying the
read's identifier. Returns may come in any order. The controller reuses an
identifier only after its return has arrived.

7.2 Ordering kept by the DRAM controller
----------------------------------------

The DRAM controller must keep the following order within each bank queue.

* Commands to one address (one word key, or one line's metadata) take effect
  in the order of the cycles in which they were issued at the pins, across the
  read and write channels.
* A write and a read to one address issued in the same cycle take effect with
  the write first.
* A read returns the data of the last write to its address that took effect
  before it.

No order is required between different addresses or between banks. After
power-up the metadata of every line is whatever the DRAM holds. The
testbench's DRAM model starts with every full/empty byte at 0 (all empty) and
every word at 0 with check byte 0.

7.3 Round trip
--------------

The loaded read round trip is counted from the cycle in which a read command
is valid at the pins to the cycle in which its return is valid at the pins,
leaving out cycles in which the DRAM controller holds no return credit. Its
budget is given in section 6.3. Results are correct at any round trip. The
throughput that a bank sustains at that budget is derived in the
specification's section on sizes and margins.

8 Order and concurrency
=======================

8.1 General rule
----------------

Each bank handles its requests one at a time in the order in which they pass
its entry mux. A request takes effect when the bank decides that it proceeds,
and every outcome equals that of executing the requests one at a time in the
order of those decisions. A parked request takes its effect when it is
replayed and proceeds. Requests from one port to one bank reach the entry mux
in arrival order. Between different ports, and between different banks, the
order is free. A requester that needs two of its own requests to one word to
take effect in order waits for the first response before sending the second,
because a request that parks can be overtaken. Rules D1 to D5 are given in
the specification's section 2.2 and rule D6 in its section 6.3.

8.2 Requests that meet
----------------------

The outcome of each case in which requests meet on one word, line or resource
is given below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Same word from two ports in one cycle
     - Both go to one bank. The request crossbar passes one of them first, and
       which one is free. Each is then handled by the general rule and
       answered once.
   * - STORE then LOAD on one word, from one port
     - They pass the entry mux in order. If neither parks, the LOAD returns
       the STORE's data. If the STORE parks on a FETCH_ADD lock, their order
       is free. Once the STORE has been acknowledged, every later LOAD returns
       its data or a later value.
   * - Two FETCH_ADDs to one word
     - Both are applied, in entry-mux order. The first returns the old value v
       and the second v + a1, and the word ends at v + a1 + a2. A FETCH_ADD
       that meets a lock parks on the word's LOCK list. At the lock's return
       the FETCH_ADDs at the head of that list, up to the first other
       request, are combined and answered in list order, and one sum is
       written. Two FETCH_ADDs from different ports in one cycle take either
       order.
   * - A flip and a park in adjacent cycles
     - A request that parks before the flip in the bank's order is woken by
       it, also when it is only one or two cycles ahead. A request that passes
       the entry mux after the flip sees the new bit.
   * - A fill and a request to the same line
     - A synchronizing request decided before the fill installs the line parks
       on the fill and is replayed after it, in arrival order. One decided
       after the install hits the line. The order between the fill's waiters
       and requests that arrive after the install is free. Plain operations do
       not use the tag cache and are not affected.
   * - A request to a word that is locked or has a LOCK list
     - Every new request, plain ones included, parks at the tail of the LOCK
       list, also after the lock has been released while waiters of the list
       remain. The list replays one waiter at a time in arrival order.
   * - A lock release and a request (rule D4)
     - The release takes effect in the cycle in which the sum write is issued
       to DRAM, at one point in the bank's order. A request that passes the
       entry mux after it sees the word unlocked. A request that saw the lock
       and parks on it is replayed by that release.
   * - A woken waiter meets a lock or a miss (rule D1)
     - It keeps its place at the head of its own list and is woken again by
       the next lock release or when the line's fill installs.
   * - A second flip while a waiter is being replayed (rule D5)
     - The waiter is replayed once and answered once. The second flip is kept
       as a pending wake.
   * - A woken waiter and later requests to its bank
     - In the base revision later requests pass the entry mux ahead of the
       waiter for as long as they come. In the replay-priority revision at
       most seven pass between the flip and the waiter (section 8.8).
   * - NACK
     - See section 8.6.
   * - Response credits withheld
     - See section 8.7.
   * - AHB access during a core reset
     - See section 11.

8.3 Wake-to-replay latency
--------------------------

The wake-to-replay latency is counted in core cycles. Cycle 0 is the cycle in
which the request that flips the word is in the decision stage (S3), and the
count ends with the cycle in which the first waiter of the woken kind passes
the entry mux (S1). Every cycle in between is counted. Its limit is 7 cycles.
The latency of each revision is listed below.

================  ===============================================  ==============
Revision          Traffic at the bank                              Latency
================  ===============================================  ==============
both              neither new input nor a fill return competes     2
base              new input or fill returns compete                2, and one more
                                                                   for each cycle
                                                                   they win
replay priority   new input in every cycle, fill returns and sum   at most 7
                  writes competing
================  ===============================================  ==============

The base revision meets the limit only while no new input or fill return
competes. The replay-priority figure holds while the router and the DRAM
controller keep the budgets of section 6.3, for a wake that the bank
confirms, as the specification's section 9.3 derives. Section 8.8 gives the
rule as seen at the ports.

8.4 Tag-cache decision latency
------------------------------

The tag-cache decision latency is counted from the cycle in which a request is
in the bank's input register (S0, cycle 0) to the cycle of its proceed, park
or NACK decision (S3), for a request that passes the entry mux in its first
cycle in S0. It is 3 cycles, against a limit of 5. Cycles in which a request
waits in the input buffer behind a fill return, a replay or a missing credit
are not counted, because they depend on the traffic and not on the tag cache.

8.5 Waiter order
----------------

Waiters of one kind on one word are served first in, first out. A synchronizing
request proceeds only if its bit is right and no waiter of its own kind is
parked on the word. A woken waiter that finds its bit wrong again stays at the
head of its list and is not NACKed.

8.6 NACK
--------

A request that must park is NACKed when the wait table or the waiter lists
have no room for it. Its response carries data 0, and the requester retries
with a new request, which is counted again. A NACK can overtake the responses
of earlier requests. One wait-table entry and one waiter slot are kept for
parks on a line fill and for the fills that replayed heads start (rule D2).
The cases that can give a NACK are listed below with the free entries and
free slots that each needs. A request that needs neither a new entry nor a
new slot is never NACKed.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Case
     - Free entries
     - Free slots
     - State after
   * - New request that parks on a FULL, EMPTY or LOCK list
     - 2, if it starts the list
     - 2
     - unchanged
   * - New synchronizing request that parks on its line's fill
     - 1, if it starts the FILL list
     - 1
     - unchanged
   * - Waiter replayed from a FILL or LOCK list that must move to its word's
       FULL or EMPTY list
     - 2, if it starts the list
     - 1 besides its own
     - waiter removed
   * - Replayed head whose line misses and has no FILL entry
     - 1
     - none
     - waiter removed

A NACK of a new request changes no state. A NACKed replay is taken out of its
list, its slot is freed, and the next waiter of its list is woken. Which
waiter of a fill is NACKed when the table fills during that fill's replays
depends on the timing and is free. A moving waiter with no other slot free
is NACKed, as the third case gives (specification, section 2.4).

8.7 Response credits withheld
-----------------------------

While the router withholds the credits of one response port, the responses
for that port collect in the port unit's response buffers and then in the
banks' response queues. A bank passes a request at its entry mux only with a
response slot reserved, and grants DRAM return credits only from free slots,
so no response and no DRAM return is lost. Once the buffers are full the banks
stop taking requests, and traffic for the other ports waits too. Every request
is answered once the credits return. The router must therefore return response
credits whatever the state of its request path.

8.8 Replay-priority revision
----------------------------

The replay-priority revision changes the order at a bank's entry mux, and no
port, width, credit count or transfer. A replay that has lost the entry mux
four times in a row, or whose replay path holds three waiters, goes first,
and the bank's input buffer waits while it does. The specification's
section 9 gives the rule.

The request credit of a slice (``req_credit``, seen by the port unit) keeps
its timing, counted from the cycle t in which a request is valid at the
slice's pins, as listed below.

===================================================  ====================
Event                                                Cycle
===================================================  ====================
request valid at the slice's pins (``req_valid``)     t
request in the slice's input register                t + 1
earliest pass of the entry mux                       t + 2
credit pulse at the slice's pins (``req_credit``)    one after the pass,
                                                     t + 3 at the earliest
===================================================  ====================

The pass waits for older requests of the input buffer, for the resources of
the request and for fill returns in both revisions, and in the
replay-priority revision also for every cycle in which a replay is forced. No
credit pulse follows a cycle of a forced replay. The credit links are
compared below.

=====================  =======  ================================================
Link                   Credits  Replay-priority revision
=====================  =======  ================================================
port unit to bank      8        count and pulse timing unchanged, pulses
                                delayed by forced replays
network request        16       unchanged, returned by the port unit from its
                                own buffers, so later while they hold requests
                                for a slice that replays
network response       16       unchanged
bank to port unit      16       unchanged
DRAM read and write    16       unchanged
DRAM read return       8        unchanged
=====================  =======  ================================================

The order rules of section 8.1 hold in both revisions. The replay-priority
revision bounds how far requests overtake a woken waiter, as listed below.
Let R be a request that flips a word, and W the first waiter that R wakes.

.. list-table::
   :header-rows: 1
   :widths: 34 28 38

   * - Item
     - Base revision
     - Replay-priority revision
   * - Requests and fill returns that pass the bank's entry mux after R and
       before W
     - any number
     - at most seven
   * - A request from R's port to R's bank that follows R by eight or more
       requests of that port
     - decided before or after W
     - decided after W
   * - Responses of one bank while a replay is forced
     - DRAM returns and fetch-and-add answers in turn, ahead of pipeline
       responses while the bank has more than four free response slots
     - pipeline responses go first

The bound holds while W's line stays in the tag cache, within the budgets of
section 6.3, and for a wake that the bank confirms. Every wake is
confirmed unless flips come in five or more consecutive cycles and a forced
replay lacks a credit, slot or tracker entry among them.

The two revisions have the same ports and identifier register. They are told
apart by the case below, sent from one port to one bank with W parked first.

======  ===============================  =======================================
Order   Request                          Response
======  ===============================  =======================================
1       LOAD_FE to word w, empty, its    parks as W
        line in the tag cache
2       STORE_EF to w, value v           OK, flips w to full (R)
3-9     seven requests to other words
        of the same bank
10      STORE_FULL to w, value u         OK
======  ===============================  =======================================

The replay-priority revision answers W with v. The base revision answers W
with v or u, and with u when new input reaches the bank in every cycle from
R on, because W then replays only after the stream.

9 AHB-Lite registers
====================

9.1 Transfers
-------------

The registers are 32 bits wide and are decoded from ``ahb_haddr[11:2]``.
Only word transfers (``ahb_hsize`` 2) are accepted. A NONSEQ or SEQ transfer
of another size receives the two-cycle ERROR response and has no effect. IDLE
and BUSY transfers receive a zero-wait OKAY. Unmapped addresses read 0 with
OKAY, and writes to read-only registers and to unmapped addresses are ignored.
Reads of ERR_STATUS, ERR_ADDR_LO, ERR_ADDR_HI and the counters, and writes of
CTRL, cross to the core clock by request and acknowledge. The transfer is held
with ``ahb_hreadyout`` low until the value has crossed. Reads of ID and CTRL
complete without wait states.

9.2 Register map
----------------

The registers are listed below. Offsets are byte addresses.

===========================  ===========  ======  ==========  =======================================
Offset                       Name         Access  Reset       Contents
===========================  ===========  ======  ==========  =======================================
0x000                        ID           RO      0x46454D43  block identifier ("FEMC")
0x004                        CTRL         RW      0x00000001  control (section 9.3)
0x008                        ERR_STATUS   RO      0x00000000  error capture status (section 9.4)
0x00C                        ERR_ADDR_LO  RO      0x00000000  byte address [31:0] of the captured error
0x010                        ERR_ADDR_HI  RO      0x00000000  byte address [39:32] in [7:0]
0x100 + 0x40 b + 4 c         COUNTER      RO      0x00000000  counter c of bank b (section 9.5)
===========================  ===========  ======  ==========  =======================================

9.3 CTRL
--------

The fields of CTRL are listed below. Bits [31:3] read 0.

====  ===========  ======  =====  ==================================================
Bit   Field        Access  Reset  Description
====  ===========  ======  =====  ==================================================
0     COUNT_EN     RW      1      counters and high-water marks update while 1
1     COUNT_CLEAR  W1      0      writing 1 clears every counter and high-water mark
2     ERR_RELEASE  W1      0      writing 1 releases the error capture
====  ===========  ======  =====  ==================================================

COUNT_CLEAR and ERR_RELEASE read 0. COUNT_CLEAR acts whatever the value of
COUNT_EN, also when the same write sets COUNT_EN to 0. CTRL reads the value
last written on the fabric side. The core side holds its own copy of COUNT_EN,
which takes the fabric value with each CTRL write. A reset of either domain
alone resets only its own copy, so after such a reset software writes CTRL
again.

9.4 Error capture
-----------------

The error capture holds the first ECC event (corrected or uncorrectable) after
reset or after ERR_RELEASE, with its bank and byte address, until the next
ERR_RELEASE. The fields of ERR_STATUS are listed below. The other bits read 0.

=====  =============  =================================================
Bits   Field          Description
=====  =============  =================================================
0      VALID          an event is captured
1      UNCORRECTABLE  the captured event was uncorrectable
5:4    BANK           bank of the captured word
=====  =============  =================================================

An ECC event is a response whose status is ECC_CORRECTED or
ECC_UNCORRECTABLE once the port unit has checked it. The event is counted and
captured when the port unit checks the response, before the response leaves,
and a bank's events are taken in the order of its checks. If events of
several banks are checked in one cycle, the one of the lowest-numbered bank
is captured.

9.5 Counters
------------

Each bank b has eleven counters, at offset 0x100 + 0x40 b + 4 c. Offsets with
c from 11 to 15 are unmapped. The counters are listed below.

==  =================  ======================================================================
c   Name               Counts
==  =================  ======================================================================
0   PLAIN              LOAD and STORE requests
1   SYNC               LOAD_FE, STORE_EF, STORE_FULL and STORE_EMPTY requests
2   FETCH_ADD          FETCH_ADD requests
3   ERROR              requests answered with ERROR
4   PARK               requests placed on a waiter list, and waiters moved to another list
5   WAKE               flips that find a waiter of the kind that the new value satisfies
6   NACK               responses with status NACK
7   FILL               line fills started (metadata reads issued)
8   ECC_CORRECTED      responses of the bank's words with status ECC_CORRECTED
9   ECC_UNCORRECTABLE  responses of the bank's words with status ECC_UNCORRECTABLE
10  WAIT_HIGH          high-water mark of the wait-table entries in use
==  =================  ======================================================================

Counters are 32 bits wide, wrap, run on the core clock and update while
COUNT_EN is 1. A request is counted once, in the cycle its bank first decides
it, so replays are not counted again as requests and a retried request is
counted again. A request answered with ERROR is counted by ERROR alone. A
waiter that stays at the head of its list after a replay is not counted again
by PARK, and a FETCH_ADD combined at a lock's return is not counted by WAKE. A
read returns a snapshot of the counter taken during the transfer.

10 Idle outputs
===============

While a valid output is low, every field that it qualifies is driven to 0:
the response flits, and the DRAM address, identifier, data and metadata flag.
Every output bit is therefore defined in every cycle, and the testbench checks
idle outputs too. The same rule holds at the partition ports.

11 Resets
=========

11.1 Each domain alone
----------------------

The two domains can be reset separately. What a reset of each domain alone
does is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Logic
     - Core reset alone
     - Fabric reset alone
   * - Requests in flight
     - Dropped without a response. The router is reset with the core domain.
     - Unaffected.
   * - Tag cache, wait table, waiter lists, read tracker, buffers
     - Cleared. The tag cache is empty in the first cycle after reset.
     - Unaffected.
   * - Full/empty bits
     - Cached bits not yet written back are lost. DRAM keeps the last
       written-back byte of each line.
     - Unaffected.
   * - DRAM queues
     - The DRAM controller's bank queues are reset with the core domain, so
       writes still queued, acknowledged ones included, may be lost.
     - Unaffected.
   * - Counters and error capture
     - Cleared. The core copy of COUNT_EN is set to 1.
     - Unaffected.
   * - Bridge
     - Core side idle.
     - Fabric side idle.
   * - AHB-Lite side
     - A transfer that needs the core side, in flight or started during the
       reset, completes with OKAY and read data 0. A CTRL write then has no
       effect on the core side. A read whose acknowledge the core side raised
       before its reset took effect, at the fifth rising core edge after
       ``core_rst_n`` falls, can instead complete with its pre-reset data.
     - Returns to idle. CTRL is reset to 0x1.
   * - Credit links
     - Nothing accepted during reset. Transfers accepted from the first cycle
       after it, and nothing sent for 16 cycles (section 6.2).
     - Unaffected.

The bridge returns to idle on both sides without a spurious transfer. A CTRL
write in flight when a fabric reset starts either takes effect on the core
side or is lost, and which one is free. The one exception is a CTRL write
whose address phase ends at the first rising fabric edge after
``fabric_rst_n`` falls (or the second, when the synchronizer takes a cycle
more), while the reset has not yet reached the block's flops. The
block then takes ``ahb_hwdata`` at the next edge, and a master that
abandons its data phase in reset leaves the core side a CTRL write of the
value on the data lines (0 from a master that clears them). A chip that can
start a fabric reset during a CTRL write writes CTRL again after it.

11.2 Ports during reset
-----------------------

No port accepts a transfer while the logic behind it is in reset.

* On the network and DRAM ports the controller ignores any transfer or
  credit presented while its core domain is in reset, which breaks the
  start-up rule. From the first cycle after its reset ends it accepts them,
  and it sends its first credit or transfer 16 cycles later (section 6.2).
* On the AHB-Lite port ``ahb_hreadyout`` is low while the fabric side is in
  reset, so a transfer presented then waits. ``ahb_hreadyout`` rises at the
  third rising fabric edge after ``fabric_rst_n`` rises, and a transfer
  presented while it is high is accepted.
* During reset every valid and credit output is low, and every qualified field
  is 0 (section 10).

A reset of either domain is held for at least 16 cycles of its own clock with
that clock running, because every flop resets synchronously after the
two-flop synchronizer.

12 Partition ports
==================

12.1 Bank slice
---------------

The ports of ``femc_bank`` are listed below. The port unit drives and takes
the same request and response signals as ``bank<b>_req_*`` and
``bank<b>_rsp_*``, and the top joins the DRAM signals to ``dram_rd<b>_*``,
``dram_wr<b>_*`` and ``dram_ret<b>_*``. Every port is registered beside its
pin, and the rule of section 10 holds for every output.

===================  ===  =====  ============================================================
Port                 Dir  Width  Description
===================  ===  =====  ============================================================
``clk``              in   1      core clock
``rst_n``            in   1      synchronized core reset, registered at the pin
``scan_en``          in   1      scan shift enable
``scan_in``          in   8      chain inputs
``scan_out``         out  8      chain outputs
``req_valid``        in   1      a request is present
``req_opcode``       in   4      opcode as received
``req_key``          in   35     bank-local word key (section 4.2)
``req_data``         in   72     {check[7:0], data[63:0]}
``req_tag``          in   16     return tag
``req_port``         in   2      network port of the request
``req_error``        in   1      bad opcode or misaligned address, answered with ERROR
``req_credit``       out  1      one pulse returns one input-buffer entry, 8 credits at reset
``rsp_valid``        out  1      a response is present
``rsp_data``         out  72     raw DRAM word {check, data} when ``rsp_check`` is 1, else
                                 data in [63:0], with [71:64] free
``rsp_tag``          out  16     return tag
``rsp_port``         out  2      network port of the response
``rsp_opcode``       out  4      opcode of the request
``rsp_status``       out  3      status (section 3.2), before the port unit's check
``rsp_key``          out  35     word key of every response, for the ECC events
``rsp_check``        out  1      the port unit checks and corrects ``rsp_data``
``rsp_credit``       in   1      one pulse returns one response credit, 16 credits at reset
``dram_rd_*``        out  43     read command as in section 1.5, credit in
``dram_wr_*``        out  109    write command as in section 1.6, credit in
``dram_ret_*``       in   79     read return as in section 1.7, credit out
``ev_plain`` to      out  8      one-cycle event strobes, one for each of counters 0 to 7
``ev_fill``                      (section 9.5), low during reset
``ev_wait_used``     out  8      wait-table entries in use, every cycle, 0 during reset
===================  ===  =====  ============================================================

12.2 Port unit events
---------------------

The port unit reports ECC events to the top on the ports below. The port unit
and top chapter gives their timing.

=========================  ===  =====  ====================================================
Port                       Dir  Width  Description
=========================  ===  =====  ====================================================
``ev_ecc_corrected``       out  4      a response of bank b is checked with status 3
``ev_ecc_uncorrectable``   out  4      a response of bank b is checked with status 4
``ev_ecc_key``             out  140    word key of that response, bits [35b+34:35b]
=========================  ===  =====  ====================================================
