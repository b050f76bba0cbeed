# ----------------------------------------------------------------------------
# port_timing.tcl
# Setup, hold and clock-to-output at the block's ports
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set mode     $::env(PORT_MODE)
set corner   $::env(PORT_CORNER)
set database $::env(PORT_DB)
set spef     $::env(PORT_SPEF)
set sdc      $::env(PORT_SDC)
set output   $::env(PORT_OUT)
set_thread_count [flow_env PORT_THREADS 4]

set port_patterns {s_axis_* m_axis_* s_axil_* scan_* test_mode}

# ============================================================================
# Session
# ============================================================================

foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
flow_hook timer
read_db $database
read_spef $spef

# The budgets are read against the clock edge at the port, as the timing
# views count, and not against the tree's mean arrival. The mean arrival is
# measured after the SDC and written beside the figures. The SPEF is read
# again after the SDC, because a load set after the parasitics is timed
# wrongly.
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set ::clock_tree_built 1
set means {}
foreach clock [all_clocks] {
    dict set means [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

# ============================================================================
# Paths
# ============================================================================

# The worst paths from or to a port, one for each clock of the registers at
# the other end, as dicts of the report's times by that clock. A port such as
# scan_en reaches registers of both clocks, and each clock has its own arc in
# the views. Each clock is reported on its own, because the asynchronous path
# group keeps only the worst recovery or removal check of all clocks.
proc worst_paths {port direction side} {
    set text ""
    foreach clock [all_clocks] {
        if {$direction eq "input"} {
            set through [list -from [get_ports $port] -to $clock]
        } else {
            set through [list -from $clock -to [get_ports $port]]
        }
        with_output_to_variable report {
            report_checks {*}$through -path_delay $side -format full -digits 6
        }
        append text $report
    }
    set worst {}
    foreach block [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end] {
        set edges {}
        set found {}
        foreach line [split $block "\n"] {
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $line -> delay time clock]} {
                lappend edges $time $clock
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+input external delay} $line -> delay time]} {
                dict set found external $delay
                dict set found port_time $time
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay} $line -> delay time]} {
                dict set found external [expr {-$delay}]
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time]} {
                # The summary under the path repeats the arrival negated.
                if {![dict exists $found arrival]} { dict set found arrival $time }
            } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
                dict set found slack $slack
            }
        }
        if {![dict exists $found slack]} continue
        if {[llength $edges] != 4 || ![dict exists $found arrival] || ![dict exists $found external]} {
            error "port_timing: cannot read the $side path of $port:\n$block"
        }
        lassign $edges launch launch_clock capture capture_clock
        dict set found launch $launch
        dict set found capture $capture
        if {$direction eq "input"} {
            dict set found clock $launch_clock
            dict set found register_clock $capture_clock
        } else {
            dict set found clock $capture_clock
            dict set found register_clock $launch_clock
        }
        set register_clock [dict get $found register_clock]
        if {![dict exists $worst $register_clock]
            || [dict get $found slack] < [dict get $worst $register_clock slack]} {
            dict set worst $register_clock $found
        }
    }
    return $worst
}

# Setup or hold needed at an input, or clock-to-output at an output, with the
# clock of the SDC's external delay, the clock of the register at the other
# end, the external delay and the launch-to-capture interval, for each clock
# of the registers.
proc figures {port direction side} {
    set results {}
    foreach path [dict values [worst_paths $port $direction $side]] {
        dict with path {
            if {$direction eq "input" && $side eq "max"} {
                set value [expr {$capture - $port_time - $slack}]
            } elseif {$direction eq "input"} {
                set value [expr {$port_time - $slack - $capture}]
            } else {
                set value [expr {$arrival - $launch}]
            }
            lappend results [list $clock $register_clock $value $external [expr {$capture - $launch}]]
        }
    }
    return [lsort -index 1 $results]
}

set ports {}
foreach pattern $port_patterns {
    foreach port [get_ports -quiet $pattern] {
        if {[get_property $port direction] in {input output}} { lappend ports $port }
    }
}
set ports [lsort -unique -command {apply {{a b} { string compare [get_name $a] [get_name $b] }}} $ports]

set handle [open $output w]
puts $handle [join {record mode corner pass port direction side clock register_clock value_ns external_ns interval_ns} \t]
dict for {clock mean} $means {
    puts $handle [join [list mean $mode $corner - - - - $clock - [format %.4f $mean] - -] \t]
}

proc measure {pass} {
    set count 0
    foreach port $::ports {
        set name [get_name $port]
        set direction [get_property $port direction]
        foreach side {max min} {
            set results [figures $name $direction $side]
            if {![llength $results]} {
                puts $::handle [join [list path $::mode $::corner $pass $name $direction $side - - - - -] \t]
                continue
            }
            foreach result $results {
                lassign $result clock register_clock value external interval
                puts $::handle [join [list path $::mode $::corner $pass $name $direction $side $clock $register_clock \
                    [format %.4f $value] [format %.4f $external] [format %.4f $interval]] \t]
                incr count
            }
        }
    }
    flow_message "port_timing: $::mode $::corner $pass, [llength $::ports] ports, $count paths"
}

# ============================================================================
# Passes
# ============================================================================

# The constraints as written.
measure signoff

# Without the clock uncertainty.
set clocks [all_clocks]
set_clock_uncertainty -setup 0 $clocks
set_clock_uncertainty -hold  0 $clocks
foreach launch $clocks {
    foreach capture $clocks {
        set_clock_uncertainty -from $launch -to $capture -setup 0
        set_clock_uncertainty -from $launch -to $capture -hold  0
    }
}
measure no_uncertainty

# Without the derates as well.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
measure no_derate

close $handle
flow_message "port_timing: wrote $output"
