.. ===========================================================================
.. signoff-freeze.rst : whole sign-off runs at RTL freeze (excerpts)
.. ===========================================================================

=======================================
Whole sign-off runs at RTL freeze
=======================================

Excerpts of the sign-off command's output for the runs bank-route-3,
port-route-3 and top-route-3, each with ``-j 4`` on the routed build of
the revision of RTL freeze. Lines are copied from the command's output;
passed notes are left out.

Slice (``femc_bank``, with ``--record``)
----------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  placement    4 of 4 items passed, 62 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  lvs          7 of 7 items passed, 604 s
    PASS  equiv        6 of 6 items passed, 726 s
    PASS  bench        15 of 15 items passed, 726 s
    PASS  macros       11 of 11 items passed, 730 s
    PASS  crossings    2 of 2 items passed, 846 s
    PASS  electrical   13 of 13 items passed, 937 s
    PASS  parasitics   3 of 3 items passed, 937 s
    PASS  slack        36 of 36 items passed, 940 s
    PASS  corners      11 of 11 items passed, 940 s
    PASS  coverage     3 of 3 items passed, 1248 s
    PASS  rtl          7 of 7 items passed, 1519 s
    PASS  routing      6 of 6 items passed, 1785 s
    PASS  exceptions   3 of 3 items passed, 1956 s
    PASS  constrained  19 of 19 items passed, 1956 s
    PASS  clocks       10 of 10 items passed, 1957 s
    PASS  sdc          20 of 20 items passed, 1957 s
    PASS  gatesim      24 of 24 items passed, 2776 s
    PASS  drc          3 of 3 items passed, 2807 s
    PASS  power        3 of 3 items passed, 2846 s
    PASS  ir           2 of 2 items passed, 2978 s
    FAIL  mutants      2 of 3 items passed, 3230 s
            fail pending/all: nothing fails under the pending row femc_bank:mutants:all: remove the row
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL femc_bank (not signed off): 26 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Port unit (``femc_port``)
--------------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 33 s
    PASS  placement    4 of 4 items passed, 39 s
    FAIL  structure    5 of 6 items passed, 49 s
            fail unread_input: 16 unread inputs not listed under [[allow]] what = "unread_input": net_req0_flit[124], net_req0_flit[125], net_req0_flit[126], net_req0_flit[127], net_req1_flit[124] and 11 more
    PASS  design       14 of 14 items passed, 116 s
    PASS  crossings    2 of 2 items passed, 140 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  equiv        5 of 5 items passed, 280 s
    PASS  electrical   13 of 13 items passed, 802 s
    PASS  parasitics   3 of 3 items passed, 804 s
    PASS  slack        30 of 30 items passed, 809 s
    PASS  corners      11 of 11 items passed, 809 s
    PASS  rtl          6 of 6 items passed, 886 s
    PASS  coverage     3 of 3 items passed, 1119 s
    PASS  bench        15 of 15 items passed, 1276 s
    PASS  power        3 of 3 items passed, 1430 s
    PASS  ir           2 of 2 items passed, 1801 s
    PASS  routing      6 of 6 items passed, 1929 s
    PASS  drc          3 of 3 items passed, 2153 s
    PASS  gatesim      24 of 24 items passed, 2170 s
    PASS  mutants      2 of 2 items passed, 2377 s
    PASS  exceptions   3 of 3 items passed, 2634 s
    PASS  clocks       10 of 10 items passed, 2635 s
    PASS  constrained  19 of 19 items passed, 2635 s
    PASS  sdc          20 of 20 items passed, 2636 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for femc_port: run once with --record, and commit it
    SIGNOFF FAIL femc_port (not signed off): 25 passed; failed: structure, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top (``femc``), first run
--------------------------

The first whole run of the top was killed by the machine's out-of-memory
handler while another whole run shared the machine; it printed no verdict.
The checks it had finished are below. A run of its own followed.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 34 s
    FAIL  structure    5 of 6 items passed, 36 s
            fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_htrans[0], ahb_hwdata[10], ahb_hwdata[11] and 27 more
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 77 s
    PASS  placement    4 of 4 items passed, 134 s
    FAIL  crossings    1 of 2 items passed, 153 s
            fail unlisted/func: 87 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset_sync.stage1 (core_clk), fabric_rst_n (asynchronous) to u_fabric_reset_sync.stage1 (fabric_clk), scan_in[35] (asynchronous) to u_port.scan_in[3] (core_clk) and 7 more. Mend the design, or list them (drafts in /var/cache/femc/build/signoff/femc/crossings/unlisted.toml)
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  grid         7 of 7 items passed, 269 s
    PASS  parasitics   3 of 3 items passed, 894 s
    PASS  rtl          6 of 6 items passed, 895 s
    FAIL  electrical   6 of 13 items passed, 925 s
            fail slew/func/SS: 204 pins over; worst u_port/net_rsp0_flit[65] 0.8387 ns (at most 0.32), u_port/net_rsp0_flit[33] 0.7193 ns (at most 0.32)
            fail slew/func/TT: 164 pins over; worst u_port/net_rsp0_flit[65] 0.8066 ns (at most 0.32), u_port/net_rsp0_flit[39] 0.6916 ns (at most 0.32)
            fail slew/func/FF: 158 pins over; worst u_port/net_rsp0_flit[65] 0.7886 ns (at most 0.32), u_port/net_rsp0_flit[39] 0.676 ns (at most 0.32)
            fail slew/shift/SS: 204 pins over; worst u_port/net_rsp0_flit[65] 0.8387 ns (at most 0.32), u_port/net_rsp0_flit[33] 0.7193 ns (at most 0.32)
            fail slew/shift/TT: 164 pins over; worst u_port/net_rsp0_flit[65] 0.8066 ns (at most 0.32), u_port/net_rsp0_flit[39] 0.6916 ns (at most 0.32)
            fail slew/shift/FF: 158 pins over; worst u_port/net_rsp0_flit[65] 0.7886 ns (at most 0.32), u_port/net_rsp0_flit[39] 0.676 ns (at most 0.32)
            fail port_buffers: 1783 ports meet logic with no buffer or pad between: ahb_haddr[10], ahb_haddr[11], ahb_haddr[2], ahb_haddr[3], ahb_haddr[4] and 1778 more
    PASS  slack        36 of 36 items passed, 926 s
    PASS  corners      11 of 11 items passed, 930 s
    PASS  power        4 of 4 items passed, 981 s
    PASS  routing      6 of 6 items passed, 982 s
    PASS  coverage     4 of 4 items passed, 1005 s
    PASS  bench        16 of 16 items passed, 1105 s
    PASS  macros       11 of 11 items passed, 1108 s
    PASS  gatesim      24 of 24 items passed, 1235 s
    PASS  clocks       13 of 13 items passed, 1446 s
    PASS  constrained  19 of 19 items passed, 1450 s
    PASS  exceptions   3 of 3 items passed, 1459 s
    FAIL  ir           0 of 2 items passed, 1460 s
            fail drop/VDD: 2.1763 % (at most 1.5), 15.2 mV at u_bank0 (183.845, 49.054)
            fail drop/VSS: 2.3393 % (at most 1.5), 16.4 mV at u_bank0 (184.091, 49.053)
    PASS  sdc          23 of 23 items passed, 1464 s

Top (``femc``), run of its own
-------------------------------

Checks finished when these excerpts were taken; the drc check was still
running and no verdict had been printed. Structure and crossings were
then listed in the configuration (a run of those two checks passes).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 26 s
    FAIL  structure    5 of 6 items passed, 30 s
            fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": ahb_haddr[0], ahb_haddr[1], ahb_htrans[0], ahb_hwdata[10], ahb_hwdata[11] and 27 more
    PASS  design       14 of 14 items passed, 53 s
    FAIL  crossings    1 of 2 items passed, 131 s
            fail unlisted/func: 87 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset_sync.stage1 (core_clk), fabric_rst_n (asynchronous) to u_fabric_reset_sync.stage1 (fabric
    PASS  placement    4 of 4 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 179 s
    FAIL  electrical   6 of 13 items passed, 181 s
            fail slew/func/SS: 204 pins over; worst u_port/net_rsp0_flit[65] 0.8387 ns (at most 0.32), u_port/net_rsp0_flit[33] 0.7193 ns (at most 0.32)
            fail slew/func/TT: 164 pins over; worst u_port/net_rsp0_flit[65] 0.8066 ns (at most 0.32), u_port/net_rsp0_flit[39] 0.6916 ns (at most 0.32)
            fail slew/func/FF: 158 pins over; worst u_port/net_rsp0_flit[65] 0.7886 ns (at most 0.32), u_port/net_rsp0_flit[39] 0.676 ns (at most 0.32)
            fail slew/shift/SS: 204 pins over; worst u_port/net_rsp0_flit[65] 0.8387 ns (at most 0.32), u_port/net_rsp0_flit[33] 0.7193 ns (at most 0.32)
            fail slew/shift/TT: 164 pins over; worst u_port/net_rsp0_flit[65] 0.8066 ns (at most 0.32), u_port/net_rsp0_flit[39] 0.6916 ns (at most 0.32)
            fail slew/shift/FF: 158 pins over; worst u_port/net_rsp0_flit[65] 0.7886 ns (at most 0.32), u_port/net_rsp0_flit[39] 0.676 ns (at most 0.32)
            fail port_buffers: 1783 ports meet logic with no buffer or pad between: ahb_haddr[10], ahb_haddr[11], ahb_haddr[2], ahb_haddr[3], ahb_haddr[4] and 1778 more
    PASS  slack        36 of 36 items passed, 181 s
    PASS  corners      11 of 11 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 384 s
    PASS  grid         7 of 7 items passed, 609 s
    PASS  clocks       13 of 13 items passed, 779 s
    PASS  constrained  19 of 19 items passed, 781 s
    PASS  exceptions   3 of 3 items passed, 790 s
    PASS  rtl          6 of 6 items passed, 803 s
    PASS  bench        16 of 16 items passed, 806 s
    PASS  sdc          23 of 23 items passed, 809 s
    PASS  macros       11 of 11 items passed, 837 s
    PASS  gatesim      24 of 24 items passed, 839 s
    PASS  power        4 of 4 items passed, 855 s
    PASS  coverage     4 of 4 items passed, 870 s
    PASS  routing      6 of 6 items passed, 929 s
            fail drop/VDD: 2.1763 % (at most 1.5), 15.2 mV at u_bank0 (183.845, 49.054) [open: static drop 2.18% (15.2 mV) against 1.5% at the top, worst inside u_bank0 near (183.8, 49.1) um, whole run at
            fail drop/VSS: 2.3393 % (at most 1.5), 16.4 mV at u_bank0 (184.091, 49.053) [open: static drop 2.34% (16.4 mV) against 1.5% at the top, worst inside u_bank0 near (184.1, 49.1) um, same cause a
    PASS  lvs          7 of 7 items passed, 2465 s
    PASS  mutants      2 of 2 items passed, 2691 s
