# ----------------------------------------------------------------------------
# wire_table.tcl
# Routed wire of every signal net by layer, with its placement length
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set database $::env(WIRE_DB)
set output   $::env(WIRE_OUT)
set steiner  $::env(WIRE_STEINER_SPEF)
set_thread_count [flow_env WIRE_THREADS 4]

if {![file exists $database]} { error "wire: no file $database" }

set corner_libs [dict create slow [dict get $corner_libs slow]]
flow_read_libraries
read_db $database
# No constraints: every net is estimated, constants and clocks included, at one value

# ============================================================================
# Classes
# ============================================================================

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Walks a tree from its root through buffers, and on clocks through clock
# gates, and classes each net by what it drives.
proc walk_tree {root through_gates} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] || ($through_gates && [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK")} {
                set out [expr {[is_clock_gate $inst] ? [$inst findITerm GCLK] : [$inst getFirstOutput]}]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            } else {
                incr sinks
            }
        }
        lappend found [list $net $sinks]
    }
    return $found
}

set classes [dict create]

foreach clock {core_clk cfg_clk} {
    foreach entry [walk_tree [[[block] findBTerm $clock] getNet] 1] {
        lassign $entry net sinks
        dict set classes [$net getName] [expr {$sinks ? "clock_leaf" : "clock_upper"}]
    }
}

proc driven_tree {net class} {
    foreach entry [walk_tree $net 0] {
        set name [[lindex $entry 0] getName]
        if {![dict exists $::classes $name]} { dict set ::classes $name $class }
    }
}

driven_tree [[[block] findBTerm scan_en] getNet] scan_en
foreach net [[block] getNets] {
    if {[regexp {_reset_tree_} [$net getName]]} { dict set classes [$net getName] reset }
}
foreach port $reset_ports { driven_tree [[[block] findBTerm $port] getNet] reset }

proc touches_macro {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
    }
    return 0
}

# ============================================================================
# Wire by layer
# ============================================================================

set routing_layers {}
set cut_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    switch [$layer getType] {
        ROUTING { lappend routing_layers [$layer getName] }
        CUT     { lappend cut_layers [$layer getName] }
    }
}

proc cut_of {via} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} { return [$layer getName] }
    }
    error "wire: via [$via getName] has no cut"
}

set cut_cache [dict create]
set rows {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set lengths [dict create]
    set cuts [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "wire: $name has a via that is not a technology via" }
            set via_name [$via getName]
            if {![dict exists $cut_cache $via_name]} { dict set cut_cache $via_name [cut_of $via] }
            dict incr cuts [dict get $cut_cache $via_name]
        } else {
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    if {[dict exists $classes $name]} {
        set class [dict get $classes $name]
    } elseif {[touches_macro $net]} {
        set class sram
    } else {
        set class data
    }
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    set row [list $name $class $rule]
    foreach layer $routing_layers {
        lappend row [format %.3f [expr {[dict exists $lengths $layer] ? [microns [dict get $lengths $layer]] : 0.0}]]
    }
    foreach layer $cut_layers {
        lappend row [expr {[dict exists $cuts $layer] ? [dict get $cuts $layer] : 0}]
    }
    lappend rows $row
}

# ============================================================================
# Placement length
# ============================================================================

# The placement estimate with a unit of capacitance per micron and no
# resistance gives each net's tree length as its capacitance.
set_wire_rc -signal -resistance 0.0 -capacitance 0.001
set_wire_rc -clock  -resistance 0.0 -capacitance 0.001
estimate_parasitics -placement -spef_file $steiner

set handle [open $output w]
puts $handle [join [concat net class rule $routing_layers $cut_layers] "\t"]
foreach row $rows { puts $handle [join $row "\t"] }
close $handle
flow_message "wire: [llength $rows] nets written to $output"
