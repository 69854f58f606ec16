# ============================================================================
# femc.sdc : top level constraints, func and shift modes
# ============================================================================

# Sign-off names the mode in MODE. Layout leaves it unset: functional timing
# with scan_en free, so that shift paths also get hold repair.
if {[info exists MODE]} {
    set mode $MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode layout
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Budgets (ps, from the mean clock arrival)
# ----------------------------------------------------------------------------
set core_period    [expr {$mode eq "shift" ? 10000 : 833}]
set fabric_period  [expr {$mode eq "shift" ? 10000 : 2500}]
set net_budget     330
set dram_budget    420
set ahb_budget     1250
set scan_budget    330
set shift_budget   2000
set crossing_bound 833

# ----------------------------------------------------------------------------
# Clock core_clk
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Clock fabric_clk
# ----------------------------------------------------------------------------
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks fabric_clk]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# The clocks are asynchronous. Every path between them ends in a two-flop
# synchronizer or in a register that takes the bridge's word or read data
# under the synchronized request or acknowledge. That data has no reset and
# keeps its value, through a reset of its own domain too, while its level is
# high in either synchronizer flop. Only the delay is bounded, to one core
# period, and hold does not apply.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Hold across the asynchronous crossings above has no meaning.
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The resets are asynchronous at their pins and enter only the first stage of
# their two-flop synchronizers, so their delay is bounded like a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Hold from an asynchronous reset pin has no meaning.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
# Each reset pin starts on the clock of its synchronizer, so that the timer
# sees the first stage's D pin as constrained; the bound above still sets the
# required time.
set_input_delay 0 -clock core_clk   [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]

# ----------------------------------------------------------------------------
# Mode select
# ----------------------------------------------------------------------------
# scan_en is held low in func and high in shift.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Ports on core_clk
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set network_in     {net_req*_valid net_req*_flit* net_rsp*_credit}
set network_out    {net_req*_credit net_rsp*_valid net_rsp*_flit*}
set dram_in        {dram_rd*_credit dram_wr*_credit dram_ret*_valid dram_ret*_id* dram_ret*_data*}
set dram_out       {dram_rd*_valid dram_rd*_addr* dram_rd*_id* dram_rd*_meta dram_wr*_valid dram_wr*_addr* dram_wr*_data* dram_wr*_meta dram_ret*_credit}
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
if {$mode eq "layout"} {
    lappend core_scan_in scan_en
}

if {$mode eq "shift"} {
    set_input_delay  {*}$core_outside -max $shift_budget [get_ports [concat $network_in $dram_in $core_scan_in scan_en]]
    set_input_delay  {*}$core_outside -min 0             [get_ports [concat $network_in $dram_in $core_scan_in scan_en]]
    set_output_delay {*}$core_outside -max $shift_budget [get_ports [concat $network_out $dram_out $core_scan_out]]
    set_output_delay {*}$core_outside -min 0             [get_ports [concat $network_out $dram_out $core_scan_out]]
} else {
    # Network request and response ports (west)
    set_input_delay  {*}$core_outside -max $net_budget   [get_ports $network_in]
    set_input_delay  {*}$core_outside -min 0             [get_ports $network_in]
    set_output_delay {*}$core_outside -max $net_budget   [get_ports $network_out]
    set_output_delay {*}$core_outside -min 0             [get_ports $network_out]

    # DRAM queues (east)
    set_input_delay  {*}$core_outside -max $dram_budget  [get_ports $dram_in]
    set_input_delay  {*}$core_outside -min 0             [get_ports $dram_in]
    set_output_delay {*}$core_outside -max $dram_budget  [get_ports $dram_out]
    set_output_delay {*}$core_outside -min 0             [get_ports $dram_out]

    # Scan chains of the core clock (north)
    set_input_delay  {*}$core_outside -max $scan_budget  [get_ports $core_scan_in]
    set_input_delay  {*}$core_outside -min 0             [get_ports $core_scan_in]
    set_output_delay {*}$core_outside -max $scan_budget  [get_ports $core_scan_out]
    set_output_delay {*}$core_outside -min 0             [get_ports $core_scan_out]
    # Scan data and scan_en move only in shift mode, which times these ports
    # at 10 ns; hold stays checked.
    set_false_path -setup -from [get_ports $core_scan_in]
    set_false_path -setup -to   [get_ports $core_scan_out]
}

# ----------------------------------------------------------------------------
# Ports on fabric_clk
# ----------------------------------------------------------------------------
set fabric_outside [at_mean_arrival fabric_clk]

set ahb_in          {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
set ahb_out         {ahb_hreadyout ahb_hrdata* ahb_hresp}
set fabric_scan_in  {scan_in[38]}
set fabric_scan_out {scan_out[38]}

if {$mode eq "shift"} {
    set_input_delay  {*}$fabric_outside -max $shift_budget [get_ports [concat $ahb_in $fabric_scan_in]]
    set_input_delay  {*}$fabric_outside -min 0             [get_ports [concat $ahb_in $fabric_scan_in]]
    set_output_delay {*}$fabric_outside -max $shift_budget [get_ports [concat $ahb_out $fabric_scan_out]]
    set_output_delay {*}$fabric_outside -min 0             [get_ports [concat $ahb_out $fabric_scan_out]]
} else {
    # AHB-Lite slave (north)
    set_input_delay  {*}$fabric_outside -max $ahb_budget   [get_ports $ahb_in]
    set_input_delay  {*}$fabric_outside -min 0             [get_ports $ahb_in]
    set_output_delay {*}$fabric_outside -max $ahb_budget   [get_ports $ahb_out]
    set_output_delay {*}$fabric_outside -min 0             [get_ports $ahb_out]

    # Scan chain of the fabric clock (north)
    set_input_delay  {*}$fabric_outside -max $scan_budget  [get_ports $fabric_scan_in]
    set_input_delay  {*}$fabric_outside -min 0             [get_ports $fabric_scan_in]
    set_output_delay {*}$fabric_outside -max $scan_budget  [get_ports $fabric_scan_out]
    set_output_delay {*}$fabric_outside -min 0             [get_ports $fabric_scan_out]
    # Scan data moves only in shift mode, which times these ports at 10 ns;
    # hold stays checked.
    set_false_path -setup -from [get_ports $fabric_scan_in]
    set_false_path -setup -to   [get_ports $fabric_scan_out]
}
