# ============================================================================
# scan_swap.tcl : scan flops in place of plain flops
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: the design has no scan_en net"
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# DFFHQNxN and DFFLQNxN have a scan twin SDFHxN and SDFLxN of the same
# flavour with the same D, CLK and QN pins. Scan-in stays open until the
# chains are stitched after the first global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
        continue
    }
    set twin [$db findMaster SDF${edge}${drive}${flavour}]
    if {$twin eq "NULL"} {
        error "scan_swap: $master_name has no scan twin"
    }

    # The twin has two more pins, so a new cell takes over the old one's nets and name.
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            odb::dbITerm_connect [$scan_flop findITerm $pin] $net
        }
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    odb::dbITerm_connect [$scan_flop findITerm SE] $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne "NULL" && [[$test_enable getNet] getName] eq "scan_en"} {
        continue
    }
    $test_enable disconnect
    odb::dbITerm_connect $test_enable $scan_enable
    incr gates
}

# Tie cells left without a load
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net NULL
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "scan_swap: $swapped flops swapped, $gates clock gates tied to scan_en, $removed idle tie cells removed"
