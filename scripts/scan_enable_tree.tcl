# ----------------------------------------------------------------------------
# scan_enable_tree.tcl
# Buffer trees and arrivals of scan_en and test_mode
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set corner   $::env(TREE_CORNER)
set database $::env(TREE_DB)
set spef     $::env(TREE_SPEF)
set sdc      $::env(TREE_SDC)
set output   $::env(TREE_OUT)
set_thread_count [flow_env TREE_THREADS 4]

# ============================================================================
# Session
# ============================================================================

foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
flow_hook timer
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ============================================================================
# Procedures
# ============================================================================

# Buffers and inverters below a port, by level, and the pins that they reach.
proc port_tree {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "tree: no net on port $port" }
    set pending [list [list [$bterm getNet] 0]]
    set buffers 0
    set depth 0
    set pins 0
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net level
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr buffers
                set depth [expr {max($depth, $level + 1)}]
                lappend pending [list [[$inst getFirstOutput] getNet] [expr {$level + 1}]]
            } else {
                incr pins
            }
        }
    }
    return [list $buffers $depth $pins]
}

# Delay from the port to the end of its worst setup or hold path.
proc port_delay {port kind} {
    with_output_to_variable text {
        report_checks -from [get_ports $port] -path_delay $kind -format full -digits 4
    }
    if {![regexp -line "^\\s*\\S+\\s+(\[-0-9.\]+)\\s+\[v^\]\\s+$port \\(in\\)" $text -> start]} {
        error "tree: no path from $port ($kind)"
    }
    if {![regexp -line {^\s*([-0-9.]+)\s+data arrival time} $text -> arrival]} {
        error "tree: no arrival from $port ($kind)"
    }
    regexp -line {^Endpoint: (\S+)} $text -> endpoint
    return [list [expr {$arrival - $start}] $endpoint]
}

# ============================================================================
# Report
# ============================================================================

# test_mode is held by case analysis in both modes, so only its tree is
# given.
set handle [open $output w]
foreach port {scan_en test_mode} {
    lassign [port_tree $port] buffers depth pins
    if {$port eq "test_mode"} {
        puts $handle [join [list $port $corner $buffers $depth $pins held - held -] "\t"]
        flow_message [format "tree: %s at %s: %d buffers in %d levels to %d pins, held by case analysis" \
            $port $corner $buffers $depth $pins]
        continue
    }
    lassign [port_delay $port max] latest latest_end
    lassign [port_delay $port min] earliest earliest_end
    puts $handle [join [list $port $corner $buffers $depth $pins \
        [format %.3f $latest] $latest_end [format %.3f $earliest] $earliest_end] "\t"]
    flow_message [format "tree: %s at %s: %d buffers in %d levels to %d pins, worst setup path %.3f ns (%s), worst hold path %.3f ns (%s)" \
        $port $corner $buffers $depth $pins $latest $latest_end $earliest $earliest_end]
}
close $handle
