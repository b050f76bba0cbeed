# ----------------------------------------------------------------------------
# readback_liberty.tcl
# One timing view of the block read by static timing
# ----------------------------------------------------------------------------

set design az_focuser
set view   $::env(READBACK_LIB)

read_liberty $view

set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
    puts "readback: FAIL: $view holds [llength $cells] cells named $design"
    exit 1
}
set cell [lindex $cells 0]

# report_lib_cell is left out. It crashes on the clock tree path arcs of the
# views, which have no related pin, so the pins and arcs are counted here.

# ============================================================================
# Pins
# ============================================================================

set directions {}
set buses 0
set singles 0
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    if {![$port is_bus]} {
        dict set directions [$port name] [sta::liberty_port_direction $port]
        incr singles
        continue
    }
    incr buses
    set members [$port member_iterator]
    while {[$members has_next]} {
        set member [$members next]
        dict set directions [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
}
$ports finish

# ============================================================================
# Arcs
# ============================================================================

set roles {}
set arcs 0
set driven {}
set constrained {}
foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    incr arcs [llength [$arc_set timing_arcs]]
    set to [[$arc_set to] name]
    if {$role eq "Reg Clk to Q"} { dict set driven $to 1 }
    if {$role in {setup hold}} { dict set constrained $to 1 }
}

set inputs  [lmap {name direction} $directions { if {$direction ne "input"} continue; set name }]
set outputs [lmap {name direction} $directions { if {$direction ne "output"} continue; set name }]
puts "readback: $design in $view: [dict size $directions] pins ([llength $inputs] inputs,\
    [llength $outputs] outputs), $singles single pins and $buses buses"
puts "readback: [llength [$cell timing_arc_sets]] arc sets, $arcs arcs"
dict for {role count} $roles { puts [format "readback:   %-22s %5d" $role $count] }

set unconstrained [lmap name $inputs { if {[dict exists $constrained $name]} continue; set name }]
puts "readback: note: [llength $unconstrained] inputs have no setup or hold arc: [join $unconstrained {, }]"

set failed 0
set undriven [lmap name $outputs { if {[dict exists $driven $name]} continue; set name }]
if {[llength $undriven]} {
    puts "readback: FAIL: outputs without a clock-to-output arc: [join $undriven {, }]"
    set failed 1
}
if {![llength $inputs] || ![llength $outputs]} {
    puts "readback: FAIL: the cell has [llength $inputs] inputs and [llength $outputs] outputs"
    set failed 1
}
if {$failed} {
    puts "readback: liberty FAIL"
    exit 1
}
puts "readback: liberty PASS"
