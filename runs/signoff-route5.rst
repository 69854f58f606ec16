.. ===========================================================================
.. signoff-route5.rst : whole sign-off runs of bank-route-5, port-route-4, top-route-5
.. ===========================================================================

=================================================
Whole sign-off runs after the pin buffer changes
=================================================

Excerpts of the sign-off command's output for the slice (bank-route-5,
``-j 3``), the port unit (port-route-4, ``-j 4``) and the top (top-route-5,
``-j 4``), each run alone or beside one partition run, with ``--record``.
Lines are copied from the command's output; notes are left out.

Slice (``femc_bank``)
---------------------

The slice passed every check. Its figures: setup slack +0.7 ps, hold
+8.7 ps, 93.0 mW, static drop 0.65%, mutants 27 of 30 and 18 of 20.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 82 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  placement    4 of 4 items passed, 359 s
    PASS  lvs          7 of 7 items passed, 379 s
    PASS  equiv        6 of 6 items passed, 424 s
    PASS  crossings    2 of 2 items passed, 1085 s
    PASS  macros       11 of 11 items passed, 1277 s
    PASS  electrical   13 of 13 items passed, 1535 s
    PASS  parasitics   3 of 3 items passed, 1537 s
    PASS  slack        36 of 36 items passed, 1543 s
    PASS  corners      11 of 11 items passed, 1543 s
    PASS  bench        15 of 15 items passed, 1827 s
    PASS  rtl          7 of 7 items passed, 2108 s
    PASS  coverage     3 of 3 items passed, 2325 s
    PASS  routing      6 of 6 items passed, 2522 s
    PASS  power        3 of 3 items passed, 2686 s
    PASS  ir           2 of 2 items passed, 2881 s
    PASS  exceptions   3 of 3 items passed, 3093 s
    PASS  constrained  19 of 19 items passed, 3094 s
    PASS  clocks       10 of 10 items passed, 3094 s
    PASS  sdc          20 of 20 items passed, 3095 s
    PASS  gatesim      24 of 24 items passed, 3421 s
    PASS  drc          3 of 3 items passed, 3527 s
    PASS  mutants      2 of 2 items passed, 4028 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS femc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Port unit (``femc_port``)
-------------------------

The port unit passed every check. Its figures: setup slack +27.6 ps, hold
+2.0 ps, 16.9 mW, static drop 0.30%, mutants 29 of 30 and 19 of 20.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  lvs          7 of 7 items passed, 182 s
    PASS  grid         7 of 7 items passed, 199 s
    PASS  crossings    2 of 2 items passed, 417 s
    PASS  equiv        5 of 5 items passed, 592 s
    PASS  routing      6 of 6 items passed, 878 s
    PASS  parasitics   3 of 3 items passed, 937 s
    PASS  electrical   13 of 13 items passed, 938 s
    PASS  slack        30 of 30 items passed, 939 s
    PASS  corners      11 of 11 items passed, 939 s
    PASS  coverage     3 of 3 items passed, 1041 s
    PASS  bench        15 of 15 items passed, 1125 s
    PASS  rtl          6 of 6 items passed, 1234 s
    PASS  power        3 of 3 items passed, 1268 s
    PASS  ir           2 of 2 items passed, 1576 s
    PASS  drc          3 of 3 items passed, 1734 s
    PASS  gatesim      24 of 24 items passed, 1752 s
    PASS  mutants      2 of 2 items passed, 1954 s
    PASS  exceptions   3 of 3 items passed, 2672 s
    PASS  clocks       10 of 10 items passed, 2672 s
    PASS  constrained  19 of 19 items passed, 2673 s
    PASS  sdc          20 of 20 items passed, 2674 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS femc_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top (``femc``)
--------------

The top's run took 8,107 s, most of it in the drc check. It ended OPEN:
every check passed but ``slack``, ``electrical`` and ``ir``, whose failing
items are all listed in ``signoff/pending`` (the failing lines are cut at
160 characters). Its mutant check caught 26 of 30 and 16 of 20.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  placement    4 of 4 items passed, 61 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  crossings    9 of 9 items passed, 152 s
    PASS  parasitics   3 of 3 items passed, 267 s
    OPEN  electrical   12 of 13 items passed, 268 s
            fail port_buffers: 1848 ports meet logic with no buffer or pad between: dram_rd0_addr[0], dram_rd0_addr[10], dram_rd0_addr[11], dram_rd0_addr[12], dram_
    OPEN  slack        35 of 36 items passed, 268 s
            fail setup/func/SS: -0.009194 ns (at least 0), dram_ret3_id[4] to u_bank3/dram_ret_id[4]; 34 of 5823 endpoints miss, by 0.1667 ns in all [open: setup -9
    PASS  corners      11 of 11 items passed, 284 s
    PASS  grid         7 of 7 items passed, 462 s
    PASS  rtl          6 of 6 items passed, 726 s
    PASS  clocks       13 of 13 items passed, 783 s
    PASS  constrained  19 of 19 items passed, 806 s
    PASS  exceptions   3 of 3 items passed, 810 s
    PASS  sdc          23 of 23 items passed, 819 s
    PASS  bench        16 of 16 items passed, 822 s
    PASS  gatesim      24 of 24 items passed, 845 s
    PASS  macros       11 of 11 items passed, 852 s
    PASS  power        4 of 4 items passed, 854 s
    PASS  routing      6 of 6 items passed, 887 s
    PASS  coverage     4 of 4 items passed, 898 s
    OPEN  ir           0 of 2 items passed, 954 s
            fail drop/VDD: 2.1799 % (at most 1.5), 15.3 mV at u_bank0 (183.845, 49.054) [open: tool: the check gives each hardened partition one supply node, so the
            fail drop/VSS: 2.343 % (at most 1.5), 16.4 mV at u_bank0 (184.091, 49.053) [open: tool: as drop/VDD, 2.34% (16.4 mV) at u_bank0 (184.091, 49.053) um, th
    PASS  lvs          7 of 7 items passed, 2125 s
    PASS  mutants      2 of 2 items passed, 4454 s
    PASS  drc          3 of 3 items passed, 8107 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN femc (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
