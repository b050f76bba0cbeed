# ----------------------------------------------------------------------------
# trees.tcl
# Planned buffer trees of the scan enable and resets
# ----------------------------------------------------------------------------

# ============================================================================
# Roots
# ============================================================================

# Net that a port's input buffer drives, or the port's own net.
proc port_tree_net {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "trees: no net on port $port" }
    set net [$bterm getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] {}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return [[$inst getFirstOutput] getNet] }
    }
    return $net
}

# Output of the test-mode select behind a synchronizer's last stage.
proc synchronizer_tree_net {synchronizer} {
    set stage [[block] findNet $synchronizer.stage2]
    if {$stage eq "NULL"} { error "trees: no net $synchronizer.stage2" }
    foreach iterm [$stage getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} continue
        return [[$inst getFirstOutput] getNet]
    }
    error "trees: $synchronizer.stage2 drives no select"
}

# Name prefix and root net of every planned tree. The roots are found once,
# before placement, since repairs may later buffer a synchronizer's output.
# Once a tree stands, its root is the net into its first buffer.
proc planned_tree_roots {} {
    if {![info exists ::planned_roots]} {
        set ::planned_roots {}
        set sources {}
        foreach port $::tree_ports { lappend sources ${port}_tree [list port_tree_net $port] }
        foreach synchronizer $::tree_synchronizers {
            lappend sources [string trimleft $synchronizer u_]_tree [list synchronizer_tree_net $synchronizer]
        }
        foreach {prefix finder} $sources {
            set first [[block] findInst ${prefix}_root]
            if {$first eq "NULL"} { set first [[block] findInst ${prefix}_0_0] }
            if {$first ne "NULL"} {
                set net [[$first findITerm A] getNet]
            } else {
                set net [{*}$finder]
            }
            lappend ::planned_roots $prefix [$net getName]
        }
    }
    return [lmap {prefix name} $::planned_roots { list $prefix [[block] findNet $name] }]
}

# Held off the repairs of placement until the trees are built. The drivers
# are also cut from timing meanwhile: unbuffered, these nets miss by
# hundreds of nanoseconds, which would steer the timing-driven placement.
proc hold_tree_nets {} {
    foreach entry [planned_tree_roots] {
        lassign $entry prefix net
        set_dont_touch [get_nets [$net getName]]
        set_disable_timing [get_cells [[[$net getFirstOutput] getInst] getName]]
        flow_message "trees: [$net getName] held for $prefix, [llength [$net getITerms]] pins"
    }
}

# ============================================================================
# Clustering
# ============================================================================

# Cuts items {x y ...} by location into groups of at most size, all full but
# one: each cut halves the group count across the wider side of the box.
proc split_by_location {items size} {
    set count [llength $items]
    if {$count <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set groups [expr {($count + $size - 1) / $size}]
    set first [expr {(($groups + 1) / 2) * $size}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$first - 1}]] $size] \
                   [split_by_location [lrange $sorted $first end] $size]]
}

# Middle of the box around a group, where the longest branch is shortest.
proc group_centre {group} {
    set xs [lmap item $group { lindex $item 0 }]
    set ys [lmap item $group { lindex $item 1 }]
    return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                 [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# ============================================================================
# Building
# ============================================================================

# Takes the loads off a root net and hangs them on a tree of buffers, built
# from the leaves up. The levels follow from the pin count: each buffer drives
# at most tree_fanout pins, and one buffer at level 0 drives level 1 from the
# middle of its loads, so that the root's driver, a port buffer or a
# synchronizer's select, sees one short load. Level 1 splits its loads into
# about as many groups as each group has loads, since its nets are the
# longest of a tree: at 8 and 7 loads, each spanned half the die and took
# about 130 vias, and sign-off read 0.69 ns at the far end of one (run r20,
# trial B). Buffers start at the smallest size and are named
# PREFIX_LEVEL_INDEX.
proc build_planned_tree {prefix root} {
    set items {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} { lassign [[$iterm getInst] getLocation] x y }
        lappend items [list $x $y $iterm]
    }
    set pins [llength $items]
    set levels 0
    for {set reach $::tree_fanout} {$reach < $pins} {set reach [expr {$reach * $::tree_fanout}]} { incr levels }

    unset_dont_touch [get_nets [$root getName]]
    foreach item $items { [lindex $item 2] disconnect }

    set master [[ord::get_db] findMaster [lindex $::tree_buffers 0]]
    set buffers 0
    for {set level $levels} {$level >= 0} {incr level -1} {
        set size $::tree_fanout
        if {$level == 1} {
            set count [llength $items]
            set size [expr {($count + int(ceil(sqrt($count))) - 1) / int(ceil(sqrt($count)))}]
        }
        set groups [expr {$level ? [split_by_location $items $size] : [list $items]}]
        set next {}
        set index 0
        foreach group $groups {
            set name ${prefix}_${level}_$index
            set net [odb::dbNet_create [block] ${name}_net]
            foreach item $group { [lindex $item 2] connect $net }
            lassign [group_centre $group] x y
            set inst [odb::dbInst_create [block] $master $name]
            [$inst findITerm X] connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            lappend next [list $x $y [$inst findITerm A]]
            incr index
            incr buffers
        }
        set items $next
    }
    [lindex $items 0 2] connect $root

    # A select cannot be sized, and a weak driver on the long wire to the
    # middle of the die lets switching neighbours throw the reset. The
    # strongest buffer, beside the select, drives that wire instead.
    set driver [[$root getFirstOutput] getInst]
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
        set net [odb::dbNet_create [block] ${prefix}_root_net]
        [lindex $items 0 2] disconnect
        [lindex $items 0 2] connect $net
        set inst [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $::tree_buffers end]] ${prefix}_root]
        [$inst findITerm A] connect $root
        [$inst findITerm X] connect $net
        lassign [$driver getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr buffers
        incr levels
    }
    flow_message "trees: $prefix drives $pins pins through $buffers buffers in [expr {$levels + 1}] levels"
}

# Level of a tree buffer from its name, or -1.
proc tree_level {inst} {
    if {![regexp {_tree_(\d+)_\d+$} [$inst getName] -> level]} { return -1 }
    return $level
}

# Puts each buffer in the middle of its loads again, from the leaves up, and
# each buffer behind a select beside it, once placement has moved the loads
# and the buffers with them.
proc centre_planned_trees {} {
    set levels {}
    foreach inst [tree_instances] { dict lappend levels [tree_level $inst] $inst }
    if {[dict exists $levels -1]} {
        foreach inst [dict get $levels -1] {
            set driver [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
            $inst setLocation {*}[$driver getLocation]
        }
        dict unset levels -1
    }
    foreach level [lsort -integer -decreasing [dict keys $levels]] {
        foreach inst [dict get $levels $level] {
            set loads {}
            foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $x $y]
            }
            lassign [group_centre $loads] x y
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        }
    }
}

proc tree_instances {} {
    set prefixes [join [lmap entry [planned_tree_roots] { lindex $entry 0 }] |]
    set found {}
    foreach inst [[block] getInsts] {
        if {[regexp "^($prefixes)_(\\d+_\\d+|root)$" [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# Drivers of the trees, the port buffers and selects included.
proc tree_drivers {} {
    set drivers [tree_instances]
    foreach entry [planned_tree_roots] { lappend drivers [[[lindex $entry 1] getFirstOutput] getInst] }
    return $drivers
}

# Worst transition at the pins that a driver's output reaches, at the slow
# corner.
proc driver_slew {inst} {
    set worst 0.0
    set net [[$inst getFirstOutput] getNet]
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} { set worst $slew }
    }
    return $worst
}

# Each driver whose pins reach a transition over the aim takes the next
# buffer size, round by round, on the wires that the command given
# estimates, or on those already read.
proc size_planned_trees {{estimate {estimate_parasitics -placement}}} {
    set sizes $::tree_buffers
    for {set round 1} {$round <= [llength $sizes]} {incr round} {
        {*}$estimate
        set grown 0
        foreach inst [tree_drivers] {
            if {[driver_slew $inst] <= $::tree_slew} continue
            set position [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$position < 0 || $position == [llength $sizes] - 1} continue
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$position + 1}]]]
            $inst setDoNotTouch $kept
            incr grown
        }
        flow_message "trees: sizing round $round, $grown drivers grown"
        if {!$grown} break
    }
}

# Planned trees stay as built through the repairs that follow.
proc keep_planned_trees {} {
    set names {}
    set nets {}
    foreach inst [tree_drivers] {
        lappend names [$inst getName]
        lappend nets [[[$inst getFirstOutput] getNet] getName]
    }
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets $nets]
}

# Nets of the reset trees from the test select's output to the reset pins,
# and the nets ahead of the select back through buffers to a register or a
# port.
proc reset_nets {{part all}} {
    set nets {}
    foreach entry [planned_tree_roots] {
        lassign $entry prefix root
        if {![string match *reset* $prefix]} continue
        set pending [list $root]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            set leaf 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                    set leaf 1
                    continue
                }
                lappend pending [[$inst getFirstOutput] getNet]
            }
            if {$part eq "all" || ($part eq "leaves") == $leaf} { lappend nets $net }
        }
        if {$part eq "leaves"} continue
        set pending {}
        foreach iterm [[[$root getFirstOutput] getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
        while {[llength $pending]} {
            set pending [lassign $pending net]
            lappend nets $net
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
            lappend pending [[[$driver getInst] findITerm A] getNet]
        }
    }
    return [lsort -unique $nets]
}

proc rule_reset_nets {} {
    set trunk {}
    set upper {}
    foreach net [reset_nets upper] {
        if {[regexp {_tree_[0-9]+_[0-9]+_net$} [$net getName]] && ![regexp $::reset_trunk [$net getName]]} {
            lappend upper $net
        } else {
            lappend trunk $net
        }
    }
    rule_nets $::reset_leaf_rule $::reset_spacing [reset_nets leaves] "reset tree leaves" $::reset_width
    rule_nets $::reset_rule $::reset_spacing $upper "reset tree nets above the leaves" $::reset_width
    rule_nets $::reset_trunk_rule $::reset_trunk_spacing $trunk "reset trunk and feed nets" $::reset_width
}

# The router's estimate of a reset net goes by its wire's share of the
# capacitance and its driver's strength, not by spacing. Tree drivers of nets
# over the aim take the next buffer size, round by round, on the parasitics
# at hand, and the trees' transitions are checked again after it.
proc size_trees_for_noise {aim} {
    if {[info procs noise_estimates] eq ""} {
        set hook [flow_env NOISE_ESTIMATE ""]
        if {$hook eq ""} { error "trees: the tools give no noise estimate" }
        source $hook
    }
    set sizes $::tree_buffers
    set trees [lmap inst [tree_instances] { $inst getName }]
    set grown_names {}
    for {set round 1} {$round <= [llength $sizes]} {incr round} {
        set over 0
        set grown 0
        foreach {name estimate} [noise_estimates $aim] {
            incr over
            set driver [[[block] findNet $name] getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {[$inst getName] ni $trees} continue
            set position [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$position < 0 || $position == [llength $sizes] - 1} continue
            swap_tree_buffer $inst [lindex $sizes [expr {$position + 1}]]
            dict set grown_names [$inst getName] 1
            incr grown
        }
        flow_message "trees: noise round $round, $over nets over $aim, $grown drivers grown"
        if {!$grown} break
    }

    # Larger buffers load the level above them more. Where that level's
    # driver is the largest already and its pins are over the aim, the
    # loads that were grown for noise give a size back.
    for {set round 1} {$round <= [llength $sizes]} {incr round} {
        set shrunk 0
        foreach inst [tree_drivers] {
            if {[[$inst getMaster] getName] ne [lindex $sizes end]} continue
            if {[driver_slew $inst] <= $::tree_slew} continue
            foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {![dict exists $grown_names [$load getName]]} continue
                set position [lsearch -exact $sizes [[$load getMaster] getName]]
                if {$position <= 0} continue
                swap_tree_buffer $load [lindex $sizes [expr {$position - 1}]]
                incr shrunk
            }
        }
        flow_message "trees: load round $round, $shrunk buffers grown for noise shrunk again"
        if {!$shrunk} break
    }
    size_planned_trees {}
}

proc swap_tree_buffer {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
}

# Reset nets whose coupled share in the last extraction is over the aim.
# The share is read from the SPEF by the project's own script.
proc coupled_reset_nets {stage aim} {
    set list [file join $::build_dir ${stage}_reset_nets.tsv]
    set shares [file join $::build_dir ${stage}_reset_coupling.tsv]
    set handle [open $list w]
    puts $handle net
    foreach net [reset_nets] { puts $handle [$net getName] }
    close $handle
    exec $::python scripts/net_coupling.py [file join $::build_dir $stage.spef] --nets $list --output $shares

    set over {}
    set handle [open $shares r]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name - - share
        if {![string is double -strict $share]} { error "trees: unread line in $shares: $line" }
        if {$share > $aim} { lappend over [[block] findNet $name] }
    }
    close $handle
    flow_message "trees: [llength $over] reset nets coupled over $aim after $stage"
    return $over
}

proc build_planned_trees {} {
    foreach entry [planned_tree_roots] {
        unset_disable_timing [get_cells [[[[lindex $entry 1] getFirstOutput] getInst] getName]]
        build_planned_tree {*}$entry
    }
    foreach entry [planned_tree_roots] {
        set driver [[[lindex $entry 1] getFirstOutput] getInst]
        if {[regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
            $driver swapMaster [[ord::get_db] findMaster [lindex $::tree_buffers 0]]
        }
    }
    size_planned_trees
    keep_planned_trees
}

# ============================================================================
# Reports
# ============================================================================

# Buffers by size, levels and worst load transition of each tree.
proc report_planned_trees {stage} {
    set report [file join $::build_dir reports ${stage}_trees.rpt]
    set handle [open $report w]
    foreach entry [planned_tree_roots] {
        lassign $entry prefix net
        set sizes {}
        set levels 0
        set root 0
        set worst [driver_slew [[$net getFirstOutput] getInst]]
        foreach inst [[block] getInsts] {
            if {[$inst getName] eq "${prefix}_root"} {
                set level -1
            } elseif {![regexp "^${prefix}_(\\d+)_\\d+$" [$inst getName] -> level]} {
                continue
            }
            dict incr sizes [[$inst getMaster] getName]
            set levels [expr {max($levels, $level + 1)}]
            if {$level < 0} { incr root }
            set worst [expr {max($worst, [driver_slew $inst])}]
        }
        set buffers [tcl::mathop::+ 0 {*}[dict values $sizes]]
        incr levels $root
        set line [format "tree %-16s %5d buffers in %d levels below %s, worst transition %.3f ns (%s)" \
            $prefix $buffers $levels [$net getName] $worst \
            [join [lmap {master count} $sizes { string cat [regsub {^sg13g2_} $master ""] ":" $count }] " "]]
        puts $handle $line
        flow_message $line
    }
    close $handle
}
