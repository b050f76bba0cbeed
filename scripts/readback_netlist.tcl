# ----------------------------------------------------------------------------
# readback_netlist.tcl
# Netlist, SPEF and constraints read by static timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow az_focuser setup.tcl]

set corner  $::env(READBACK_CORNER)
set netlist $::env(READBACK_NETLIST)
set spef    $::env(READBACK_SPEF)
set sdc     $::env(READBACK_SDC)

dict set corner_libs typ [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    [lmap master $macro_masters { file join $sram_dir lib ${master}_typ_1p20V_25C.lib }]]

# ============================================================================
# Reading
# ============================================================================

foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_verilog $netlist
link_design $design
read_spef $spef
read_sdc $sdc

# ============================================================================
# Reports
# ============================================================================

# Drivers that the SPEF does not annotate must drive nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set listed 0
foreach {- count} [regexp -all -inline -line {^Found (\d+) (?:partially )?unannotated drivers\.$} $annotation] {
    incr listed $count
}
set names [regexp -all -inline -line {^ \S+$} $annotation]
if {[llength $names] != $listed} {
    puts "readback: FAIL: the annotation report lists [llength $names] drivers where it counts $listed"
    exit 1
}

# The timer gives the handle NULL as the net of a pin that no net joins, such
# as a spare cell's output. Its loads are not looked up, because that lookup
# warns, and the pin counts as driving nothing. The timer finds no net of a
# port, so an input port is taken by the net of its own name.
set loaded {}
set unknown {}
set dangling 0
foreach name $names {
    set name [string trim $name]
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        lappend unknown $name
        continue
    }
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                       + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} { lappend loaded $name } else { incr dangling }
}
if {[llength $unknown]} {
    puts "readback: FAIL: drivers that the netlist does not hold: [join [lrange $unknown 0 9] {, }]"
    exit 1
}
puts "readback: note: $dangling drivers have no parasitics, and none of them drives a load"
if {[llength $loaded]} {
    puts "readback: FAIL: drivers with loads but no parasitics: [join [lrange $loaded 0 9] {, }]"
    exit 1
}

check_setup -verbose
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

puts "readback: netlist PASS, $design at $corner with [file tail $spef] and [file tail $sdc]"
