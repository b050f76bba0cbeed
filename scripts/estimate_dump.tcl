# ----------------------------------------------------------------------------
# estimate_dump.tcl
# Wire delays, slacks and clock offsets on one parasitic view
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set database [flow_env ESTIMATE_DB ""]
set corner   [flow_env ESTIMATE_CORNER ""]
set mode     [flow_env ESTIMATE_MODE func]
set method   [flow_env ESTIMATE_METHOD ""]
set spef     [flow_env ESTIMATE_SPEF ""]
set wires    [flow_env ESTIMATE_WIRES $wire_settings]
set output   [flow_env ESTIMATE_OUT ""]
set parts    [flow_env ESTIMATE_PARTS {pins endpoints clocks}]
set classes  [flow_env ESTIMATE_CLASSES {clock_above clock_leaf reset scan_en sram other}]
set sample   [flow_env ESTIMATE_SAMPLE 1]
set_thread_count [flow_env ESTIMATE_THREADS 2]

if {$corner ni [dict keys $corner_libs]} { error "estimate: unknown corner '$corner'" }
if {$mode ni {func shift}} { error "estimate: unknown mode '$mode'" }
if {$method ni {placement global_route spef}} { error "estimate: unknown method '$method'" }
if {$output eq ""} { error "estimate: no output folder" }
set inputs [list $database $wires]
if {$method eq "spef"} { lappend inputs $spef }
foreach path $inputs {
    if {$path eq "" || ![file exists $path]} { error "estimate: no file '$path'" }
}
file mkdir $output

# ============================================================================
# Session
# ============================================================================

# One corner per session, since a second corner moves the latency of the
# generated cfg_clk. The mode's constraints go into the one scene of that
# corner, read as the flow reads them once the tree stands.
set corner_libs  [dict create $corner [dict get $corner_libs $corner]]
set setup_corner $corner
set hold_corner  $corner
set timing_modes func
if {$mode eq "shift"} { set sdc_file $shift_sdc }

flow_read_libraries
read_db $database
source $wires

# The clock tree stage takes its decisions on the layer values of the clock
# nets, where the wire settings give such a set. Settings with one set of
# layer values serve every net.
set wire_kind [flow_env ESTIMATE_WIRE_KIND signal]
if {[info procs wire_layer_values] ne ""} {
    wire_layer_values $wire_kind
} else {
    set wire_kind "one set"
}

if {$method eq "global_route"} {
    flow_routing_settings
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set started [clock seconds]
    global_route
    flow_message "estimate: global route [expr {[clock seconds] - $started}] s"
}

proc load_parasitics {} {
    switch $::method {
        placement    { estimate_parasitics -placement }
        global_route { estimate_parasitics -global_routing }
        spef         { read_spef $::spef }
    }
}

# The port budgets of the constraints count from the clock arrivals, so the
# parasitics come first. They are loaded again after the constraints,
# because a load set after them is not seen by the nets already reduced.
# The flow's hold margins are taken off, the one between the clocks too, so
# that only the parasitics differ from sign-off.
load_parasitics
flow_read_clocked_constraints
set cross_hold_margin 0.0
set_hold_margins 0.0 0.0
load_parasitics

# ============================================================================
# Net classes
# ============================================================================

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Walks a tree from a net through buffers, inverters and, on clocks, clock
# gates. Returns each net with the count of register or SRAM clock pins and
# of other loads that it drives.
proc walk_tree {root {through_gates 0}} {
    set found {}
    set seen {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_buffer $inst] || ($through_gates && [is_clock_gate $inst] && $pin eq "CLK")} {
                set next [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} { lappend pending [$next getNet] }
            } elseif {[[$inst getMaster] isBlock] || $pin eq "CLK"} {
                incr sinks
            } else {
                incr loads
            }
        }
        lappend found [list $net $sinks $loads]
    }
    return $found
}

# The test select behind a synchronizer's last stage, past the buffers that
# hold repair put between them.
proc stage_select {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] findMTerm CLK] ne "NULL"} continue
            if {![is_buffer $inst]} { return $inst }
            lappend pending [[$inst getFirstOutput] getNet]
        }
    }
    error "estimate: [$net getName] drives no select"
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "estimate: no net on port $name" }
    return [$bterm getNet]
}

# Clock nets first, then resets and scan_en, each net in its first class.
set net_class [dict create]
foreach clock {core_clk cfg_clk} {
    foreach entry [walk_tree [port_net $clock] 1] {
        lassign $entry net sinks loads
        dict set net_class [$net getName] [expr {$sinks ? "clock_leaf" : "clock_above"}]
    }
}
foreach synchronizer $tree_synchronizers {
    set stage [[block] findNet $synchronizer.stage2]
    if {$stage eq "NULL"} { error "estimate: no net $synchronizer.stage2" }
    foreach entry [walk_tree [[[stage_select $stage] getFirstOutput] getNet]] {
        set name [[lindex $entry 0] getName]
        if {![dict exists $net_class $name]} { dict set net_class $name reset }
    }
}
foreach port $tree_ports {
    foreach entry [walk_tree [port_net $port]] {
        set name [[lindex $entry 0] getName]
        if {![dict exists $net_class $name]} { dict set net_class $name scan_en }
    }
}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
        if {![dict exists $net_class [$net getName]]} { dict set net_class [$net getName] sram }
    }
}

# ============================================================================
# Pins
# ============================================================================

# Vias and routed length of a net from the database's wires.
proc wire_figures {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {0 0.0} }
    set vias 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} { incr vias }
    }
    return [list $vias [format %.1f [microns [$wire getLength]]]]
}

proc net_pins {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [sta::db_to_sta_pin $iterm]
        } elseif {[$iterm isInputSignal]} {
            lappend loads [sta::db_to_sta_pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        set pin [sta::find_pin [$bterm getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        if {[$bterm getIoType] eq "INPUT"} { set driver $pin } else { lappend loads $pin }
    }
    return [list $driver $loads]
}

# Late wire delay from the driver to a load, the larger of the rising and
# falling arcs, without the derate of the constraints.
proc wire_delay {driver load} {
    set delay ""
    foreach vertex [$load vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ne "wire" || [$edge from_pin] ne $driver} continue
            foreach arc [$edge timing_arcs] {
                set value [tcl::mathfunc::max {*}[$edge arc_delays $arc]]
                if {$delay eq "" || $value > $delay} { set delay $value }
            }
        }
        $edges finish
    }
    return $delay
}

proc ns {seconds} { format %.5f [expr {$seconds * 1e9}] }

proc slew_of {pin} {
    set slew [get_property $pin slew_max]
    return [expr {$slew eq "" ? "" : [format %.5f $slew]}]
}

proc dump_pins {path} {
    set handle [open $path w]
    puts $handle $::banner
    puts $handle [join {net class driver load wire_delay load_slew driver_slew vias length_um} "\t"]
    set count 0
    set nets 0
    set skipped 0
    set other 0
    foreach name [lsort [lmap net [[block] getNets] { $net getName }]] {
        set net [[block] findNet $name]
        if {[$net getSigType] in {POWER GROUND}} continue
        set class [expr {[dict exists $::net_class $name] ? [dict get $::net_class $name] : "other"}]
        if {$class ni $::classes} continue
        if {$class eq "other" && [incr other] % $::sample != 0} continue
        lassign [net_pins $net] driver loads
        if {$driver eq "" || ![llength $loads]} continue
        if {[sta::pin_sim_logic_value $driver] in {0 1}} { incr skipped; continue }
        lassign [wire_figures $net] vias length
        set driver_slew [slew_of $driver]
        foreach load $loads {
            set delay [wire_delay $driver $load]
            set slew [slew_of $load]
            if {$delay eq "" || $slew eq ""} { incr skipped; continue }
            puts $handle [join [list $name $class [get_full_name $driver] [get_full_name $load] \
                [ns $delay] $slew $driver_slew $vias $length] "\t"]
            incr count
        }
        incr nets
    }
    close $handle
    flow_message "estimate: $count load pins of $nets nets, $skipped constant or untimed pins left out"
    if {!$count} { error "estimate: no load pin was timed" }
}

# ============================================================================
# Endpoints
# ============================================================================

# Classes in order of precedence. The reset pins come first, since in shift
# mode the ports drive them past the synchronizers.
proc endpoint_class {end} {
    set pin [$end pin]
    if {[$end check_role] in {recovery removal}} { return reset }
    if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { return sram }
    set launch [get_property $end startpoint_clock]
    set capture [$end target_clk]
    if {$launch ni {NULL {}} && $capture ni {NULL {}} && [get_name $launch] ne [get_name $capture]} { return crossing }
    if {[regexp {/SCD$} [get_full_name $pin]]} { return scan_data }
    set start [get_property $end startpoint]
    if {$start ni {NULL {}} && [$start is_top_level_port] && [sta::pin_direction $start] eq "input"} { return input_port }
    return other
}

proc dump_endpoints {path} {
    set worst {}
    foreach side {max min} {
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            set slack [$end slack]
            if {abs($slack) > 1e10} continue
            set key [get_full_name [$end pin]]
            if {[dict exists $worst $key $side] && [lindex [dict get $worst $key $side] 0] <= $slack} continue
            set start [get_property $end startpoint]
            dict set worst $key $side [list $slack [$end check_role] \
                [expr {$start in {NULL {}} ? "-" : [get_full_name $start]}] [endpoint_class $end]]
        }
    }
    set handle [open $path w]
    puts $handle $::banner
    puts $handle [join {endpoint class setup_slack setup_check setup_start hold_slack hold_check hold_start} "\t"]
    dict for {key sides} $worst {
        set fields [list $key]
        set class ""
        foreach side {max min} {
            if {[dict exists $sides $side]} {
                lassign [dict get $sides $side] slack role start kind
                lappend fields [ns $slack] $role $start
                if {$class eq ""} { set class $kind }
            } else {
                lappend fields - - -
            }
        }
        puts $handle [join [linsert $fields 1 $class] "\t"]
    }
    close $handle
    flow_message "estimate: [dict size $worst] endpoints"
    if {![dict size $worst]} { error "estimate: no endpoint was timed" }
}

# ============================================================================
# Clock offsets
# ============================================================================

# As the clock skew check reads them: midway between the early and late
# rising arrival from the clock's own edge, at register clock pins without
# SRAMs and clock gates, and at the SRAM clock pins.
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} { return "" }
    return [expr {($early + $late) / 2.0 - $edge}]
}

proc dump_clocks {path} {
    set macros {}
    set block_masters {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros [$inst getName]
        lappend block_masters [[$inst getMaster] getName]
    }
    set handle [open $path w]
    puts $handle $::banner
    puts $handle [join {kind clock name count value} "\t"]
    set means {}
    foreach clock [lmap object [all_clocks] { get_name $object }] {
        set arrivals {}
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            if {[get_property [$pin instance] ref_name] in $block_masters} continue
            set gate 0
            foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                if {[sta::is_clock $out]} { set gate 1 }
            }
            if {$gate} continue
            set arrival [rise_arrival $pin $clock]
            if {$arrival eq ""} { error "estimate: no $clock arrival at [get_full_name $pin]" }
            lappend arrivals $arrival
        }
        if {![llength $arrivals]} { error "estimate: $clock reaches no register" }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        dict set means $clock $mean
        puts $handle [join [list register_mean $clock - [llength $arrivals] [format %.5f $mean]] "\t"]

        set offsets {}
        foreach macro $macros {
            foreach pin [get_pins -of_objects [get_cells $macro]] {
                if {![sta::is_clock $pin]} continue
                set arrival [rise_arrival $pin $clock]
                if {$arrival eq ""} continue
                lappend offsets [expr {$arrival - $mean}]
                puts $handle [join [list macro_offset $clock [get_full_name $pin] 1 [format %.5f [expr {$arrival - $mean}]]] "\t"]
            }
        }
        if {[llength $offsets]} {
            puts $handle [join [list macro_offset_mean $clock - [llength $offsets] \
                [format %.5f [expr {[tcl::mathop::+ {*}$offsets] / double([llength $offsets])}]]] "\t"]
        }
    }
    if {![dict exists $means core_clk] || ![dict exists $means cfg_clk]} { error "estimate: a clock reaches no register" }
    puts $handle [join [list tree_skew cfg_clk - 1 [format %.5f [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]]] "\t"]
    close $handle
}

# ============================================================================
# Dumps
# ============================================================================

set banner [format "# generated by scripts/estimate_dump.tcl: method %s, corner %s, mode %s, database %s, %s" \
    $method $corner $mode $database [expr {$method eq "spef" ? "spef $spef" : "wires $wires ($wire_kind)"}]]

foreach part $parts {
    if {$part ni {pins endpoints clocks}} { error "estimate: unknown part '$part'" }
    set started [clock seconds]
    dump_$part [file join $output $part.tsv]
    flow_message "estimate: $part [expr {[clock seconds] - $started}] s"
}
