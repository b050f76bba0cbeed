# ----------------------------------------------------------------------------
# readback_abstract.tcl
# Block abstract and timing view in the router's database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set block_lef $::env(READBACK_LEF)
set block_lib $::env(READBACK_LIB)
set die_def   $::env(READBACK_DEF)

# Signal wires and pins use Metal1 to Metal5, supply straps reach TopMetal1,
# and TopMetal2 is left to the chip.
set pin_layers         {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer       TopMetal1
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# ============================================================================
# Reading
# ============================================================================

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_liberty $block_lib

set failures 0
proc fail {text} {
    incr ::failures
    puts "readback: FAIL: $text"
}

# Die size in um from the DIEAREA of a DEF, which lies ahead of the components.
proc die_size {path} {
    set handle [open $path r]
    set units 0
    while {[gets $handle line] >= 0} {
        regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units
        if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x1 y1 x2 y2]} {
            close $handle
            if {!$units} { error "readback: $path has DIEAREA ahead of its UNITS" }
            return [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
        }
        if {[regexp {^\s*COMPONENTS} $line]} break
    }
    close $handle
    error "readback: $path has no DIEAREA"
}

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    fail "the LEF holds no macro $design"
    exit 1
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ============================================================================
# Size
# ============================================================================

lassign [die_size $die_def] die_width die_height
set width  [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
puts [format "readback: %s class %s, %.3f x %.3f um, die of the layout %.3f x %.3f um" \
    $design [$master getType] $width $height $die_width $die_height]
if {[$master getType] ne "BLOCK"} { fail "$design is of class [$master getType], not BLOCK" }
if {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
    fail "the abstract is $width x $height um, the layout's die $die_width x $die_height um"
}

# ============================================================================
# Pins
# ============================================================================

proc pin_layers {mterm} {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
    }
    return [lsort -unique $layers]
}

set lib_cell [get_lib_cells -quiet $design]
if {$lib_cell eq ""} {
    fail "the timing view holds no cell $design"
    exit 1
}
set view_pins {}
foreach pin [get_lib_pins $design/*] {
    dict set view_pins [get_name $pin] [get_property $pin direction]
}

set signal_count 0
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers [pin_layers $mterm]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getSigType] $name
        if {$layers ne [list $supply_layer]} { fail "supply pin $name lies on $layers, not on $supply_layer alone" }
        continue
    }
    incr signal_count
    set direction [string tolower [$mterm getIoType]]
    if {![dict exists $view_pins $name]} {
        fail "pin $name of the abstract is not in the timing view"
    } elseif {[dict get $view_pins $name] ne $direction} {
        fail "pin $name is $direction in the abstract and [dict get $view_pins $name] in the timing view"
    }
    if {![llength $layers]} {
        fail "pin $name has no shape"
    } elseif {[llength [lmap layer $layers { if {$layer in $pin_layers} continue; set layer }]]} {
        fail "pin $name lies on $layers, outside $pin_layers"
    }
    dict unset view_pins $name
}
foreach name [dict keys $view_pins] { fail "pin $name of the timing view is not in the abstract" }
foreach use {POWER GROUND} {
    if {![dict exists $supplies $use]} { fail "the abstract has no $use pin" }
}
puts "readback: $signal_count signal pins match the timing view, supply pins [dict values $supplies]"

# ============================================================================
# Obstructions
# ============================================================================

set areas {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set areas $layer [expr {[dict exists $areas $layer] ? [dict get $areas $layer] : 0.0}]
    dict set areas $layer [expr {[dict get $areas $layer] + [$box getDX] * double([$box getDY]) / $micron / $micron}]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
        fail "an obstruction on $layer reaches outside the block"
    }
}
set die_area [expr {$width * $height}]
foreach layer [lsort [dict keys $areas]] {
    puts [format "readback: obstruction on %-10s %12.1f um2, %5.1f %% of the block" \
        $layer [dict get $areas $layer] [expr {100.0 * [dict get $areas $layer] / $die_area}]]
}
foreach layer $obstruction_layers {
    if {![dict exists $areas $layer]} { fail "no obstruction on $layer" }
}
foreach layer [dict keys $areas] {
    if {$layer ni $obstruction_layers} { fail "an obstruction on $layer, which the block does not use" }
}

if {$failures} {
    puts "readback: abstract FAIL, $failures findings"
    exit 1
}
puts "readback: abstract PASS"
