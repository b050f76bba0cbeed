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

# Spare cells stay out of the swap and the chains.
proc is_spare {inst} {
    return [string match "${::spare_prefix}*" [$inst getName]]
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
        if {[is_spare $inst]} continue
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

# Removes tie cells, buffers and inverters left driving nothing, back along
# the drivers, and counts them in ::scan_dead_drivers. The timing-driven
# placement may buffer a tie through inverters, and run r09 kept one of them
# (rebuffer483) while only buffers were removed.
proc remove_dead_drivers {net} {
    while {$net ne "NULL"} {
        if {[$net getBTermCount] > 0} return
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { odb::dbNet_destroy $net; return }
        set inst [$driver getInst]
        if {[is_spare $inst]} return
        if {![regexp {^sg13g2_(tielo|tiehi|buf_\d+|inv_\d+)$} [[$inst getMaster] getName]]} return
        set upstream "NULL"
        set input [$inst getFirstInput]
        if {$input ne "NULL"} { set upstream [$input getNet] }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ::scan_dead_drivers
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

# The RTL leaves scan_in unread, so placement gave it no port buffer. Each
# chain starts behind one of its own.
proc buffer_scan_in {chain} {
    set block [block]
    set net [odb::dbNet_create $block "scan_in_$chain"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    [$buffer findITerm X] connect $net
    return $net
}

# ============================================================================
# Clock domains and lockups
# ============================================================================

# Clock port that a flop's clock pin comes from, through buffers, inverters
# and clock gates, and whether an odd number of inverters lies between.
proc clock_domain {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::scan_domains} { return [list [$bterm getName] $inverted] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set input [$inst findITerm A]
            if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
        } elseif {[regexp {^sg13g2_slgcp_} $master]} {
            set input [$inst findITerm CLK]
        } else {
            break
        }
        set net [$input getNet]
    }
    error "scan: the clock of [$flop getName] reaches no clock port"
}

# A flop on the falling edge of the later domain's clock, between the last
# flop of one domain and the first of the next. It takes the bit half a shift
# cycle after the earlier domain launched it and holds it for half a cycle
# after the later domain samples it, so the crossing rides out nearly half a
# period of skew either way. The new cells start beside the last flop of the
# earlier domain, whose half-cycle path to the lockup is the shorter budget
# (design review R31), and are spread by the placement that follows.
proc insert_lockup {chain data near clock_port} {
    set block [block]
    set db [ord::get_db]
    set name "scan_lockup_$chain"
    lassign [$near getLocation] x y

    set tie [odb::dbInst_create $block [$db findMaster $::lockup_tie] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $tie_net

    set inverter [odb::dbInst_create $block [$db findMaster $::lockup_inverter] ${name}_inverter]
    set clock_net [odb::dbNet_create $block ${name}_clock]
    $clock_net setSigType CLOCK
    [$inverter findITerm A] connect [port_net $clock_port]
    [$inverter findITerm Y] connect $clock_net

    set lockup [odb::dbInst_create $block [$db findMaster $::lockup_master] $name]
    [$lockup findITerm CLK] connect $clock_net
    [$lockup findITerm D] connect $data
    [$lockup findITerm RESET_B] connect $tie_net

    foreach inst [list $tie $inverter $lockup] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    return [output_net $lockup]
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

# Moves the last flop that is no synchronizer stage to the end of the order,
# since a synchronizer stage never ends a chain.
proc end_on_data_flop {order synchronizers chain} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $synchronizers [[lindex $order $index] getName]]} break
    }
    if {$index < 0} { error "scan: chain $chain ends in a run of synchronizer stages" }
    return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# Moves each cfg_clk flop of a strip outside the cfg_clk chains into the
# nearest of them, in exchange for that strip's core_clk flop nearest to it,
# so that the strips keep their flop counts.
proc gather_cfg_flops {strips cfg_domain} {
    set moved 0
    for {set chain 0} {$chain < [llength $strips]} {incr chain} {
        if {$chain in $::scan_cfg_chains} continue
        set target [lindex [lsort -integer -index 0 [lmap c $::scan_cfg_chains { list [expr {abs($c - $chain)}] $c }]] 0 1]
        foreach flop [lindex $strips $chain] {
            if {[lindex [clock_domain $flop] 0] ne $cfg_domain} continue
            set others [lindex $strips $target]
            set order [expr {$target < $chain ? [lreverse $others] : $others}]
            set swap ""
            foreach candidate $order {
                if {[lindex [clock_domain $candidate] 0] ne $cfg_domain} { set swap $candidate; break }
            }
            if {$swap eq ""} { error "scan: chain $target has no core_clk flop to exchange" }
            set here [lindex $strips $chain]
            lset strips $chain [lreplace $here [lsearch -exact $here $flop] [lsearch -exact $here $flop] $swap]
            lset strips $target [lreplace $others [lsearch -exact $others $swap] [lsearch -exact $others $swap] $flop]
            incr moved
        }
    }
    flow_message "scan: $moved $cfg_domain flops moved into chains [join $::scan_cfg_chains {, }]"
    return $strips
}

# Chains cut the core into vertical strips of equal flop count. Within its
# strip, each chain takes the cfg_clk flops first, down the strip, and then
# the core_clk flops, down the west half and back up the east half, so that
# it ends near its ports on the north edge. It crosses between the domains
# once at most, from cfg_clk to core_clk, through a lockup flop.
proc scan_stitch_chains {} {
    set block [block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [is_spare $inst]} continue
        if {![$inst isPlaced]} { error "scan: [$inst getName] is not placed" }
        lappend flops [list [lindex [$inst getLocation] 0] $inst]
    }
    set total [llength $flops]
    if {$total < $::scan_chains} { error "scan: only $total scan flops" }
    set flops [lmap entry [lsort -integer -index 0 $flops] { lindex $entry 1 }]
    set synchronizers [reset_synchronizer_flops]
    lassign $::scan_domains first_domain last_domain

    set strips {}
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set first [expr {($chain * $total) / $::scan_chains}]
        set last  [expr {(($chain + 1) * $total) / $::scan_chains - 1}]
        lappend strips [lrange $flops $first $last]
    }
    set strips [gather_cfg_flops $strips $first_domain]

    set lengths {}
    set lockups 0
    set ::scan_dead_drivers 0
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        set strip [lindex $strips $chain]

        # Domains of the strip, in x order
        set groups [dict create $first_domain {} $last_domain {}]
        foreach flop $strip {
            lassign [clock_domain $flop] domain inverted
            if {$inverted} { error "scan: [$flop getName] takes the falling edge of $domain" }
            dict lappend groups $domain $flop
        }
        set early [dict get $groups $first_domain]
        set late  [dict get $groups $last_domain]
        set half [expr {[llength $late] / 2}]
        set late [concat [serpentine [lrange $late 0 [expr {$half - 1}]] 1] \
                         [serpentine [lrange $late $half end] 0]]
        set early [serpentine $early 1]

        # The flop that ends the chain comes from its last domain, so that the
        # chain still crosses only once.
        if {[llength $late]} {
            set late [end_on_data_flop $late $synchronizers $chain]
        } else {
            set early [end_on_data_flop $early $synchronizers $chain]
        }

        set previous [buffer_scan_in $chain]
        foreach flop [concat $early $late] {
            if {[llength $early] && $flop eq [lindex $late 0]} {
                set previous [insert_lockup $chain $previous [lindex $early end] $last_domain]
                incr lockups
            }
            set data [$flop findITerm SCD]
            set held [$data getNet]
            if {$held ne "NULL"} {
                $data disconnect
                remove_dead_drivers $held
            }
            $data connect $previous
            set previous [output_net $flop]
        }

        connect_scan_out $chain $previous
        lappend lengths [expr {[llength $early] + [llength $late]}]
        flow_message "scan: chain $chain has [llength $early] $first_domain and [llength $late] $last_domain flops"
    }
    flow_message "scan: $total flops in $::scan_chains chains of [join $lengths {, }], $lockups lockup flops"
    flow_message "scan: $::scan_dead_drivers cells left driving nothing by the stitch were removed"
    return $lengths
}
