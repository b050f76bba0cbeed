# ----------------------------------------------------------------------------
# path_classes.tcl
# Setup paths of every endpoint under a slack bound, as JSON, on one view
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set database [flow_env PATHS_DB ""]
set corner   [flow_env PATHS_CORNER slow]
set mode     [flow_env PATHS_MODE func]
set method   [flow_env PATHS_METHOD global_route]
set spef     [flow_env PATHS_SPEF ""]
set output   [flow_env PATHS_OUT ""]
set bound    [flow_env PATHS_SLACK_MAX 0.5]
set_thread_count [flow_env PATHS_THREADS 4]

if {$corner ni [dict keys $corner_libs]} { error "paths: unknown corner '$corner'" }
if {$mode ni {func shift}} { error "paths: unknown mode '$mode'" }
if {$method ni {placement global_route spef}} { error "paths: unknown method '$method'" }
if {$output eq ""} { error "paths: no output file" }
foreach path [concat $database [expr {$method eq "spef" ? $spef : ""}]] {
    if {![file exists $path]} { error "paths: no file '$path'" }
}

# One corner a session, as sign-off times them.
set corner_libs  [dict create $corner [dict get $corner_libs $corner]]
set setup_corner $corner
set hold_corner  $corner
set timing_modes $mode
if {$mode eq "shift"} { set sdc_file $shift_sdc }

flow_read_libraries
read_db $database
source $wire_settings
wire_layer_values signal

if {$method eq "global_route"} {
    flow_routing_settings
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route
}

proc load_parasitics {} {
    switch $::method {
        placement    { estimate_parasitics -placement }
        global_route { estimate_parasitics -global_routing }
        spef         { read_spef $::spef }
    }
}

# Parasitics before and after the constraints, as the estimate dump loads
# them; no flow margin is left on.
load_parasitics
flow_read_clocked_constraints
set cross_hold_margin 0.0
set_hold_margins 0.0 0.0
load_parasitics

report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound \
    -format json -fields {capacitance slew fanout input_pin} -digits 4 > $output
flow_message [format "paths: %s %s %s setup WNS %.3f TNS %.1f ns, paths under %s ns in %s" $method $corner $mode \
    [worst_slack -max] [total_negative_slack -max] $bound $output]
