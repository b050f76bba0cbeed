# ----------------------------------------------------------------------------
# floorplan.tcl
# Die, keep-out, macros, pins, scan flops and spares of az_focuser
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

flow_read_libraries
read_verilog $netlist
link_design $design
flow_read_constraints
flow_settings

# ============================================================================
# Synthesis buffers
# ============================================================================

# Synthesis buffers its nets without the layout, and the repair steps buffer
# them again from the placed wires, so its buffers are taken out before the
# area is counted. Buffers that drive a port stay: the scan outputs are tied
# low through them until the chains are stitched, and removed they would
# join the tie net that the constant register inputs share (run r14).
set synthesis_buffers {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {[llength [$output getBTerms]]} continue
    lappend synthesis_buffers [$inst getName]
}
flow_message "[llength $synthesis_buffers] buffers of synthesis"
if {[llength $synthesis_buffers]} {
    remove_buffers {*}$synthesis_buffers
}
set left 0
foreach inst [[block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { incr left }
}
flow_message "$left buffers left on ports"

# ============================================================================
# Die size
# ============================================================================

# Flops count with their scan twins, which replace them below.
set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [scan_twin $inst]
    if {$twin ne ""} { set master $twin }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set placed_area [expr {$cell_area + $macro_area}]

# Utilization counts the keep-out out of the core:
#   (cells + macros) / ((1.6 H - 2 mx)(H - 2 my) - (H / 5 - mx)(H / 5 - my)) = 52%
proc free_core_area {height} {
    set width [expr {$::aspect_ratio * $height}]
    set side [expr {$::keepout_ratio * $height}]
    set core [expr {($width - 2 * $::core_margin_x) * ($height - 2 * $::core_margin_y)}]
    return [expr {$core - ($side - $::core_margin_x) * ($side - $::core_margin_y)}]
}
set needed [expr {$placed_area / $target_utilization}]
set low 100.0
set high 10000.0
while {$high - $low > 0.01} {
    set middle [expr {($low + $high) / 2}]
    if {[free_core_area $middle] < $needed} { set low $middle } else { set high $middle }
}
set sized_height $high
flow_message [format "cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
flow_message [format "die height for %.0f%% utilization: %.2f um" [expr {100 * $target_utilization}] $sized_height]

if {$die_height eq ""} {
    set die_height $sized_height
    flow_message "die height not frozen, sized from the netlist"
} else {
    flow_message "die height frozen at $die_height um"
}

# Whole rows and whole sites inside the margins.
set rows  [expr {round(($die_height - 2 * $core_margin_y) / $row_height)}]
set die_height [expr {2 * $core_margin_y + $rows * $row_height}]
set sites [expr {round(($aspect_ratio * $die_height - 2 * $core_margin_x) / $site_width)}]
set die_width [expr {2 * $core_margin_x + $sites * $site_width}]
flow_message [format "die %.2f x %.2f um, %d rows of %d sites" $die_width $die_height $rows $sites]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

foreach layer $track_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
flow_routing_settings

# ============================================================================
# Keep-out
# ============================================================================

# The process monitor's square at the south-east corner: no rows, a hard
# placement blockage and routing blockages on Metal1 to Metal3.
set keepout_side [expr {$keepout_ratio * $die_height}]
set keepout [list [expr {$die_width - $keepout_side}] 0 $die_width $keepout_side]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
flow_message [format "keep-out %.2f um square at (%.2f, 0)" $keepout_side $keepout_x0]

create_blockage -region $keepout

set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3} {
    odb::dbObstruction_create [block] [$tech findLayer $layer] \
        [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]
}

foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[microns [$box yMin]] >= $keepout_y1 || [microns [$box xMax]] <= $keepout_x0} continue
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set kept [expr {int(([dbu $keepout_x0] - $origin_x) / $spacing)}]
    odb::dbRow_destroy $row
    if {$kept > 0} {
        odb::dbRow_create [block] $name $site $origin_x $origin_y $orient HORIZONTAL $kept $spacing
    }
}

# ============================================================================
# Macros
# ============================================================================

proc macro_coordinate {value size die_size} {
    if {[llength $value] == 2} {
        lassign $value side distance
        switch -- $side {
            east - north { return [expr {$die_size - $distance - $size}] }
            keepout      { return [expr {$::keepout_x0 - $distance - $size}] }
            default      { error "floorplan: unknown macro side $side" }
        }
    }
    return $value
}

set macro_list {}
foreach {master pattern slots} $macro_plan {
    set found [instances_of $master $pattern]
    if {[llength $found] != [llength $slots]} {
        error "floorplan: [llength $found] instances of $master, the plan has [llength $slots]"
    }
    foreach inst $found slot $slots {
        lassign $slot orient x y
        set width  [microns [[$inst getMaster] getWidth]]
        set height [microns [[$inst getMaster] getHeight]]
        set x [snap_near [macro_coordinate $x $width $die_width] $site_width $core_margin_x]
        set y [snap_near [macro_coordinate $y $height $die_height] $row_height $core_margin_y]
        if {$orient ni {R0 MX}} { error "floorplan: [$inst getName] in $orient, only R0 and MX keep the pins on a long edge" }
        if {$x + $width > $keepout_x0 && $y < $keepout_y1} {
            error "floorplan: [$inst getName] reaches into the keep-out"
        }
        if {$x < $core_margin_x || $y < $core_margin_y || $x + $width > $die_width - $core_margin_x || $y + $height > $die_height - $core_margin_y} {
            error "floorplan: [$inst getName] leaves the core"
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        lappend macro_list $inst
        flow_message [format "macro %-40s %s (%.2f, %.2f)" [$inst getName] $orient $x $y]
    }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# ============================================================================
# Pins
# ============================================================================

proc bus_bits {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

proc port_names {pattern direction} {
    set names [lmap port [get_ports -quiet -filter "direction == $direction" $pattern] { get_name $port }]
    return [lsort -dictionary $names]
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Stream input on the west: bins 0 and 1 face channel A, bins 2 and 3 face
# channel B, and the handshake lies between the two bank pairs.
set banks [instances_of $bank_master]
lassign [box_of [lindex $banks 0]] - - - channel_a_low
lassign [box_of [lindex $banks 1]] - channel_a_high - pair_a_top
lassign [box_of [lindex $banks 2]] - pair_b_bottom - channel_b_low
lassign [box_of [lindex $banks 3]] - channel_b_high - -

set inset [expr {$macro_halo + 2}]
place_pin_row [bus_bits s_axis_tdata 0 47] west \
    [expr {$channel_a_low + $inset}] [expr {$channel_a_high - $inset}] $pin_layer_horizontal
place_pin_row [bus_bits s_axis_tdata 48 95] west \
    [expr {$channel_b_low + $inset}] [expr {$channel_b_high - $inset}] $pin_layer_horizontal
set handshake {s_axis_tvalid s_axis_tlast s_axis_tready}
set middle [expr {($pair_a_top + $pair_b_bottom) / 2}]
place_pin_row $handshake west [expr {$middle - 4}] [expr {$middle + 4}] $pin_layer_horizontal

# Stream output on the east, above the keep-out and below the reorder buffer.
set reorder [lindex [instances_of $reorder_master] 0]
lassign [box_of $reorder] - reorder_bottom - -
set stream_out [concat [port_names m_axis_* output] [port_names m_axis_* input]]
set span [expr {([llength $stream_out] - 1) * $pin_pitch_east}]
set middle [expr {($keepout_y1 + $reorder_bottom) / 2}]
place_pin_row $stream_out east [expr {$middle - $span / 2}] [expr {$middle + $span / 2}] $pin_layer_horizontal

# North: AXI4-Lite either side of the clocks and resets at the centre, and
# each chain's scan ports above its strip of the core.
set centre_pins    {scan_en core_rst_n core_clk cfg_clk cfg_rst_n test_mode}
set control_inputs  [port_names s_axil_* input]
set control_outputs [port_names s_axil_* output]
set north_row [concat $control_inputs $centre_pins $control_outputs]
set span [expr {([llength $north_row] - 1) * $pin_pitch_north}]
set centre_offset [expr {[llength $control_inputs] + ([llength $centre_pins] - 1) / 2.0}]
set north_low [expr {$die_width / 2 - $centre_offset * $pin_pitch_north}]
set north_high [expr {$north_low + $span}]
place_pin_row $north_row north $north_low $north_high $pin_layer_vertical

set core_width [expr {$die_width - 2 * $core_margin_x}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {$core_margin_x + ($chain + 0.5) * $core_width / $scan_chains}]
    if {$x > $north_low - 8 && $x < $north_high + 8} {
        set x [expr {$x < $die_width / 2 ? $north_low - 8 : $north_high + 8}]
    }
    place_pin_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] north \
        [expr {$x - $pin_pitch_north}] [expr {$x + $pin_pitch_north}] $pin_layer_vertical
}

set unplaced {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: $unplaced" }

# ============================================================================
# Scan flops
# ============================================================================

scan_replace_flops

# ============================================================================
# Spare cells
# ============================================================================

source [file join [file dirname [info script]] spares.tcl]

# ============================================================================
# Report
# ============================================================================

set core_area [expr {($die_width - 2 * $core_margin_x) * ($die_height - 2 * $core_margin_y)}]
set keepout_core [expr {($keepout_side - $core_margin_x) * ($keepout_side - $core_margin_y)}]
set cell_area 0.0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} { set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}] }
}
flow_message [format "utilization %.2f%% over the core less the keep-out, %.2f%% over the whole core" \
    [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_core)}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

flow_hook floorplan
flow_save floorplan
