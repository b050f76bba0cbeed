# ----------------------------------------------------------------------------
# tree_nets.tcl
# Nets of the clock, reset and scan_en trees, with noise estimate
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set corner   $::env(NOISE_CORNER)
set database $::env(NOISE_DB)
set spef     $::env(NOISE_SPEF)
set nets_out $::env(NOISE_NETS)
set_thread_count [flow_env NOISE_THREADS 4]

foreach path [list $database $spef] {
    if {![file exists $path]} { error "noise: no file $path" }
}

# ============================================================================
# Session
# ============================================================================

# One corner, in both modes, as the flow times it
set corner_libs [dict create $corner [dict get $corner_libs $corner]]
set setup_corner $corner
flow_read_libraries
read_db $database
flow_read_constraints
read_spef -corner $corner $spef
read_spef -name shift_$corner $spef
define_scene shift_$corner -mode shift -liberty [dict get $corner_libs $corner] -spef shift_$corner
flow_read_clocked_constraints

# ============================================================================
# Procedures
# ============================================================================

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Wire length in um and the length on each routing layer, from the routed
# shapes. Vias are left out.
proc wire_figures {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list 0.0 -] }
    set lengths [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} continue
        dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
    set layers [lmap {layer length} [lsort -stride 2 -index 0 $lengths] { format %s:%.1f $layer [microns $length] }]
    return [list [format %.1f [microns [$wire getLength]]] [expr {[llength $layers] ? [join $layers ,] : "-"}]]
}

# Walks a tree down from its root net. Buffers, inverters and, on clocks,
# clock gates are part of the tree. Every other input ends the walk: a
# clock pin of a register or SRAM counts as a sink, anything else as a load.
# Returns one entry per net: net, level, sinks, loads.
proc walk_tree {root {through_gates 0}} {
    set found {}
    set pending [list [list $root 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net level
        set sinks 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] || ($through_gates && [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
                set output [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "noise: [$inst getName] drives nothing" }
                lappend pending [list [$output getNet] [expr {$level + 1}]]
            } elseif {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            } else {
                incr loads
            }
        }
        lappend found [list $net $level $sinks $loads]
    }
    return $found
}

# Nets ahead of an instance's inputs, back through buffers and inverters to a
# register, a port or other logic. Levels count down from -1 at the input.
proc walk_back {inst} {
    set found {}
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [list [$iterm getNet] -1] }
    }
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net level
        lappend found [list $net $level]
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
        lappend pending [list [[[$driver getInst] findITerm A] getNet] [expr {$level - 1}]]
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
    error "noise: [$net getName] drives no select"
}

proc net_line {net class level leaf} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        set instance -
        set cell [expr {[llength [$net getBTerms]] ? "port" : "-"}]
    } else {
        set instance [[$driver getInst] getName]
        set cell [[[$driver getInst] getMaster] getName]
    }
    set pins 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr pins }
    }
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    lassign [wire_figures $net] length layers
    return [join [list [$net getName] $class $level $leaf $instance $cell $pins $length $layers $rule] "\t"]
}

# ============================================================================
# Nets
# ============================================================================

set lines {}
set listed [dict create]

proc add_net {net class level leaf} {
    if {[dict exists $::listed [$net getName]]} return
    dict set ::listed [$net getName] $class
    lappend ::lines [net_line $net $class $level $leaf]
}

# Clock trees from their ports, clock gates included. A leaf drives at least
# one register or SRAM clock pin.
foreach clock {core_clk cfg_clk} {
    set bterm [[block] findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "noise: no net on port $clock" }
    foreach entry [walk_tree [$bterm getNet] 1] {
        lassign $entry net level sinks loads
        add_net $net $clock $level [expr {$sinks ? "leaf" : "-"}]
    }
}

# Reset trees from the test select's output, which is level 0. A leaf drives
# reset pins. The nets ahead of the two selects (synchronizers, hold
# buffers, reset ports, test_mode) form one class and count back from them.
foreach synchronizer $tree_synchronizers {
    set class [string map {u_ ""} $synchronizer]
    set stage [[block] findNet $synchronizer.stage2]
    if {$stage eq "NULL"} { error "noise: no net $synchronizer.stage2" }
    set select [stage_select $stage]
    foreach entry [walk_tree [[$select getFirstOutput] getNet]] {
        lassign $entry net level sinks loads
        add_net $net $class $level [expr {$loads ? "leaf" : "-"}]
    }
    foreach entry [walk_back $select] {
        lassign $entry net level
        add_net $net reset_feed $level -
    }
}

# scan_en from its port
set bterm [[block] findBTerm scan_en]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "noise: no net on port scan_en" }
foreach entry [walk_tree [$bterm getNet]] {
    lassign $entry net level sinks loads
    add_net $net scan_en $level [expr {$loads + $sinks ? "leaf" : "-"}]
}

set handle [open $nets_out w]
puts $handle [join {net class level leaf driver cell pins length_um layers rule} "\t"]
foreach line $lines { puts $handle $line }
close $handle

set counts [dict create]
dict for {name class} $listed { dict incr counts $class }
dict for {class count} $counts { flow_message "noise: $count nets of $class" }

# ============================================================================
# Noise estimate
# ============================================================================

# For the bad case, one tree driver is given the weakest buffer of the trees
# before the estimate. With "longest", it is the core reset tree buffer whose
# net has the longest wire, and its name goes beside the nets' table for the
# report to read.
set weakened [flow_env NOISE_WEAKEN ""]
if {$weakened eq "longest"} {
    set longest 0
    foreach inst [[block] getInsts] {
        if {![string match core_reset_tree_* [$inst getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set length [[$net getWire] getLength]
        if {$length > $longest} {
            set longest $length
            set weakened [$inst getName]
        }
    }
    if {$weakened eq "longest"} { error "noise: no routed core reset tree net" }
    set handle [open $nets_out.weakened w]
    puts $handle $weakened
    close $handle
}
if {$weakened ne ""} {
    set inst [[block] findInst $weakened]
    if {$inst eq "NULL"} { error "noise: no instance $weakened" }
    set weakest [lindex $tree_buffers 0]
    $inst setDoNotTouch 0
    replace_cell $inst $weakest
    flow_message "noise: $weakened weakened to $weakest, driving [[[$inst getFirstOutput] getNet] getName]"
}

# The router's own estimate, through the tool's hook
set hook [flow_env NOISE_ESTIMATE ""]
if {$hook eq ""} { error "noise: the tools give no noise estimate" }
source $hook
write_noise_estimate $::env(NOISE_OUT)
