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
# at the copy's corner is nearest to that of the other tree plus a delay,
# timed on global routes.
proc match_insertion {clock other delay} {
    set corner $::cfg_clock_corner
    set target [expr {[mean_arrival $other $corner] + $delay}]
    set arrival [mean_arrival $clock $corner]
    set step 0.0
    while {$target - $arrival > $step / 2} {
        global_route -start_incremental
        lengthen_root_chain $clock
        rule_clock_nets
        global_route -end_incremental
        estimate_parasitics -global_routing
        set previous $arrival
        set arrival [mean_arrival $clock $corner]
        set step [expr {$arrival - $previous}]
        if {$step <= 0.0} { error "clock: a buffer at the root of $clock added no delay" }
    }
    flow_message [format "%s delayed by %d buffers at its root, %+.3f ns against %s plus %.2f ns at %s" \
        $clock [llength [root_chain $clock]] [expr {$arrival - $target}] $other $delay $corner]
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

# Clock pins of the registers whose outputs reach an SRAM data, address or
# enable pin, by the tree net that clocks them, for every SRAM or for the
# instances given.
proc macro_launch_pins {{macros {}}} {
    if {![llength $macros]} {
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] isBlock]} { lappend macros $inst }
        }
    }
    set leaves {}
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
            foreach start [get_fanin -to [iterm_pin $iterm] -startpoints_only -only_cells] {
                set register [[block] findInst [get_full_name $start]]
                if {$register eq "NULL" || [[$register getMaster] isBlock]} continue
                set clock_pin [$register findITerm CLK]
                if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
                dict set leaves [[$clock_pin getNet] getName] [$register getName] $clock_pin
            }
        }
    }
    return $leaves
}

# Every clock gate with its depth from the clock port, the registers behind
# it with their mean arrival against that of their clock at each corner, and
# the worst setup and hold slack of its enable.
proc report_clock_gates {stage} {
    set report [file join $::build_dir reports ${stage}_clock_gates.rpt]
    set handle [open $report w]
    set means {}
    foreach clock [all_clocks] {
        foreach corner [dict keys $::corner_libs] {
            dict set means [get_name $clock] $corner [mean_arrival [get_name $clock] $corner]
        }
    }
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} continue
        set clock_pin [$inst findITerm CLK]
        set clock [pin_clock [iterm_pin $clock_pin]]

        set depth 0
        set net [$clock_pin getNet]
        while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
            incr depth
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }

        set registers 0
        set buffers 0
        set sums {}
        set pending [list [[$inst findITerm GCLK] getNet]]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
                    incr buffers
                    lappend pending [[$load getFirstOutput] getNet]
                } elseif {[$iterm isClocked]} {
                    incr registers
                    foreach corner [dict keys $::corner_libs] {
                        dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) \
                            + [clock_pin_arrival [iterm_pin $iterm] $corner]}]
                    }
                }
            }
        }
        set offsets [lmap corner [dict keys $::corner_libs] {
            format "%+.3f %s" [expr {$registers ? [dict get $sums $corner] / $registers - [dict get $means $clock $corner] : 0.0}] $corner
        }]
        set enable [get_pins "[$inst getName]/GATE"]
        set line [format "gate %-48s %-8s depth %2d, %4d registers behind %3d buffers, arrival %s, enable setup %.3f hold %.3f ns" \
            [$inst getName] $clock $depth $registers $buffers [join $offsets ", "] \
            [get_property $enable slack_max] [get_property $enable slack_min]]
        puts $handle $line
        incr count
    }
    close $handle
    flow_message "$stage: $count clock gates, see $report"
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

# ============================================================================
# SRAM input registers
# ============================================================================

# The registers that drive the SRAM inputs are clocked one buffer after
# their leaf. The SRAM hold time (0.34 to 0.42 ns at the fast corner) is
# larger than the lead that a tap on the tree can give the macro clock pins,
# and the later launch adds about 0.07 ns at the fast corner to every SRAM
# input at once. The inputs of these registers keep at least 0.04 ns of hold
# slack after it, and the SRAM inputs about 5 ns of setup slack.
set launch_leaves [macro_launch_pins]
set launch_count 0
set launch_registers 0
dict for {leaf registers} $launch_leaves {
    set x 0.0
    set y 0.0
    foreach iterm [dict values $registers] {
        lassign [$iterm getAvgXY] - pin_x pin_y
        set x [expr {$x + $pin_x / double([dict size $registers])}]
        set y [expr {$y + $pin_y / double([dict size $registers])}]
    }
    insert_buffer -buffer_cell $macro_launch_buffer \
        -load_pins [lmap name [dict keys $registers] { get_pins $name/CLK }] \
        -location [list [microns [expr {int($x)}]] [microns [expr {int($y)}]]] \
        -buffer_name macro_launch_$launch_count -net_name macro_launch_$launch_count
    incr launch_count
    incr launch_registers [dict size $registers]
}
flow_message "$launch_registers SRAM input registers on $launch_count launch buffers"

# The clock nets run at twice the spacing above the leaves, and the layer
# values of the nets without a rule time them about 10 ps a level late at
# the fast corner. The decisions on the trees are taken on the values fitted
# to the clock nets, and the repairs on those of the data nets.
set_propagated_clock [all_clocks]
rule_clock_nets
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
wire_layer_values clock
estimate_parasitics -global_routing

# ============================================================================
# Insertion of cfg_clk
# ============================================================================

match_insertion cfg_clk core_clk $cfg_clock_delay

# ============================================================================
# SRAM clock taps
# ============================================================================

dict for {name pins} $macro_pins {
    set root [dict get $macro_clocks $name]
    set mean [mean_arrival [dict get $clock_nets $root] $setup_corner]
    hang_macro_clock $pins [tap_candidates [[block] findNet $root]] $macro_clock_lead $mean
}

# ============================================================================
# Second launch buffer
# ============================================================================

# Taps far from a macro give it less lead, down to about 0.26 ns at the fast
# corner for the banks at the west edge. The registers that drive such a
# macro are clocked one more buffer later, which took the hold buffers of the
# clock stage from 985 to 806 with the setup slack unchanged.
set core_mean [mean_arrival core_clk $hold_corner]
set short_macros {}
foreach pin [macro_clock_pins] {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set lead [expr {$core_mean - [clock_pin_arrival $pin $hold_corner]}]
    if {$lead < $macro_short_lead && $inst ni $short_macros} { lappend short_macros $inst }
}
set late_count 0
set late_registers 0
global_route -start_incremental
dict for {leaf registers} [macro_launch_pins $short_macros] {
    lassign [[lindex [dict values $registers] 0] getAvgXY] - x y
    insert_buffer -buffer_cell $macro_launch_buffer \
        -load_pins [lmap name [dict keys $registers] { get_pins $name/CLK }] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name macro_late_$late_count -net_name macro_late_$late_count
    incr late_count
    incr late_registers [dict size $registers]
}
global_route -end_incremental
flow_message "[llength $short_macros] SRAMs lead by less than $macro_short_lead ns at $hold_corner, $late_registers of their input registers on $late_count second launch buffers"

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

# The shift scenes are defined only now, and carry no wire parasitics until
# they are estimated again. Timed without them, the SRAM inputs and the
# crossings read up to 0.2 ns worse in shift mode, and hold repair added
# about 1,600 buffers for it.
estimate_parasitics -global_routing

report_clock_trees clock_tree
report_clock_structure clock_tree
wire_layer_values signal
estimate_parasitics -global_routing
report_stage_timing clock_tree

# ============================================================================
# Timing repair
# ============================================================================

# The repairs, too, are timed on global routes, on which the SRAM taps were
# chosen. Hold waits for the extracted wires (setup.tcl).
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $cts_setup_margin
detailed_placement
rule_clock_nets
global_route -end_incremental
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

wire_layer_values clock
estimate_parasitics -global_routing
report_clock_trees clock
report_clock_structure clock
wire_layer_values signal
estimate_parasitics -global_routing
report_stage_timing clock
report_macro_inputs clock
report_clock_gates clock
report_hold_buffers clock

flow_check_design clock

flow_hook clock
flow_save clock
