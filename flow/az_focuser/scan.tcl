# ----------------------------------------------------------------------------
# scan.tcl
# Scan flop replacement and chain stitching by location
# ----------------------------------------------------------------------------

# ============================================================================
# Scan twins
# ============================================================================

proc scan_twin {inst} {
    set db [ord::get_db]
    set name [[$inst getMaster] getName]
    if {![string match sg13g2_* $name]} { return "" }
    set twin [regsub {^sg13g2_} $name sg13g2_s]

    # A flop whose inverted output is unused takes the twin without it.
    set inverted [$inst findITerm Q_N]
    if {$inverted ne "NULL" && [$inverted getNet] eq "NULL"} {
        regsub {_(\d+)$} $twin {q_\1} twin
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL" || [$master findMTerm SCD] eq "NULL"} { return "" }
    return $master
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc scan_replace_flops {} {
    set block [block]
    set enable [port_net scan_en]
    set count 0
    set kept 0
    foreach inst [$block getInsts] {
        set twin [scan_twin $inst]
        if {$twin eq ""} {
            if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr kept }
            continue
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections { [$scan findITerm $pin] connect $net }
        [$scan findITerm SCE] connect $enable
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr count
    }
    flow_message "scan: $count flops replaced by scan twins, $kept were scan flops already"
    return $count
}

# ============================================================================
# Chains
# ============================================================================

# Flops that a reset port reaches through buffers and inverters alone: the
# synchronizer stages, which may not end a chain.
proc reset_synchronizer_flops {} {
    set found {}
    set pending {}
    foreach port $::reset_ports {
        set bterm [[block] findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
    }
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master findMTerm SCD] ne "NULL"} {
                dict set found [$inst getName] 1
            } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $found
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Removes tie cells and buffers that are left driving nothing.
proc remove_dead_drivers {net} {
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} return
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+)$} [[$inst getMaster] getName]]} return
        set upstream "NULL"
        set input [$inst getFirstInput]
        if {$input ne "NULL"} { set upstream [$input getNet] }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# The RTL ties scan_out low behind a port buffer. The buffer stays and takes
# the chain's last flop in place of the tie, since every switching port needs
# one.
proc connect_scan_out {chain net} {
    set block [block]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL"} { error "scan: no port scan_out\[$chain\]" }
    set port_net [$out getNet]
    set driver "NULL"
    if {$port_net ne "NULL"} { set driver [$port_net getFirstOutput] }
    if {$driver ne "NULL" && [regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $net
        if {$tied ne "NULL"} { remove_dead_drivers $tied }
        return
    }
    if {$port_net ne "NULL"} {
        $out disconnect
        remove_dead_drivers $port_net
    }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $out connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
}

# Serpentine over the placement rows: rows in the given vertical order, the
# direction along x turning at each row.
proc serpentine {flops downward} {
    set rows {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        dict lappend rows $y [list $x $flop]
    }
    set order [lsort -integer [dict keys $rows]]
    if {$downward} { set order [lreverse $order] }
    set result {}
    set forward 1
    foreach y $order {
        set row [lsort -integer -index 0 [dict get $rows $y]]
        if {!$forward} { set row [lreverse $row] }
        foreach entry $row { lappend result [lindex $entry 1] }
        set forward [expr {!$forward}]
    }
    return $result
}

# Chains cut the core into vertical strips of equal flop count. Each chain
# runs down the west half of its strip and back up the east half, so that it
# starts and ends near its ports on the north edge.
proc scan_stitch_chains {} {
    set block [block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
        if {![$inst isPlaced]} { error "scan: [$inst getName] is not placed" }
        lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
    set total [llength $flops]
    if {$total < $::scan_chains} { error "scan: only $total scan flops" }
    set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
    set synchronizers [reset_synchronizer_flops]

    set lengths {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set first [expr {($chain * $total) / $::scan_chains}]
        set last  [expr {(($chain + 1) * $total) / $::scan_chains - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
                          [serpentine [lrange $strip $half end] 0]]

        # A synchronizer stage never ends the chain.
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![dict exists $synchronizers [[lindex $order $index] getName]]} break
        }
        if {$index < 0} { error "scan: chain $chain holds only synchronizer stages" }
        set end [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $end]]

        set previous [port_net "scan_in\[$chain\]"]
        foreach flop $order {
            set data [$flop findITerm SCD]
            if {[$data getNet] ne "NULL"} { $data disconnect }
            $data connect $previous
            set previous [output_net $flop]
        }

        connect_scan_out $chain $previous
        lappend lengths [llength $order]
    }
    flow_message "scan: $total flops in $::scan_chains chains of [join $lengths {, }]"
    return $lengths
}
