# ============================================================================
# handoff_check.tcl : read one level's hand-off files back
# ============================================================================

source $::env(FLOW_DIR)/libraries.tcl
set folder $::env(HANDOFF_DIR)

proc verdict {item passed {detail ""}} {
    puts [format "%s %s%s" [expr {$passed ? "PASS" : "FAIL"}] $item [expr {$detail eq "" ? "" : ": $detail"}]]
}

# ----------------------------------------------------------------------------
# Abstract and the timing view of one corner
# ----------------------------------------------------------------------------
if {$::env(CHECK) eq "views"} {
    read_lef $folder/$level.lef
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        verdict "$level.lef: macro $level" 0 "not found after read_lef"
        exit 1
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set signals {}
    set supplies {}
    foreach terminal [$master getMTerms] {
        if {[$terminal getSigType] in {POWER GROUND}} {
            lappend supplies [$terminal getName]
        } else {
            lappend signals [$terminal getName]
        }
    }
    verdict "$level.lef: macro $level" 1
    puts [format "FIGURE %s.lef size %.3f %.3f" $level \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    puts "FIGURE $level.lef signal_pins [llength $signals]"
    verdict "$level.lef: supply pins" [expr {[lsort $supplies] eq {VDD VSS}}] "found [lsort $supplies]"

    set file $folder/${level}_$corner.lib
    read_liberty $file
    set cell [get_lib_cells ${level}_$corner/$level]
    if {$cell eq ""} {
        verdict "[file tail $file]: cell $level" 0 "not found in library ${level}_$corner"
        exit 1
    }
    set ports [lsort [lmap pin [get_lib_pins ${level}_$corner/$level/*] {get_name $pin}]]
    set extra [lmap name $ports {expr {$name in $signals ? [continue] : $name}}]
    set absent [lmap name $signals {expr {$name in $ports ? [continue] : $name}}]
    verdict "[file tail $file]: pins as in the abstract" [expr {![llength $extra] && ![llength $absent]}] \
        "[llength $ports] pins, [llength $absent] of the abstract missing ([lrange $absent 0 4]), [llength $extra] not in it ([lrange $extra 0 4])"
    exit 0
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints at one corner and mode
# ----------------------------------------------------------------------------
read_verilog $folder/$level.v
link_design $level
set instances [llength [get_cells *]]
verdict "$level.v: linked at $corner" [expr {$instances > 0}] "$instances instances"

read_spef $folder/${level}_$corner.spef
set ::clock_tree_built 1
read_sdc $folder/${level}_$::env(MODE).sdc

# The checker reads the worst slacks from these lines.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -digits 1 -format end -group_path_count 1
