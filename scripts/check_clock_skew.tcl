# ----------------------------------------------------------------------------
# check_clock_skew.tcl
# Clock insertion and skew at registers and macros
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set corner   $::env(SKEW_CORNER)
set database $::env(SKEW_DB)
set spef     [flow_env SKEW_SPEF ""]
set sdc      $::env(SKEW_SDC)
set_thread_count [flow_env SKEW_THREADS 4]

# Limits in ns. The macro offset is the mean lead of the SRAM clock pins,
# within the flow's window at the slow corner. At the other corners the
# macros must only stay early. The tree skew's tolerance is a share of the
# core_clk period, which the constraints give (see Session).
lassign $macro_lead_window lead_low lead_high
set macro_offset_target  [expr {-($lead_low + $lead_high) / 2.0}]
set macro_offset_margin  [expr {($lead_high - $lead_low) / 2.0}]
set macro_offset_corner   slow
set tree_skew_share       0.02
set tree_skew_target      [flow_env SKEW_TREE_TARGET $cfg_clock_delay]
set tree_skew_corner      $cfg_clock_corner

# The core's copy of the pending parameter set holds at the fast corner only
# with cfg_clk this much after core_clk (specification section 5.1).
set copy_lead_floor       0.50

# ============================================================================
# Session
# ============================================================================

# Without a SPEF, as before routing, the wires are estimated from the
# placement. The parasitics are read again after the SDC, because a load set
# after them is timed wrongly.
proc load_parasitics {} {
    if {$::spef eq ""} {
        source $::wire_settings
        estimate_parasitics -placement
    } else {
        read_spef $::spef
    }
}

foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
flow_hook timer
read_db $database
load_parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
load_parasitics

set core_clocks [get_clocks -quiet core_clk]
if {[llength $core_clocks] != 1} { error "skew: the constraints define no clock core_clk" }
set core_period     [get_property $core_clocks period]
set tree_skew_limit [expr {$tree_skew_share * $core_period}]

# ============================================================================
# Arrivals
# ============================================================================

set macros {}
set block_masters {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros [$inst getName]
    lappend block_masters [[$inst getMaster] getName]
}

# Midway between early and late arrival of the clock's rising edge, from
# its own edge time, or "" where the clock does not reach the pin.
proc rise_arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e+\]+):(\[-0-9.e+\]+)" $text -> early late]} { return "" }
    return [expr {($early + $late) / 2.0 - $edge}]
}

proc statistics {values} {
    set count [llength $values]
    if {$count == 0} { return {0 0 0 0 0} }
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    set low  [lindex $sorted 0]
    set high [lindex $sorted end]
    return [list $count $low $high [expr {$high - $low}] $mean]
}

set failures {}
set means    {}
set offsets  {}
set spread   {}
set lines    {}
set reached  {}
lappend lines [format "%-10s %-10s %7s %9s %9s %9s %9s" clock sinks count min max skew mean]

foreach clock [lmap object [all_clocks] { get_name $object }] {
    set registers {}
    set unreached 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] in $block_masters} continue
        set gate 0
        foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $out]} { set gate 1 }
        }
        if {$gate} continue
        set arrival [rise_arrival $pin $clock]
        if {$arrival eq ""} { incr unreached; continue }
        lappend registers $arrival
    }

    set macro_pins {}
    foreach macro $macros {
        foreach pin [get_pins -of_objects [get_cells $macro]] {
            if {![sta::is_clock $pin]} continue
            dict incr reached [get_full_name $pin] 0
            set arrival [rise_arrival $pin $clock]
            if {$arrival eq ""} continue
            lappend macro_pins $arrival
            dict incr reached [get_full_name $pin]
        }
    }

    if {$unreached} { lappend failures "$clock: $unreached register clock pins have no arrival" }
    if {![llength $registers]} { lappend failures "$clock: no register is reached"; continue }

    lassign [statistics $registers] count low high skew mean
    dict set means $clock $mean
    lappend lines [format "%-10s %-10s %7d %9.3f %9.3f %9.3f %9.3f" $clock registers $count $low $high $skew $mean]
    if {[llength $macro_pins]} {
        lassign [statistics $macro_pins] macro_count macro_low macro_high macro_skew macro_mean
        lappend lines [format "%-10s %-10s %7d %9.3f %9.3f %9.3f %9.3f" $clock macros \
            $macro_count $macro_low $macro_high $macro_skew $macro_mean]
        set offset [expr {$macro_mean - $mean}]
        dict set offsets $clock $offset
        dict set spread $clock [list [expr {$macro_low - $mean}] [expr {$macro_high - $mean}]]
    }
}

# ============================================================================
# Report
# ============================================================================

puts "skew: corner $corner, $database, [expr {$spef eq "" ? "placement estimates" : $spef}]"
puts [join $lines "\n"]

if {[dict size $offsets]} {
    dict for {clock offset} $offsets {
        lassign [dict get $spread $clock] earliest latest
        puts [format "skew: %s macro offset %.3f ns from the register mean (%.3f to %.3f), target %.2f" \
            $clock $offset $earliest $latest $macro_offset_target]
        if {$corner eq $macro_offset_corner} {
            if {abs($offset - $macro_offset_target) > $macro_offset_margin} {
                lappend failures [format "%s: macro offset %.3f ns, outside %.2f +- %.2f" \
                    $clock $offset $macro_offset_target $macro_offset_margin]
            }
        } elseif {$latest >= 0.0} {
            lappend failures [format "%s: a macro clock pin is %.3f ns after the register mean" $clock $latest]
        }
    }
} else {
    lappend failures "no macro clock pin is reached"
}
dict for {pin count} $reached {
    if {$count == 0} { lappend failures "macro clock pin $pin is reached by no clock" }
}

if {[dict exists $means core_clk] && [dict exists $means cfg_clk]} {
    set tree_skew [expr {[dict get $means cfg_clk] - [dict get $means core_clk]}]
    puts [format "skew: cfg_clk mean insertion minus core_clk's %.3f ns, target %.3f +- %.4f (%.0f %% of %.3f) and at least %.2f at %s" \
        $tree_skew $tree_skew_target $tree_skew_limit [expr {100.0 * $tree_skew_share}] $core_period \
        $copy_lead_floor $tree_skew_corner]
    if {$corner eq $tree_skew_corner} {
        if {abs($tree_skew - $tree_skew_target) > $tree_skew_limit} {
            lappend failures [format "tree skew %.3f ns, outside %.3f +- %.4f" $tree_skew $tree_skew_target $tree_skew_limit]
        }
        if {$tree_skew < $copy_lead_floor} {
            lappend failures [format "copy lead %.3f ns, under %.2f" $tree_skew $copy_lead_floor]
        }
    } elseif {$tree_skew <= 0.0} {
        lappend failures [format "cfg_clk is %.3f ns ahead of core_clk" [expr {-$tree_skew}]]
    }
} else {
    lappend failures "core_clk or cfg_clk reaches no register"
}

foreach failure $failures { puts "skew: FAIL: $failure" }
if {[llength $failures]} {
    puts "skew: FAIL"
    exit 1
}
puts "skew: PASS"
