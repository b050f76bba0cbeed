# ----------------------------------------------------------------------------
# flow.tcl
# Procedures shared by the physical flow stages
# ----------------------------------------------------------------------------

proc flow_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc flow_message {text} {
    puts "flow: $text"
}

proc read_word_list {path} {
    set handle [open $path r]
    set words {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line ne ""} { lappend words $line }
    }
    close $handle
    return $words
}

# ============================================================================
# Session
# ============================================================================

proc flow_read_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs { read_lef $lef }

    define_corners {*}[dict keys $::corner_libs]
    dict for {corner libs} $::corner_libs {
        foreach lib $libs { read_liberty -corner $corner $lib }
    }
}

proc flow_read_constraints {} {
    read_sdc $::sdc_file

    # The placer and the repairs must see scan_en switch, so that its net
    # gets a buffer tree and the shift paths get hold repair. Sign-off holds
    # it by case analysis in each mode. test_mode stays at 0, because freeing
    # it would time the reset bypass against the port budget.
    unset_case_analysis [get_ports $::free_mode_ports]
}

proc flow_settings {} {
    set_thread_count $::thread_count
    source $::platform_dir/setRC.tcl
    set_dont_use [read_word_list $::dont_use_file]
}

# Layer settings need the tracks, which the floorplan makes.
proc flow_routing_settings {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
}

proc flow_open {stage} {
    flow_read_libraries
    read_db [file join $::build_dir $stage.odb]
    flow_read_constraints
    flow_settings
    flow_routing_settings
}

proc flow_save {stage} {
    write_db      [file join $::build_dir $stage.odb]
    write_def     [file join $::build_dir $stage.def]
    write_verilog [file join $::build_dir $stage.v]
    flow_message "wrote $stage.odb, $stage.def and $stage.v"
}

# A stage may be followed by commands of the tool in use, kept with the tool
# settings. The hook folder is optional.
proc flow_hook {name} {
    set folder [flow_env FLOW_HOOKS ""]
    if {$folder eq ""} { return }
    set path [file join $folder $name.tcl]
    if {[file exists $path]} {
        flow_message "hook $path"
        uplevel #0 [list source $path]
    }
}

# ============================================================================
# Geometry
# ============================================================================

proc snap_down {value step {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_near {value step {origin 0.0}} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc microns {units} {
    return [ord::dbu_to_microns $units]
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc instances_of {master_name {pattern *}} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# Places a row of pins evenly along one die edge, between two coordinates
# along that edge, in the order given.
proc place_pin_row {pins edge from to layer} {
    set count [llength $pins]
    if {$count == 0} { return }
    set die [[block] getDieArea]
    set x_low  [microns [$die xMin]]
    set y_low  [microns [$die yMin]]
    set x_high [microns [$die xMax]]
    set y_high [microns [$die yMax]]
    set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach pin $pins {
        set along [expr {$count > 1 ? $from + $index * $step : ($from + $to) / 2.0}]
        switch -- $edge {
            west  { set location [list $x_low  $along] }
            east  { set location [list $x_high $along] }
            south { set location [list $along  $y_low] }
            north { set location [list $along  $y_high] }
            default { error "place_pin_row: unknown edge $edge" }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# ============================================================================
# Checks
# ============================================================================

# Stops the stage on an instance with an open supply pin or a broken grid
# and, once the chains are stitched, on an unconstrained endpoint, an
# unclocked register or a broken generated clock.
proc flow_check_design {stage {constraints 1}} {
    if {$constraints} {
        set report [file join $::build_dir reports ${stage}_check_setup.rpt]
        file mkdir [file dirname $report]
        check_setup -verbose -no_clock -generated_clocks -loops > $report
        set handle [open $report r]
        set text [string trim [read $handle]]
        close $handle
        if {$text ne ""} { error "$stage: constraints leave gaps, see $report" }

        # Endpoints that only the asynchronous resets reach are bounded by
        # set_max_delay, which check_setup does not count.
        set unconstrained {}
        with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
        set listed [regexp -all -inline -line {^\s+\S+$} $listing]
        if {[llength $listed] > 100} { error "$stage: [llength $listed] unconstrained endpoints" }
        foreach line $listed {
            set name [string trim $line]
            set starts [get_fanin -to [get_pins $name] -startpoints_only]
            set others [lsearch -all -inline -not -exact [lmap start $starts { get_full_name $start }] {}]
            foreach port $::reset_ports { set others [lsearch -all -inline -not -exact $others $port] }
            if {[llength $others] || ![llength $starts]} { lappend unconstrained $name }
        }
        if {[llength $unconstrained]} {
            error "$stage: [llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
        }
    }

    set open_supplies {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open_supplies]} {
        error "$stage: [llength $open_supplies] open supply pins, such as [lindex $open_supplies 0]"
    }
    foreach net {VDD VSS} { check_power_grid -net $net }
    flow_message "$stage: design checks passed"
}
