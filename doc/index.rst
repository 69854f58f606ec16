============
Liphook-FEMC
============

Liphook-FEMC is the full/empty-bit synchronizing memory controller for one
memory channel of the graph-analytics processor, closed on ASAP7 at 1.2 GHz.
It takes requests from four network ports, keeps a full/empty bit for every
64-bit word, parks synchronizing requests until their bit is right, executes
fetch-and-add, and passes data traffic to the DRAM controller through one
queue for each of its four banks.

The documents are listed below in reading order.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chapter
     - Contents
   * - Specification
     - the design, its operations and ordering rules, levels, clocks, scan,
       floorplan, the replay-priority revision, and the main sizes and margins
   * - Interface
     - ports, flits, opcodes, addressing, SEC-DED code, credit links, DRAM
       channels, registers, resets, and the outcome wherever requests meet
   * - Bank slice
     - the full/empty pipeline, tag cache, wait table and waiter lists
   * - Port unit and top
     - the port unit, register block, bridge and reset network
   * - Protocol models
     - the message and pipeline models, their scope and results
   * - Verification
     - the testbench, reference model and runs
   * - Constraints
     - clocks, modes, port budgets and timing exceptions
   * - Floorplan
     - outline, partitions, pins, macros and power grid
   * - Integration notes
     - what the chip provides around the block, and the hand-off views
   * - Design review
     - the findings of the plan's reviews and the tests that cover them

.. toctree::
   :maxdepth: 2

   specification
   interface
   bank
   port_and_top
   models
   verification
   constraints
   floorplan
   integration
   design_review
