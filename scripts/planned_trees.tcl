# ----------------------------------------------------------------------------
# planned_trees.tcl
# Levels, buffers and timing of the scan enable and reset trees
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set corner   $::env(TREES_CORNER)
set database $::env(TREES_DB)
set spef     $::env(TREES_SPEF)
set output   $::env(TREES_OUT)
set_thread_count [flow_env TREES_THREADS 4]

set scan_buffers_limit [flow_env TREES_SCAN_BUFFERS 1300]
set scan_levels_limit  [flow_env TREES_SCAN_LEVELS 6]
set reset_levels_limit [flow_env TREES_RESET_LEVELS 8]

foreach path [list $database $spef] {
    if {![file exists $path]} { error "trees: no file $path" }
}

# ============================================================================
# Session
# ============================================================================

# One corner, in both modes, as the flow times it
set corner_libs [dict create $corner [dict get $corner_libs $corner]]
set setup_corner $corner
flow_read_libraries
read_db $database
flow_read_constraints
read_spef -corner $corner $spef
read_spef -name shift_$corner $spef
define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner] -spef shift_$corner
flow_read_clocked_constraints

# Slack from the constraints alone, without the flow's hold margins
set_hold_margins 0.0 0.0

# ============================================================================
# Procedures
# ============================================================================

# Buffers and inverters from a net to the register pins that it reaches
# through them: their count, the cells to the deepest register and the pins.
# Other loads end the walk.
proc net_tree {net {level 0}} {
    set pending [list [list $net $level]]
    set cells 0
    set depth 0
    set pins 0
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
                incr pins
                set depth [expr {max($depth, $level)}]
                continue
            }
            if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                incr pins
                continue
            }
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "trees: [$inst getName] drives nothing" }
            incr cells
            lappend pending [list [$output getNet] [expr {$level + 1}]]
        }
    }
    return [list $cells $depth $pins]
}

# The test select behind a synchronizer's last stage, past any buffers that
# hold repair put between them.
proc stage_select {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm CLK] ne "NULL"} continue
            if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} { return $inst }
            lappend pending [[$inst getFirstOutput] getNet]
        }
    }
    return ""
}

# Worst slack, the arrival at its end and its delay from the start, of the
# paths from a start through a net.
proc worst_path {from through kind scene} {
    with_output_to_variable text {
        report_checks -from $from -through $through -path_delay $kind -scenes $scene -format full -digits 4
    }
    if {![regexp -line {^\s*([-0-9.]+)\s+data arrival time} $text -> arrival] \
        || ![regexp -line {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "trees: no $kind path from [get_full_name $from] in $scene"
    }
    regexp -line {^Endpoint: (\S+)} $text -> endpoint
    set start 0.0
    regexp -line {^\s*\S+\s+([-0-9.]+)\s+[v^]\s+\S+ \(in\)$} $text -> start
    regexp -line {^\s*\S+\s+([-0-9.]+)\s+[v^]\s+\S+/CLK \(\S+\)$} $text -> start
    return [list $slack [expr {$arrival - $start}] $endpoint]
}

proc tree_line {name tree timing} {
    lassign $tree buffers levels pins
    lassign $timing late_slack late_delay late_end early_slack early_delay early_end
    return [join [list $name $::corner $buffers $levels $pins [format %.3f $late_slack] [format %.3f $late_delay] \
        $late_end [format %.3f $early_slack] [format %.3f $early_delay] $early_end] "\t"]
}

# ============================================================================
# Report
# ============================================================================

set failures {}
set handle [open $output w]
puts $handle [join {tree corner buffers levels pins late_slack late_delay late_end early_slack early_delay early_end} "\t"]

# The scan enable is free in shift alone, whose capture edges come from the
# same clocks. Its levels count from the port.
set bterm [[block] findBTerm scan_en]
set tree [net_tree [$bterm getNet]]
lassign $tree buffers levels pins
set late  [worst_path [get_ports scan_en] [get_nets [[$bterm getNet] getName]] max shift_$corner]
set early [worst_path [get_ports scan_en] [get_nets [[$bterm getNet] getName]] min shift_$corner]
puts $handle [tree_line scan_en $tree [concat $late $early]]
flow_message [format "trees: scan_en at %s: %d buffers in %d levels to %d pins, slack %.3f ns late, %.3f ns early, delay %.3f to %.3f ns" \
    $corner $buffers $levels $pins [lindex $late 0] [lindex $early 0] [lindex $early 1] [lindex $late 1]]
if {$buffers > $scan_buffers_limit} { lappend failures "scan_en has $buffers buffers, over $scan_buffers_limit" }
if {$levels > $scan_levels_limit} { lappend failures "scan_en has $levels levels, over $scan_levels_limit" }

# Each reset counts from its synchronizer's last stage, the test select
# included, and is timed by recovery and removal in the functional mode.
foreach synchronizer $tree_synchronizers {
    set stage [[block] findNet $synchronizer.stage2]
    if {$stage eq "NULL"} { error "trees: no net $synchronizer.stage2" }
    set select [stage_select $stage]
    if {$select eq ""} { error "trees: $synchronizer.stage2 drives no select" }
    set root [get_nets [[[$select getFirstOutput] getNet] getName]]
    set tree [net_tree [[$select getFirstOutput] getNet] 1]
    lassign $tree buffers levels pins
    set flop [get_cells -of_objects [get_pins -of_objects [get_nets $synchronizer.stage2] -filter "direction == output"]]
    set late  [worst_path $flop $root max $corner]
    set early [worst_path $flop $root min $corner]
    puts $handle [tree_line $synchronizer $tree [concat $late $early]]
    flow_message [format "trees: %s at %s: %d buffers, %d cells deep to %d pins, recovery %.3f ns, removal %.3f ns, delay %.3f to %.3f ns" \
        $synchronizer $corner $buffers $levels $pins [lindex $late 0] [lindex $early 0] [lindex $early 1] [lindex $late 1]]
    if {$levels > $reset_levels_limit} { lappend failures "$synchronizer is $levels cells deep, over $reset_levels_limit" }
    if {[lindex $late 0] < 0 || [lindex $early 0] < 0} { lappend failures "$synchronizer misses recovery or removal" }
}
close $handle

foreach failure $failures { flow_message "trees: FAIL: $failure" }
if {[llength $failures]} { error "trees: [llength $failures] limits missed" }
flow_message "trees: PASS at $corner"
