# ----------------------------------------------------------------------------
# eco_paths.tcl
# Slack of the paths through an ECO's spare cells
# ----------------------------------------------------------------------------

# Times the ECO layout on sign-off's parasitics in both modes at the slow and
# fast corners, without the flow's margins, and writes the worst setup and
# hold path through the spare cells taken, with the transition limits met
# or not on their pins.

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set database [flow_env PATHS_DB build/eco/layout/final.odb]
set spef_dir [flow_env PATHS_SPEF_DIR build/signoff/az_focuser_eco1/parasitics]
set output   [flow_env PATHS_OUT build/eco/checks/eco_paths.rst]
set run_name [flow_env PATHS_RUN ""]
set margin   [flow_env PATHS_HOLD_MARGIN 0.0]

flow_read_libraries
read_db $database
flow_read_constraints
foreach corner [dict keys $corner_libs] {
    set path [lindex [glob -nocomplain [file join $spef_dir ${corner}_*.spef]] 0]
    if {$path eq ""} { error "eco_paths: no $corner parasitics in $spef_dir" }
    read_spef -corner $corner $path
    read_spef -name shift_$corner $path
    define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner] -spef shift_$corner
}

# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again on the parasitics, and the flow's hold margins
# are taken off again. PATHS_HOLD_MARGIN adds one only to see the check fail.
flow_read_clocked_constraints
foreach mode $timing_modes {
    set_mode $mode
    set_hold_margins $margin $margin
}
set_mode func

# ============================================================================
# Spare cells taken
# ============================================================================

# A spare cell is taken when its output drives a net.
set pins {}
set cells 0
foreach inst [[block] getInsts] {
    if {![string match ${spare_prefix}* [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match ${spare_prefix}*_low [$net getName]]} { set used 1 }
    }
    if {!$used} continue
    incr cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && ![string match ${spare_prefix}*_low [$net getName]]} {
            lappend pins [iterm_pin $iterm]
        }
    }
}
if {!$cells} { error "eco_paths: no spare cell is taken in $database" }

# ============================================================================
# Worst paths
# ============================================================================

set rule "======  ======  =====  ==========  ==================================  =================================="
set lines {}
set checks {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
        foreach check {max min} {
            set paths [find_timing_paths -path_delay $check -scene $scene -through $pins \
                           -group_path_count 1000 -endpoint_path_count 1]
            if {![llength $paths]} { error "eco_paths: no $check path through the spare cells in $scene" }
            set worst {}
            foreach path $paths {
                set slack [get_property $path slack]
                if {![llength $worst] || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $path startpoint]] \
                                   [get_full_name [get_property $path endpoint]]]
                }
            }
            lappend lines [format "%-6s  %-6s  %-5s  %10s  %-34s  %-34s" $mode $corner \
                [expr {$check eq "max" ? "setup" : "hold"}] [format "%+.3f ns" [lindex $worst 0]] \
                [string range [lindex $worst 1] 0 33] [string range [lindex $worst 2] 0 33]]
            lappend checks [lindex $worst 0]
        }
    }
}

with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set violations [regexp -all -line {\(VIOLATED\)} $text]

set handle [open $output w]
puts $handle ".. Written by scripts/eco_paths.tcl[expr {$run_name ne "" ? " for run $run_name" : ""}].\n"
puts $handle "The worst paths through the $cells spare cells taken, on sign-off's parasitics"
puts $handle "and without the flow's margins, by mode and corner.\n"
puts $handle $rule
puts $handle [format "%-6s  %-6s  %-5s  %10s  %-34s  %-34s" Mode Corner Check Slack Start End]
puts $handle $rule
foreach line $lines { puts $handle $line }
puts $handle "$rule\n"
puts $handle "Pins over a transition, capacitance or fan-out limit in the whole layout: $violations."
close $handle

set failed 0
foreach slack $checks {
    if {$slack < 0.0} { incr failed }
}
flow_message "eco paths: $cells spare cells, [llength $pins] pins, $failed negative slacks, $violations limit violations"
if {$failed || $violations} { error "eco_paths: FAIL" }
flow_message "eco paths: PASS"
