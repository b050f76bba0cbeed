# ----------------------------------------------------------------------------
# spares.tcl
# Spare cell groups placed and fixed on the floorplan
# ----------------------------------------------------------------------------

# Sourced by floorplan.tcl after the scan swap. It takes the keep-out, the
# rows and the macros from there.

# ============================================================================
# Cell weights from a first placement
# ============================================================================

# The placement is taken back afterwards, so that the placement stage starts
# from the same unplaced cells as without it.
set saved {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lappend saved $inst [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

set_thread_count 1
global_placement -density $place_density
set_thread_count $thread_count

set core [[block] getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

set placed_cells {}
foreach {inst location orient status} $saved {
    set box [$inst getBBox]
    lappend placed_cells [list [$inst getName] [[$inst getMaster] isSequential] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

foreach {inst location orient status} $saved {
    $inst setLocation {*}$location
    $inst setOrient $orient
    $inst setPlacementStatus $status
}

# ============================================================================
# Targets
# ============================================================================

# Aim points of a number of groups over a box cut into a grid of tiles, by
# the weight of the cells that match the patterns. Every tile gets the whole
# part of its share and the groups left over go to the largest remainders,
# the lower tile first on a tie. A tile with several groups is cut along x
# into parts of equal weight, and each group aims at the weighted centre of
# its part.
proc spare_targets {cells patterns weights box grid count} {
    lassign $box x0 y0 x1 y1
    lassign $grid columns rows
    set tile_width  [expr {($x1 - $x0) / $columns}]
    set tile_height [expr {($y1 - $y0) / $rows}]

    set tile_weight {}
    set tile_cells {}
    set total_weight 0.0
    foreach cell $cells {
        lassign $cell name sequential x y
        set matched 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set matched 1; break } }
        if {!$matched} continue
        set weight [dict get $weights [expr {$sequential ? "register" : "logic"}]]
        if {$weight <= 0.0} continue
        set column [expr {min($columns - 1, max(0, int(($x - $x0) / $tile_width)))}]
        set row [expr {min($rows - 1, max(0, int(($y - $y0) / $tile_height)))}]
        set tile [expr {$row * $columns + $column}]
        dict set tile_weight $tile [expr {([dict exists $tile_weight $tile] ? [dict get $tile_weight $tile] : 0.0) + $weight}]
        dict lappend tile_cells $tile [list $x $y $weight]
        set total_weight [expr {$total_weight + $weight}]
    }
    if {$total_weight <= 0.0} { error "spares: no cells match $patterns" }

    set tile_groups {}
    set remainders {}
    set placed 0
    dict for {tile weight} $tile_weight {
        set share [expr {$count * $weight / $total_weight}]
        dict set tile_groups $tile [expr {int($share)}]
        incr placed [expr {int($share)}]
        lappend remainders [list $tile [expr {$share - int($share)}]]
    }
    set remainders [lsort -real -decreasing -index 1 [lsort -integer -index 0 $remainders]]
    foreach entry [lrange $remainders 0 [expr {$count - $placed - 1}]] {
        dict incr tile_groups [lindex $entry 0]
    }

    set targets {}
    foreach tile [lsort -integer [dict keys $tile_groups]] {
        set groups [dict get $tile_groups $tile]
        if {$groups == 0} continue
        set part_weight [expr {[dict get $tile_weight $tile] / $groups}]
        set part 0
        set cumulative 0.0
        set sums {0.0 0.0 0.0}
        foreach cell [lsort -real -index 0 [dict get $tile_cells $tile]] {
            lassign $cell x y weight
            lassign $sums sum_x sum_y sum_weight
            set sums [list [expr {$sum_x + $x * $weight}] [expr {$sum_y + $y * $weight}] [expr {$sum_weight + $weight}]]
            set cumulative [expr {$cumulative + $weight}]
            if {$part < $groups - 1 && $cumulative >= ($part + 1) * $part_weight} {
                lassign $sums sum_x sum_y sum_weight
                lappend targets [list $tile [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]]
                set sums {0.0 0.0 0.0}
                incr part
            }
        }
        lassign $sums sum_x sum_y sum_weight
        if {$sum_weight > 0} { lappend targets [list $tile [expr {$sum_x / $sum_weight}] [expr {$sum_y / $sum_weight}]] }
    }
    if {[llength $targets] != $count} { error "spares: [llength $targets] targets for $count groups" }
    return $targets
}

# The control groups share out the box of the registers that they serve, and
# the logic groups the whole core.
set control_box {}
foreach cell $placed_cells {
    lassign $cell name sequential x y
    if {!$sequential} continue
    foreach pattern $control_registers {
        if {![string match $pattern $name]} continue
        if {![llength $control_box]} { set control_box [list $x $y $x $y] }
        lassign $control_box bx0 by0 bx1 by1
        set control_box [list [expr {min($bx0, $x)}] [expr {min($by0, $y)}] [expr {max($bx1, $x)}] [expr {max($by1, $y)}]]
        break
    }
}
if {![llength $control_box]} { error "spares: no registers match $control_registers" }

set control_targets [spare_targets $placed_cells $control_registers {register 1.0 logic 0.0} \
    $control_box $control_grid $control_groups]
set logic_targets [spare_targets $placed_cells * $spare_weights $core_box $spare_grid \
    [expr {$spare_groups - $control_groups}]]

# ============================================================================
# Places
# ============================================================================

proc group_masters {cells} {
    set masters {}
    foreach {key master_name} [concat [list tie $::spare_tie] $cells] {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        lappend masters $key $master
    }
    return $masters
}
set kinds [list \
    control [group_masters [concat $spare_cells $control_cells]] $control_targets \
    logic   [group_masters $spare_cells] $logic_targets]

# Macros with their halos and the keep-out are kept clear, and a group
# stands only on a row piece wide enough to meet a supply strap.
set blocked [list [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of $inst] x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                          [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

proc boxes_overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

set group 0
set spare_area 0.0
set spare_count 0
foreach {kind group_masters targets} $kinds {
    foreach target $targets {
        lassign $target tile target_x target_y
        set group_width 0.0
        foreach {key master} $group_masters { set group_width [expr {$group_width + [microns [$master getWidth]]}] }
        set wanted_x [expr {$target_x - $group_width / 2}]
        set wanted_y [expr {$target_y - $row_height / 2}]

        set best {}
        foreach row [[block] getRows] {
            set box [$row getBBox]
            set row_x0 [microns [$box xMin]]
            set row_x1 [microns [$box xMax]]
            set row_y [microns [$box yMin]]
            if {$row_x1 - $row_x0 < max($min_row_width, $group_width)} continue
            set x [expr {min(max($wanted_x, $row_x0), $row_x1 - $group_width)}]
            set x [snap_down $x $site_width $row_x0]
            if {$x + $group_width > $row_x1 + 1e-6} continue
            set candidate [list $x $row_y [expr {$x + $group_width}] [expr {$row_y + $row_height}]]
            set clear 1
            foreach other $blocked {
                if {[boxes_overlap $candidate $other]} { set clear 0; break }
            }
            if {!$clear} continue
            set distance [expr {abs($x - $wanted_x) + abs($row_y - $wanted_y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $x $row_y [$row getOrient] $candidate]
            }
        }
        if {![llength $best]} { error "spares: no row takes group $group near ($target_x, $target_y)" }
        lassign $best distance x y orient candidate
        lappend blocked $candidate

        set prefix [format "%s%02d_" $spare_prefix $group]
        set tie_net [odb::dbNet_create [block] ${prefix}low]
        set names {}
        foreach {key master} $group_masters {
            set inst [odb::dbInst_create [block] $master $prefix$key]
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {$key eq "tie" || [$mterm getIoType] eq "INPUT"} { [$inst findITerm [$mterm getName]] connect $tie_net }
            }
            set x [expr {$x + [microns [$master getWidth]]}]
            set spare_area [expr {$spare_area + [master_area $master]}]
            incr spare_count
            lappend names $prefix$key
        }

        # The repairs would otherwise remove a spare whose output is open.
        set_dont_touch [get_cells $names]
        set_dont_touch [get_nets ${prefix}low]

        flow_message [format "spares: %s group %02d in tile %d at (%.2f, %.2f) %s, %.0f um from its target" \
            $kind $group $tile [lindex $candidate 0] $y $orient $distance]
        incr group
    }
}

flow_message [format "spares: %d groups, %d of them for control, %d cells, %.1f um2" \
    $group $control_groups $spare_count $spare_area]
