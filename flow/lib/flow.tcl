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
    flow_hook timer
}

proc flow_read_constraints {} {
    set_mode func
    read_sdc $::sdc_file
    if {"shift" ni $::timing_modes} { return }

    # The shift mode gets scenes of its own at each corner. They take their
    # parasitics by name once the wires are extracted, and the estimates of
    # the placement or global routes until then.
    read_sdc -mode shift $::shift_sdc
    if {![info exists ::shift_scenes_defined]} {
        dict for {corner libs} $::corner_libs { define_scene shift_$corner -mode shift -liberty $libs }
        set ::shift_scenes_defined 1
    }
    set_mode func
}

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again after it.
#
# The hold margins are added to the hold uncertainty that the constraints
# set, for the flow only: a general one on every clock and a larger one on the
# SRAM clock pins.
proc flow_read_clocked_constraints {} {
    set ::clock_tree_built 1
    flow_read_constraints
    foreach mode $::timing_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
        set_hold_margins $::hold_margin $::macro_hold_margin $::cross_hold_margin
    }
    set_mode func
}

# Scenes of every mode that the flow times, by corner.
proc timing_scenes {} {
    set scenes [dict keys $::corner_libs]
    if {"shift" in $::timing_modes} { lappend scenes {*}[lmap corner $scenes { string cat shift_ $corner }] }
    return $scenes
}

proc set_hold_margins {general macro {cross ""}} {
    if {$cross eq ""} { set cross $general }
    if {![info exists ::hold_uncertainty]} { error "the constraints set no hold_uncertainty" }
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $general}] [all_clocks]

    # The uncertainty between two clocks overrides that of each, so paths
    # between the clocks get their own margin on top of the port skew.
    if {[info exists ::port_skew]} {
        foreach launch [all_clocks] {
            foreach capture [all_clocks] {
                if {[get_name $launch] eq [get_name $capture]} continue
                set_clock_uncertainty -from $launch -to $capture -hold \
                    [expr {$::hold_uncertainty + $::port_skew + $cross}]
            }
        }
    }
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $macro}] [get_pins [macro_clock_pins]]
}

proc flow_settings {} {
    set_thread_count $::thread_count
    source $::wire_settings
    set_dont_use [read_word_list $::dont_use_file]
}

# Layer settings need the tracks, which the floorplan makes.
proc flow_routing_settings {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
}

proc flow_open {stage {clocked 0}} {
    flow_read_libraries
    read_db [file join $::build_dir $stage.odb]
    if {$clocked} { flow_read_clocked_constraints } else { flow_read_constraints }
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
# Hooks hold the layout tool's own commands (FLOW_HOOKS). The timer's
# settings are sourced in every session that reads the Liberty, the checks'
# too, so that all time as sign-off does.
proc flow_hook {name} {
    set folder [flow_env FLOW_HOOKS tools/hooks]
    if {$folder eq ""} { return }
    set path [file join $folder $name.tcl]
    if {[file exists $path]} {
        flow_message "hook $path"
        uplevel #0 [list source $path]
    }
}

# ============================================================================
# Spacing rules
# ============================================================================

# Creates a rule of wider spacing on the signal layers once, and gives it to
# each net that has no rule. The nets that the tree builder ruled keep its own.
proc rule_nets {rule spacing nets what {width *1}} {
    if {[[block] findNonDefaultRule $rule] eq "NULL"} {
        set layers [string map {- :} $::signal_layers]
        create_ndr -name $rule -spacing "$layers $spacing" -width "$layers $width"
    }
    set given 0
    foreach net $nets {
        if {[$net getNonDefaultRule] ne "NULL"} continue
        assign_ndr -ndr $rule -net [$net getName]
        incr given
    }
    flow_message "spacing: $rule given to $given of [llength $nets] $what"
}

# Nets of the clock trees that drive no register or SRAM clock pin, walked
# from the clock ports through buffers, inverters and clock gates.
proc clock_nets_above_leaves {} {
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [[block] findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
        }
    }
    set seen {}
    set above {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                set output [$inst getFirstOutput]
            } elseif {[$master findMTerm GCLK] ne "NULL" && $pin eq "CLK"} {
                set output [$inst findITerm GCLK]
            } else {
                if {[$master isBlock] || $pin eq "CLK"} { incr sinks }
                continue
            }
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
        if {!$sinks} { lappend above $net }
    }
    return $above
}

proc rule_clock_nets {} {
    rule_nets $::clock_rule $::clock_spacing [clock_nets_above_leaves] "clock nets above the leaves"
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
        check_setup -verbose -generated_clocks -loops > $report
        set handle [open $report r]
        set text [string trim [read $handle]]
        close $handle
        if {$text ne ""} { error "$stage: constraints leave gaps, see $report" }

        # The spare flops have their clocks tied low, so they are the only
        # registers allowed without a clock.
        with_output_to_variable listing { check_setup -verbose -no_clock }
        set unclocked {}
        foreach line [split $listing "\n"] {
            set line [string trim $line]
            if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register} $line]} continue
            if {[string match "${::spare_prefix}*" $line]} continue
            lappend unclocked $line
        }
        set handle [open $report a]
        puts -nonewline $handle $listing
        close $handle
        if {[llength $unclocked]} {
            error "$stage: [llength $unclocked] unclocked register pins, such as [lindex $unclocked 0], see $report"
        }

        # Endpoints that only the asynchronous resets reach are bounded by
        # set_max_delay, which check_setup does not count.
        set unconstrained {}
        with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
        set listed [regexp -all -inline -line {^\s+\S+$} $listing]
        if {[llength $listed] > 100} { error "$stage: [llength $listed] unconstrained endpoints" }
        foreach line $listed {
            set name [string trim $line]
            # An input that drives nothing is listed too, once its delay
            # counts from a reference pin behind the tree.
            if {[llength [get_ports -quiet $name]]} continue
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

# ============================================================================
# Clock trees
# ============================================================================

# Midway between the early and the late rising arrival of the clock at a pin.
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc pin_clock {pin} {
    with_output_to_variable text { report_arrival -scene $::setup_corner $pin }
    if {![regexp {\((\S+) \^\) r} $text -> clock]} { error "no clock at [get_full_name $pin]" }
    return $clock
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock pins of the SRAMs that a clock reaches; the tied BIST clocks are left
# out.
proc macro_clock_pins {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
            set pin [iterm_pin $iterm]
            if {[catch { clock_pin_arrival $pin $::setup_corner }]} continue
            lappend found $pin
        }
    }
    return $found
}

# Register clock pins of a clock, without macros and clock gates. The scan
# lockups, on the falling edge, are left out too.
proc register_clock_pins {clock} {
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} continue
        lappend found $pin
    }
    return $found
}

proc mean_arrival {clock corner} {
    set times [lmap pin [register_clock_pins $clock] { clock_pin_arrival $pin $corner }]
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc new_buffer {master_name name net_in net_out x y} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
    if {$net_in ne ""} { [$inst findITerm A] connect $net_in }
    [$inst findITerm X] connect $net_out
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The chain of buffers that delays a tree at its root, nearest the port
# first. They are named CLOCK_match_N, N counting up from the tree.
proc root_chain {clock} {
    set chain {}
    foreach inst [[block] getInsts] {
        if {[regexp "^${clock}_match_(\\d+)$" [$inst getName] -> index]} { lappend chain [list $index $inst] }
    }
    return [lmap entry [lsort -integer -decreasing -index 0 $chain] { lindex $entry 1 }]
}

# Adds a buffer to the chain, between the port and the rest.
proc lengthen_root_chain {clock} {
    set port [[block] findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
    lassign [$port getFirstPinLocation] - x y
    set core [[block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 10])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [dbu 10])}]
    set index 0
    foreach inst [root_chain $clock] {
        regexp {_(\d+)$} [$inst getName] -> number
        set index [expr {max($index, $number + 1)}]
    }
    set name "${clock}_match_$index"
    set root [$port getNet]
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    set chain [lmap inst [root_chain $clock] { $inst getName }]
    if {[llength $chain]} { unset_dont_touch [get_cells $chain] }
    foreach iterm [$root getITerms] { $iterm disconnect; $iterm connect $net }
    new_buffer $::cts_match_buffer $name $root $net $x $y
    set_dont_touch [get_cells [concat $chain $name]]
}

# Takes the buffer nearest the port out of the chain.
proc shorten_root_chain {clock} {
    set chain [lmap inst [root_chain $clock] { $inst getName }]
    if {![llength $chain]} { error "$clock has no buffer at its root to take out" }
    unset_dont_touch [get_cells $chain]
    set inst [[block] findInst [lindex $chain 0]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] { $iterm disconnect; $iterm connect $input }
    odb::dbNet_destroy $output
    if {[llength $chain] > 1} { set_dont_touch [get_cells [lrange $chain 1 end]] }
}

# Buffers added or taken out of the chain for the nearest match of the
# insertion delays at the copy's corner, the clock being a given delay after
# the other, counting one buffer's delay as that of the chain's first.
proc root_chain_correction {clock other {delay 0.0}} {
    set chain [root_chain $clock]
    if {![llength $chain]} { return 0 }
    set inst [lindex $chain 0]
    set corner $::cfg_clock_corner
    set step [expr {[clock_pin_arrival [iterm_pin [$inst findITerm X]] $corner] \
                  - [clock_pin_arrival [iterm_pin [$inst findITerm A]] $corner]}]
    set offset [expr {[mean_arrival $clock $corner] - [mean_arrival $other $corner] - $delay}]
    return [expr {-round($offset / $step)}]
}

# Insertion delay and spread of each clock at each corner, the offset
# between the two trees and the lead of the SRAM clock pins.
proc report_clock_trees {stage} {
    set report [file join $::build_dir reports ${stage}_clocks.rpt]
    set handle [open $report w]
    set corners [dict keys $::corner_libs]
    set means {}
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set pins [register_clock_pins $clock]
        foreach corner $corners {
            set times [lmap pin $pins { clock_pin_arrival $pin $corner }]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set means $clock $corner $mean
            set line [format "clock %-8s %-4s %5d registers, insertion %.3f ns, spread %+.3f to %+.3f ns" \
                $clock $corner [llength $pins] $mean \
                [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
            puts $handle $line
            flow_message $line
        }
    }
    set clocks [dict keys $means]
    if {[llength $clocks] == 2} {
        lassign $clocks first second
        foreach corner $corners {
            set line [format "clock %s against %s at %s: %+.3f ns" $second $first $corner \
                [expr {[dict get $means $second $corner] - [dict get $means $first $corner]}]]
            puts $handle $line
            flow_message $line
        }
    }
    foreach pin [macro_clock_pins] {
        set leads {}
        foreach corner $corners {
            lappend leads [format "%.3f ns %s" \
                [expr {[dict get $means [pin_clock $pin] $corner] - [clock_pin_arrival $pin $corner]}] $corner]
        }
        set line "macro clock [get_full_name $pin] leads the registers by [join $leads {, }]"
        puts $handle $line
        flow_message $line
    }
    close $handle
    foreach corner $corners {
        report_clock_skew -scenes $corner -digits 3 >> $report
    }
}

# ============================================================================
# Timing reports
# ============================================================================

proc report_stage_timing {stage} {
    set reports [file join $::build_dir reports]
    report_checks -path_delay max -group_path_count 20 -scenes $::setup_corner \
        -fields {slew capacitance fanout} -digits 3 > [file join $reports ${stage}_setup.rpt]
    report_checks -path_delay min -group_path_count 20 -scenes [timing_scenes] \
        -fields {slew capacitance fanout} -digits 3 > [file join $reports ${stage}_hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $reports ${stage}_electrical.rpt]
    foreach scene [timing_scenes] {
        flow_message [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    set handle [open [file join $reports ${stage}_electrical.rpt] r]
    set violations [regexp -all -line {\(VIOLATED\)} [read $handle]]
    close $handle
    flow_message "$stage: $violations slew, capacitance or fanout violations"
}

# Cell area without fill and macros, and the count and area of the cells
# whose names match a pattern. Hold repair names its buffers hold*.
proc cell_area {{pattern *}} {
    set count 0
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        if {![string match $pattern [$inst getName]]} continue
        incr count
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return [list $count $area]
}

proc report_hold_buffers {stage} {
    lassign [cell_area] cells area
    lassign [cell_area hold*] buffers hold_area
    flow_message [format "%s: %d cells, %.0f um2; %d hold buffers, %.0f um2, %.2f%% of the cell area" \
        $stage $cells $area $buffers $hold_area [expr {100 * $hold_area / $area}]]
}

# ============================================================================
# Routed changes
# ============================================================================

# Master, place and nets of every instance, to find what a change touched.
proc layout_snapshot {} {
    set snapshot {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set snapshot [$inst getName] [instance_state $inst]
    }
    return $snapshot
}

proc instance_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [lsort $nets]]
}

# Nets of the instances that were added, removed, resized, moved or wired
# anew since the snapshot.
proc touched_nets {snapshot} {
    set names {}
    set seen {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set name [$inst getName]
        dict set seen $name 1
        set state [instance_state $inst]
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $state} continue
        lappend names {*}[lindex $state 3]
        if {[dict exists $snapshot $name]} { lappend names {*}[lindex [dict get $snapshot $name] 3] }
    }
    dict for {name state} $snapshot {
        if {![dict exists $seen $name]} { lappend names {*}[lindex $state 3] }
    }
    set nets {}
    foreach name [lsort -unique $names] {
        set net [[block] findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# Legalizes the changes made since the snapshot, which was taken before
# global_route -start_incremental, and routes the nets that they touched.
proc route_changes {snapshot stage} {
    detailed_placement
    set nets [touched_nets $snapshot]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    flow_message "$stage: [llength $nets] nets to route again"
    global_route -end_incremental
    detailed_route \
        -output_drc        [file join $::build_dir reports ${stage}_drc.rpt] \
        -droute_end_iter   $::route_end_iteration \
        -verbose           1
}

# Router violations left in the report of the last detailed route.
proc router_violations {stage} {
    set path [file join $::build_dir reports ${stage}_drc.rpt]
    if {![file exists $path]} { error "$stage: the router wrote no report" }
    set handle [open $path r]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    flow_message "$stage: $count router violations"
    return $count
}

# Timing on the extracted wires. The timer takes them through a SPEF file.
# Each corner reads the extraction with its own capacitance scale, as
# sign-off does. The constraints are read again on the new wires, because
# the port budgets count from the registers' mean clock arrival.
proc read_extraction {stage} {
    set spef [file join $::build_dir $stage.spef]
    set def [file join $::build_dir ${stage}_extract.def]
    set log [file join $::build_dir logs ${stage}_extract.log]
    file delete -force $spef
    write_def $def
    exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_THREADS=$::thread_count \
        $::extractor -no_init -no_splash -exit [file join $::flow_dir extract.tcl] > $log 2>@1
    if {![file exists $spef]} { error "extraction wrote no $spef, see $log" }
    file delete $def
    foreach corner [dict keys $::corner_libs] {
        set scaled [file join $::build_dir ${stage}_$corner.spef]
        exec $::python scripts/spef_corner.py $spef $scaled --scale [dict get $::corner_capacitance $corner]
        read_spef -corner $corner $scaled
        if {"shift" in $::timing_modes} {
            read_spef -name shift_$corner $scaled
            define_scene shift_$corner -mode shift -liberty [dict get $::corner_libs $corner] -spef shift_$corner
        }
    }
    flow_read_clocked_constraints
    restate_output_delays $::setup_corner $::hold_corner
}

# Output port budgets as sign-off counts them. The constraints give each
# output delay a reference pin near the clock's mean arrival. Sign-off takes
# that pin's arrival on the launch side (late for setup, early for hold); the
# layout tool takes it as a capture clock (early for setup, late for hold)
# and removes the common path pessimism, so it read every output port 46 to
# 107 ps worse (run r22). Once the wires are extracted, each budget is
# restated as a number against the pin's arrival as sign-off counts it:
# setup at the setup corner, hold at the hold corner.
proc reference_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising arrival at [get_full_name $pin] in $scene"
    }
    return [list $early $late]
}

proc output_port_groups {mode} {
    if {$mode eq "func"} {
        return [list $::stream_in_outputs $::stream_in_budget core_clk \
                     $::stream_out_outputs $::stream_out_budget core_clk \
                     $::control_outputs $::control_budget cfg_clk \
                     $::test_outputs $::test_budget core_clk]
    }
    return [list $::core_outputs $::shift_budget core_clk $::cfg_outputs $::shift_budget cfg_clk]
}

proc restate_output_delays {setup_corner hold_corner} {
    foreach mode $::timing_modes {
        set_mode $mode
        set prefix [expr {$mode eq "func" ? "" : "shift_"}]
        set covered 0
        foreach {ports budget clock} [output_port_groups $mode] {
            set pin [lindex [at_mean_arrival $clock] end]
            set late  [lindex [reference_arrival $pin $prefix$setup_corner] 1]
            set early [lindex [reference_arrival $pin $prefix$hold_corner] 0]
            set_output_delay -clock $clock -network_latency_included -max [expr {$budget - $late}] $ports
            set_output_delay -clock $clock -network_latency_included -min [expr {0.0 - $early}] $ports
            incr covered [llength $ports]
        }
        if {$covered != [llength [all_outputs]]} {
            error "restate_output_delays: $covered of [llength [all_outputs]] outputs in the $mode groups"
        }
    }
    set_mode func
}

proc timing_misses {} {
    set misses 0
    foreach scene [timing_scenes] {
        if {[worst_slack -max -scene $scene] < 0.0 || [worst_slack -min -scene $scene] < 0.0} { incr misses }
    }
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    incr misses [regexp -all -line {\(VIOLATED\)} $text]
    return $misses
}

# Cells of each clock's tree from its port, by level, and the depth of its
# registers: buffers, inverters and clock gates count as levels.
proc report_clock_structure {stage} {
    set report [file join $::build_dir reports ${stage}_clock_cells.rpt]
    set handle [open $report w]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set port [[block] findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
        set pending [list [list [$port getNet] 0]]
        set seen {}
        set cells 0
        set area 0.0
        set depths {}
        while {[llength $pending]} {
            set pending [lassign $pending entry]
            lassign $entry net depth
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                set output ""
                if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                    set output [$inst getFirstOutput]
                } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                    set output [$inst findITerm GCLK]
                }
                if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
                    incr cells
                    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
                    lappend pending [list [$output getNet] [expr {$depth + 1}]]
                } elseif {[$iterm isClocked]} {
                    dict incr depths $depth
                }
            }
        }
        set levels [lsort -integer [dict keys $depths]]
        set line [format "clock %-8s %5d tree cells, %.0f um2, registers %d to %d levels deep (%s)" \
            $clock $cells $area [lindex $levels 0] [lindex $levels end] \
            [join [lmap level $levels { format "%d:%d" $level [dict get $depths $level] }] " "]]
        puts $handle $line
        flow_message $line
    }
    close $handle
}

# Worst setup and hold slack at the data, address and enable pins of each
# SRAM, with the hold margin of the flow left out.
proc report_macro_inputs {stage} {
    set report [file join $::build_dir reports ${stage}_macro_inputs.rpt]
    set handle [open $report w]
    set margin $::macro_hold_margin
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set setup Inf
        set hold Inf
        set count 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            set pin [iterm_pin $iterm]
            set late [get_property $pin slack_max]
            set early [get_property $pin slack_min]
            if {$late eq "" || $early eq "" || abs($late) > 1e20} continue
            incr count
            set setup [expr {min($setup, $late)}]
            set hold [expr {min($hold, $early)}]
        }
        if {!$count} continue
        set line [format "macro inputs %-55s %3d pins, setup %.3f ns, hold %.3f ns (%.3f with the flow's margin)" \
            [$inst getName] $count $setup [expr {$hold + $margin}] $hold]
        puts $handle $line
        flow_message $line
    }
    close $handle
}
