# ----------------------------------------------------------------------------
# route.tcl
# Routing, antenna repair and fill of az_focuser
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] trees.tcl]

flow_open clock 1
set reports [file join $build_dir reports]
file mkdir $reports

# ============================================================================
# Global route
# ============================================================================

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

rule_clock_nets
rule_reset_nets

set started [clock seconds]
global_route -congestion_report_file [file join $reports route_congestion.rpt] -verbose
flow_message "global route: [expr {[clock seconds] - $started}] s"

estimate_parasitics -global_routing
flow_read_clocked_constraints
report_stage_timing global_route

# ============================================================================
# Repair at global route
# ============================================================================

global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental

# The planned trees were sized on the estimates of the placement, which the
# global routes exceed where they detour, and no repair touches them. They
# are sized again on the routes that the repairs left.
global_route -start_incremental
size_planned_trees {estimate_parasitics -global_routing}
size_trees_for_noise $noise_aim
detailed_placement
rule_reset_nets
global_route -end_incremental

estimate_parasitics -global_routing
report_planned_trees global_route_repaired
report_stage_timing global_route_repaired
report_hold_buffers global_route_repaired

# ============================================================================
# Antennas
# ============================================================================

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
flow_message "global route: [check_antennas] nets break the antenna rules after repair"

# ============================================================================
# Detailed route
# ============================================================================

set started [clock seconds]
detailed_route \
    -output_drc        [file join $reports route_drc.rpt] \
    -droute_end_iter   $route_end_iteration \
    -verbose           1
flow_message "detailed route: [expr {[clock seconds] - $started}] s"
router_violations route

# ============================================================================
# Clock balance on extracted wires
# ============================================================================

# The chain at the cfg_clk root was set on estimated wires, which the routed
# core_clk tree beats by about a tenth of a nanosecond. It is set again on
# the extracted ones.
read_extraction route
report_clock_trees detailed_route
report_stage_timing detailed_route

set correction [root_chain_correction cfg_clk core_clk $cfg_clock_delay]
flow_message "clock balance: cfg_clk root chain changed by $correction buffers"
if {$correction} {
    set snapshot [layout_snapshot]
    global_route -start_incremental
    for {set count 0} {$count < abs($correction)} {incr count} {
        if {$correction > 0} { lengthen_root_chain cfg_clk } else { shorten_root_chain cfg_clk }
    }
    rule_clock_nets
    route_changes $snapshot clock_balance
    router_violations clock_balance
    read_extraction route
    report_clock_trees clock_balance
}

# ============================================================================
# Repair on extracted wires
# ============================================================================

# Hold is repaired here alone, on the extraction, which is sign-off's. Hold
# repair keeps the setup margin: the paths from the core reset synchronizer
# to the cfg_clk registers need about 1.1 ns at the fast corner, and without
# it repair put that chain on the stem of the reset tree, which left the
# recovery paths 0.025 ns of slack.
for {set round 1} {$round <= 2 && ([timing_misses] || [worst_slack -max] < $extracted_setup_margin)} {incr round} {
    set snapshot [layout_snapshot]
    global_route -start_incremental
    size_planned_trees {}
    size_trees_for_noise $noise_aim
    repair_design
    repair_timing -setup -setup_margin $extracted_setup_margin
    repair_timing -hold -hold_margin $hold_repair_margin -setup_margin $extracted_setup_margin
    rule_reset_nets
    route_changes $snapshot route_repair_$round
    router_violations route_repair_$round
    read_extraction route
    report_stage_timing route_repair_$round
}

# ============================================================================
# Reset nets against their neighbours
# ============================================================================

# The router may leave stretches of a reset net at the default spacing, and
# nets that the repairs add may then run beside it. Such a net is routed
# again once, around the wires that stand.
set coupled [coupled_reset_nets route $noise_aim]
if {[llength $coupled]} {
    global_route -start_incremental
    foreach net $coupled { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    detailed_route \
        -output_drc        [file join $reports reset_coupling_drc.rpt] \
        -droute_end_iter   $route_end_iteration \
        -verbose           1
    router_violations reset_coupling
    read_extraction route
    coupled_reset_nets route $noise_aim
}

# ============================================================================
# Fill
# ============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Checks and save
# ============================================================================

report_clock_trees final
report_clock_structure final
report_planned_trees final
report_stage_timing final
report_macro_inputs final
report_hold_buffers final
flow_message "final: [check_antennas -report_file [file join $reports final_antennas.rpt]] nets break the antenna rules"

flow_check_design final
flow_hook route
flow_save final
