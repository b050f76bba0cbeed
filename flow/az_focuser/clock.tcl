# ----------------------------------------------------------------------------
# clock.tcl
# Clock trees and timing repair of az_focuser
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The tree is built in functional mode alone, and the shift mode joins once
# the tree stands.
set all_timing_modes $timing_modes
set timing_modes     func
flow_open place
set reports [file join $build_dir reports]
file mkdir $reports

# ============================================================================
# Procedures
# ============================================================================

# Clock of each clock port's net.
proc port_nets_of_clocks {} {
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [[block] findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { dict set nets [[$bterm getNet] getName] [get_name $clock] }
        }
    }
    return $nets
}

# Nets of the tree below a root, through buffers and inverters, each with
# the parity of the inverters above it.
proc clock_tree_nets {root} {
    set found {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net parity
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $parity
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} continue
            set output [$inst getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend pending [list [$output getNet] [expr {$kind eq "inv" ? !$parity : $parity}]]
        }
    }
    return $found
}

# Uninverted nets of a tree that a tap may hang on: name, arrival at the
# driver and the driver's place, four items each.
proc tap_candidates {root} {
    set candidates {}
    dict for {name parity} [clock_tree_nets $root] {
        if {$parity} continue
        set net [[block] findNet $name]
        if {[llength [$net getITerms]] > $::cts_cluster_size} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] - x y
        lappend candidates $name [clock_pin_arrival [iterm_pin $driver] $::setup_corner] $x $y
    }
    return $candidates
}

# Delays one tree at its root, one buffer at a time, until its mean arrival
# at the slow corner is nearest to that of the other tree plus a delay.
proc match_insertion {clock other {delay 0.0}} {
    set target [expr {[mean_arrival $other $::setup_corner] + $delay}]
    set arrival [mean_arrival $clock $::setup_corner]
    set step 0.0
    while {$target - $arrival > $step / 2} {
        lengthen_root_chain $clock
        estimate_parasitics -placement
        set previous $arrival
        set arrival [mean_arrival $clock $::setup_corner]
        set step [expr {$arrival - $previous}]
        if {$step <= 0.0} { error "clock: a buffer at the root of $clock added no delay" }
    }
    flow_message [format "%s delayed by %d buffers at its root, %+.3f ns against %s plus %.2f ns at %s" \
        $clock [llength [root_chain $clock]] [expr {$arrival - $target}] $other $delay $::setup_corner]
}

# Hangs the clock pins of one SRAM on a buffer of their own, placed beside
# the driver of the tree net whose arrival gives the lead nearest the target.
# The buffer drives the wire to the macro, so that the tree net gains only a
# short stub and its registers keep their arrival. A first net is guessed from
# arrivals, and each later one is corrected by what the last one gave. Each
# try is timed on global routes, which foretell the routed tree far better
# than the placement does.
proc hang_macro_clock {pins candidates target_lead mean} {
    set inst [[lindex $pins 0] getInst]
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] - pin_x pin_y
        incr x [expr {$pin_x / [llength $pins]}]
        incr y [expr {$pin_y / [llength $pins]}]
    }

    global_route -start_incremental
    set name "[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]_clock"
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    foreach iterm $pins { $iterm connect $net }
    set buffer [new_buffer $::macro_clock_buffer $name "" $net $x $y]
    set input [$buffer findITerm A]
    set pin [iterm_pin [lindex $pins 0]]

    set wanted [expr {$mean - $target_lead - 0.15}]
    set tried {}
    set best {}
    for {set attempt 0} {$attempt < 8} {incr attempt} {
        set ranked {}
        foreach {tap arrival tap_x tap_y} $candidates {
            if {$tap in $tried} continue
            set distance [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
            if {$distance > $::macro_clock_reach} continue
            lappend ranked [list [expr {abs($arrival - $wanted) + 0.0002 * $distance}] $tap $arrival $tap_x $tap_y]
        }
        if {![llength $ranked]} break
        lassign [lindex [lsort -real -index 0 $ranked] 0] - tap arrival tap_x tap_y
        lappend tried $tap
        if {$attempt} { global_route -start_incremental }
        hang_buffer $buffer $tap $tap_x $tap_y
        global_route -end_incremental
        estimate_parasitics -global_routing
        set lead [expr {$mean - [clock_pin_arrival $pin $::setup_corner]}]
        if {![llength $best] || abs($lead - $target_lead) < abs([lindex $best 1] - $target_lead)} {
            set best [list $tap $lead $tap_x $tap_y]
        }
        if {abs($lead - $target_lead) < 0.02} break
        set wanted [expr {$arrival + $lead - $target_lead}]
    }
    lassign $best tap lead tap_x tap_y
    if {$tap ne [[$input getNet] getName]} {
        global_route -start_incremental
        hang_buffer $buffer $tap $tap_x $tap_y
        global_route -end_incremental
        estimate_parasitics -global_routing
    }
    set_dont_touch [get_cells $name]
    flow_message [format "%s hangs on %s, %.0f um away, %.3f ns ahead at %s" [$inst getName] $tap \
        [microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]] $lead $::setup_corner]
}

proc hang_buffer {buffer tap x y} {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect [[block] findNet $tap]
    $buffer setLocation $x $y
}

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder balances the SRAM clock pins with the registers and
# ignores a latency set on a pin, so they are taken off before the tree and
# hung on an earlier net after it.
set clock_nets [port_nets_of_clocks]
set macro_pins {}
set macro_clocks {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} continue
        if {![dict exists $clock_nets [$net getName]]} continue
        dict lappend macro_pins [$inst getName] $iterm
        dict set macro_clocks [$inst getName] [$net getName]
        $iterm disconnect
    }
}
flow_message "[llength [concat {*}[dict values $macro_pins]]] SRAM clock pins taken off the tree"

# ============================================================================
# Clock trees
# ============================================================================

clock_tree_synthesis \
    -sink_clustering_size      $cts_cluster_size \
    -root_buf                  $cts_root_buffer \
    -buf_list                  $cts_buffers \
    -max_skew                  $cts_max_skew

# The tree builder leaves the inverted clock of each scan lockup, a clock of
# one register, without a tree, so it gets a buffer beside its flop.
foreach lockup [instances_of $lockup_master scan_lockup_*] {
    set name [$lockup getName]
    lassign [$lockup getLocation] x y
    insert_buffer -buffer_cell $lockup_clock_buffer -net [[[$lockup findITerm CLK] getNet] getName] \
        -location [list [microns $x] [microns $y]] -buffer_name ${name}_clock_buffer -net_name ${name}_clock_tree
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Insertion of cfg_clk
# ============================================================================

match_insertion cfg_clk core_clk $cfg_clock_delay

# ============================================================================
# SRAM clock taps
# ============================================================================

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing

dict for {name pins} $macro_pins {
    set root [dict get $macro_clocks $name]
    set mean [mean_arrival [dict get $clock_nets $root] $setup_corner]
    hang_macro_clock $pins [tap_candidates [[block] findNet $root]] $macro_clock_lead $mean
}

global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

# ============================================================================
# Constraints after the tree
# ============================================================================

set timing_modes $all_timing_modes
flow_read_clocked_constraints

report_clock_trees clock_tree
report_clock_structure clock_tree
report_stage_timing clock_tree

# ============================================================================
# Timing repair
# ============================================================================

# The repairs, too, are timed on global routes, on which the SRAM taps were
# chosen.
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_clock_trees clock
report_clock_structure clock
report_stage_timing clock
report_macro_inputs clock
report_hold_buffers clock

flow_check_design clock

flow_hook clock
flow_save clock
