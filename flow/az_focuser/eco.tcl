# ----------------------------------------------------------------------------
# eco.tcl
# Timing repair of the routed az_focuser on sign-off parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trees.tcl]

flow_open final 1
set reports [file join $build_dir reports]
file mkdir $reports

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's own extraction, one file a corner named after its Liberty
# corner, where its run read the routed layout as it stands (its report
# keeps the hash of the DEF); else the flow's extraction.
set spef_dir   [flow_env SIGNOFF_SPEF_DIR build/signoff/$design/parasitics]
set final_def  [file join $build_dir final.def]
set report     [file join [file dirname $spef_dir] report.json]
set current    0
if {[file exists $report]} {
    set handle [open $report r]
    set text [read $handle]
    close $handle
    if {[regexp {"[^"]*final\.def": "([0-9a-f]{64})"} $text -> hash]} {
        set current [expr {$hash eq [lindex [exec sha256sum $final_def] 0]}]
    }
}
set spef_files {}
foreach corner [dict keys $corner_libs] {
    set path [lindex [glob -nocomplain [file join $spef_dir ${corner}_*.spef]] 0]
    if {$current && $path ne ""} { dict set spef_files $corner $path }
}
if {[dict size $spef_files] == [dict size $corner_libs]} {
    dict for {corner path} $spef_files {
        read_spef -corner $corner $path
        flow_message "eco: $corner corner from $path"
    }
    flow_read_clocked_constraints
    restate_output_delays $setup_corner $hold_corner
} else {
    read_extraction eco
    flow_message "eco: no sign-off parasitics of this layout, extracted here"
}

# Misses are judged as sign-off judges them, without the flow's hold
# margins, and repaired with them.
set_hold_margins 0.0 0.0
report_stage_timing eco_start

# ============================================================================
# Repair
# ============================================================================

set misses [timing_misses]
if {$misses} {
    set_hold_margins $hold_margin $macro_hold_margin $cross_hold_margin
    remove_fillers
    set snapshot [layout_snapshot]
    global_route -start_incremental
    size_planned_trees {}
    repair_design
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin $hold_repair_margin
    route_changes $snapshot eco
    router_violations eco

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    read_extraction eco
} else {
    flow_message "eco: timing and limits met, nothing changed"
}

# ============================================================================
# Checks and save
# ============================================================================

report_clock_trees eco
report_stage_timing eco
report_hold_buffers eco
flow_message "eco: [check_antennas -report_file [file join $reports eco_antennas.rpt]] nets break the antenna rules"

flow_check_design eco
flow_hook eco
flow_save eco
