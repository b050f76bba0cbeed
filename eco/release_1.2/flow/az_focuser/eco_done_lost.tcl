# ----------------------------------------------------------------------------
# eco_done_lost.tcl
# Metal-only ECO of release 1.2 on spare cells
# ----------------------------------------------------------------------------

# Starts from the routed database of release 1.1 that the frozen scripts
# rebuild, takes the spare cells that the DONE_LOST change needs and routes
# the nets that it touches on Metal1 to Metal5. No cell is added, removed,
# moved or resized, and the fill stays.

source [file join [file dirname [info script]] setup.tcl]

set base_dir [flow_env ECO_BASE build/flow]
set eco_dir  [flow_env ECO_OUT build/eco/layout]
set map_file [flow_env ECO_MAP [file join $eco_dir spares.rst]]
file mkdir $eco_dir [file join $eco_dir reports]

flow_read_libraries
read_db [file join $base_dir final.odb]
flow_read_clocked_constraints
flow_settings
flow_routing_settings

# Reports and saved files of this stage go to the ECO folder.
set build_dir $eco_dir

# ============================================================================
# Queries on the released netlist
# ============================================================================

proc inst_named {name} {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc pin_net {inst_name pin} {
    set iterm [[inst_named $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: $inst_name/$pin is not connected" }
    return [$iterm getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: net [$net getName] has no driving cell"
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# The net at the output of the logic cell behind a pin, past the buffers that
# repair and hold fixing put in front of it.
proc logic_net {inst_name pin} {
    set net [pin_net $inst_name $pin]
    while 1 {
        set driver [net_driver $net]
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

proc logic_cell {inst_name pin} {
    return [[net_driver [logic_net $inst_name $pin]] getInst]
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

# The one net that the given cells share on their inputs
proc shared_input {insts} {
    set counts {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            dict incr counts [[$iterm getNet] getName]
        }
    }
    set shared [dict keys [dict filter $counts value [llength $insts]]]
    if {[llength $shared] != 1} { error "eco: the cells share [llength $shared] input nets, not one" }
    return [[block] findNet [lindex $shared 0]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Places of the cells on a net, its driver first
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] { lappend points [centre [$iterm getInst]] }
    return $points
}

# ============================================================================
# Signals of release 1.1 that the change joins
# ============================================================================

set flag_regs  [lmap bit {0 1 2} { string cat "u_strip.flags\[$bit\]\$_DFF_PP0_" }]
set level_regs [lmap bit {0 1 2} { string cat "u_regs.clear_level\[$bit\]\$_DFF_PP0_" }]
set low_regs   [lmap bit {0 1 2} { string cat "u_strip.clear_was_low\[$bit\]\$_DFF_PP0_" }]
set enable_regs [lmap bit {0 1 2} { string cat "u_regs.irq_enable\[$bit\]\$_DFFE_PP0P_" }]
set read_reg   "u_regs.s_axil_rdata\[11\]\$_DFFE_PP0P_"
set irq_reg    "u_regs.s_axil_irq\$_DFF_PP0_"

# Write data bit 11 as the parameter registers take it, and its complement
# at the input of that inverter
set write_cell [logic_cell "u_regs.g_parameter\[5\].g_lane\[1\].stored\[3\]\$_DFF_PP0_" D]
set signal(write_data)   [[$write_cell findITerm Y] getNet]
set signal(write_data_n) [input_net $write_cell A]

# Write selects, low active: the term that the clears of bits 8 to 10 and
# the enables of bits 8 to 10 share
set signal(clear_write_n)  [shared_input [lmap reg $level_regs { logic_cell $reg D }]]
set signal(enable_write_n) [shared_input [lmap reg $enable_regs { logic_cell $reg D }]]

# Read selects with the address handshake: STATUS as it gates TLAST_ERROR
# into bit 10, IRQ_ENABLE as it gates enable bit 10
set signal(status_read) [input_net [logic_cell "u_regs.s_axil_rdata\[10\]\$_DFFE_PP0P_" D] A2]
foreach iterm [[pin_net [lindex $enable_regs 2] Q] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_a22oi_1" && [[$iterm getMTerm] getName] eq "A2"} {
        set signal(enable_read) [input_net [$iterm getInst] A1]
    }
}

# Core side: STRIP_DONE, its clear edge (low active) and the completion
set done_cell [logic_cell [lindex $flag_regs 0] D]
set signal(strip_done)   [pin_net [lindex $flag_regs 0] Q]
set signal(done_clear_n) [input_net $done_cell A1]
set signal(strip_end)    [input_net $done_cell B1]

# Interrupt: the NAND that ends the enable-and-flag tree, ahead of its hold
# buffers, and its input from the TLAST_ERROR term
set irq_cell [logic_cell $irq_reg D]
set signal(irq_term_n) [input_net $irq_cell B]

# Read data bit 11 as release 1.1 computes it
set signal(read_data) [logic_net $read_reg D]

foreach name [lsort [array names signal]] {
    flow_message [format "eco: %-16s %s" $name [$signal($name) getName]]
}

# ============================================================================
# New logic
# ============================================================================

# Derived from the synthesized patched RTL: the fan-in cones of the changed
# registers (flags, clear_was_low, clear_level and irq_enable bit 3, read
# data bit 11 and the interrupt) against release 1.1's, mapped onto the
# spare cells' functions. A source is a signal above, a new net, or tie (the
# group's own tie net, low). A MUX2 with A0 tied is an AND, and a MUX2 that
# selects its own A1 is an OR.
#
# Each cell is taken from the free spare group nearest to the places that
# its last column names: signals (their driving cell), new logic taken
# before it, or registers of release 1.1 (@list). The order sets who comes
# first: the registers near the bits 0 to 2 of the same register, then the
# gates beside what they join.
set logic {
    clear_level_3        flop     {D clear_level_3_next}                            cfg  {clear_write_n write_data_n}
    clear_level_3_next   nor      {A write_data_n B clear_write_n}                  cfg  {clear_write_n write_data_n}
    irq_enable_3         flop     {D irq_enable_3_next}                             cfg  {@enable_regs}
    irq_enable_3_next    mux      {A0 write_data A1 irq_enable_3 S enable_write_n}  cfg  {write_data enable_write_n}
    flags_3              flop     {D flags_3_next}                                  core {@flag_regs}
    flags_3_n            inverter {A flags_3}                                       core {flags_3}
    flags_3_kept         nor      {A flags_3_n B clear_edge_3}                      core {flags_3}
    flags_3_next         mux      {A0 flags_3_kept A1 done_lost S done_lost}        core {flags_3}
    merge_n              nand     {A strip_done B done_clear_n}                     core {strip_done done_clear_n}
    strip_end_n          inverter {A strip_end}                                     core {merge_n}
    done_lost            nor      {A strip_end_n B merge_n}                         core {merge_n}
    clear_was_low_3      flop     {D clear_was_low_3_next}                          core {clear_level_3}
    clear_was_low_3_next inverter {A clear_level_3}                                 core {clear_was_low_3}
    clear_edge_3         mux      {A0 tie A1 clear_was_low_3 S clear_level_3}       core {clear_was_low_3}
    read_data_11         mux      {A0 read_term A1 read_data S read_data}           cfg  {@read_reg}
    status_term_n        nand     {A flags_3_late B status_read}                    cfg  {status_read read_data_11}
    enable_term_n        nand     {A irq_enable_3 B enable_read}                    cfg  {enable_read irq_enable_3}
    read_term            nand     {A status_term_n B enable_term_n}                 cfg  {read_data_11}
    irq_term_3_n         nand     {A flags_3 B irq_enable_3}                        cfg  {irq_term_n}
    irq_terms_n          mux      {A0 tie A1 irq_term_n S irq_term_3_n}             cfg  {irq_term_n}
}

# Released pins that move to the new logic
set rewires [list \
    [list $read_reg D read_data_11] \
    [list [$irq_cell getName] B irq_terms_n]]

# The flag reaches the read data and the interrupt in the cfg domain, whose
# tree is built 1.2 ns late (Azimuth Focuser Specification, section 5.1), so
# it passes a chain of spare stages first: pairs of groups and the cells
# taken there in order. An inverting cell counts as one half of a pair.
#
# The chain runs from the flag's group south to groups 02 and 00 and back
# by group 08, because the long wires between groups give more delay at the
# fast corner than the cells do: trials on the routed layout measured about
# 0.1 ns for each wire of 250 to 700 µm and 0.02 to 0.05 ns for each cell.
# The read path needed 0.58 ns more at the fast corner with the flow's hold
# margin between the clocks.
set delay_chain [flow_env ECO_CHAIN {
    02 {buffer xor mux}
    00 {buffer mux xor inverter_a inverter_b}
    02 {inverter_a inverter_b nor nand}
    08 {xor nor inverter_b}
}]

# A new net whose pins lie further apart than its driver carries under the
# 0.64 ns transition limit at the slow corner (specification section 11.1)
# gets a spare buffer. The reach is half the perimeter of the pins' box in
# µm, for a routed wire of about 0.09 fF/µm: the NOR2 and XOR2 outputs take
# about 45 fF, the NAND2 65 fF, and the inverters, buffers, MUX2 and flops
# about 90 fF.
set reach [dict create nor 300 xor 300 nand 450]
set reach_strong 900
set repeater_gap 100

# ============================================================================
# Spare groups
# ============================================================================

# Cells of each group by their name in the group, and the group's tie net
set groups {}
foreach inst [[block] getInsts] {
    if {![regexp "^${spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> group name]} continue
    dict set groups $group cells $name $inst
}
dict for {group content} $groups {
    dict set groups $group tie [[block] findNet [format "%s%s_low" $spare_prefix $group]]
    dict set groups $group place [centre [dict get $content cells flop]]
    dict set groups $group free [dict keys [dict get $content cells]]
}
flow_message "eco: [dict size $groups] spare groups"

# Cells of a group that can serve a function
set serves [dict create \
    flop     {flop} \
    nand     {nand} \
    nor      {nor} \
    inverter {inverter_a inverter_b} \
    mux      {mux} \
    buffer   {buffer}]

set output_pin [dict create flop Q nand Y nor Y inverter_a Y inverter_b Y mux X buffer X xor X]

# ============================================================================
# Spare cells taken
# ============================================================================

# Each new net gets the name of its logic with the prefix eco_.
proc new_net {name} {
    set net [[block] findNet eco_$name]
    if {$net eq "NULL"} { set net [odb::dbNet_create [block] eco_$name] }
    return $net
}

proc source_net {name} {
    if {[info exists ::signal($name)]} { return $::signal($name) }
    return [new_net $name]
}

# Where a source lies: the driving cell of a released signal, or the spare
# cell that drives a new net once it is taken
proc source_point {name} {
    if {$name eq "tie"} { return {} }
    if {[info exists ::signal($name)]} { return [list [centre [[net_driver $::signal($name)] getInst]]] }
    if {[dict exists $::taken $name]} { return [list [centre [dict get $::taken $name cell]]] }
    return {}
}

proc take_cell {name function target} {
    set best {}
    dict for {group content} $::groups {
        foreach cell [dict get $::serves $function] {
            if {$cell ni [dict get $content free]} continue
            set gap [distance $target [dict get $content place]]
            if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $group $cell] }
            break
        }
    }
    if {![llength $best]} { error "eco: no free spare cell serves $function for $name" }
    lassign $best gap group cell
    dict set ::groups $group free [lsearch -all -inline -not -exact [dict get $::groups $group free] $cell]
    dict set ::taken $name [dict create group $group cell [dict get $::groups $group cells $cell] \
        function $function gap $gap target $target]
    return [dict get $::groups $group cells $cell]
}

proc anchor_points {anchor} {
    if {[string index $anchor 0] eq "@"} {
        return [lmap reg [set ::[string range $anchor 1 end]] { centre [inst_named $reg] }]
    }
    return [source_point $anchor]
}

set taken {}
foreach {name function inputs domain near} $logic {
    set points {}
    foreach anchor $near { lappend points {*}[anchor_points $anchor] }
    if {![llength $points]} { error "eco: no place to put $name near" }
    take_cell $name $function [mean_point $points]
    dict set taken $name domain $domain
    dict set taken $name inputs $inputs
}

# ============================================================================
# Delay chain
# ============================================================================

# Inputs of each chain cell: the stage's input, or tie
set chain_inputs [dict create \
    buffer     {A in} \
    xor        {A in B tie} \
    mux        {A0 in A1 tie S tie} \
    inverter_a {A in} \
    inverter_b {A in} \
    nor        {A in B tie} \
    nand       {A in B in}]
set inverting {inverter_a inverter_b nor nand}

set chain_cells {}
set stage 0
set inversions 0
foreach {group cells} $delay_chain {
    set group [format %02d [scan $group %d]]
    foreach cell $cells {
        if {$cell ni [dict get $groups $group free]} { error "eco: chain cell $cell of group $group is not free" }
        dict set groups $group free [lsearch -all -inline -not -exact [dict get $groups $group free] $cell]
        lappend chain_cells [list $group $cell]
        if {$cell in $inverting} { incr inversions }
    }
}
if {$inversions % 2} { error "eco: the delay chain inverts" }

# ============================================================================
# Connections
# ============================================================================

# Spare cells and their tie nets are kept from the repairs by dont_touch,
# which also stops these edits, so it is lifted for the edit and set again.
proc connect_pin {inst pin net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch false
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    if {$old_held} { $old setDoNotTouch false }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch false
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    if {$old_held} { $old setDoNotTouch true }
    if {$net_held} { $net setDoNotTouch true }
    if {$held} { $inst setDoNotTouch true }
}

# The leaf of a clock's own tree nearest to a place, that drives only
# flops (no clock gate) and has room for one more under the fan-out limit. A leaf counts when every cell between it
# and the clock port is a buffer, so no clock gate lies on its way.
proc clock_leaf {clock point} {
    set best {}
    foreach inst [[block] getInsts] {
        if {![is_buffer $inst]} continue
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} continue
        set loads 0
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_*df* [$master getName]]} { incr registers }
        }
        if {$registers == 0 || $registers < $loads || $loads >= $::max_fanout} continue
        set source [[$inst findITerm A] getNet]
        while {[llength [$source getBTerms]] == 0} {
            set driver [[net_driver $source] getInst]
            if {![is_buffer $driver]} break
            set source [[$driver findITerm A] getNet]
        }
        if {[llength [$source getBTerms]] == 0 || [[lindex [$source getBTerms] 0] getName] ne $clock} continue
        set gap [distance $point [centre $inst]]
        if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $net] }
    }
    if {![llength $best]} { error "eco: no leaf of $clock has room" }
    return [lindex $best 1]
}

# The net of a domain's synchronized reset nearest to a place, with room
# for one more load: the tree of buffers behind the net that reaches a
# register of the domain
proc reset_net {register point} {
    set root [logic_net $register RESET_B]
    set pending [list $root]
    set best {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set loads 0
        set resets 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[is_buffer $inst]} { lappend pending [[$inst findITerm X] getNet] }
            if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr resets }
        }
        if {$resets == 0 || $loads >= $::max_fanout} continue
        set gap [distance $point [centre [[net_driver $net] getInst]]]
        if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $net] }
    }
    if {![llength $best]} { error "eco: no net of the reset of $register has room" }
    return [lindex $best 1]
}

# Without a chain the flag itself feeds the cfg domain.
if {![llength $chain_cells]} { set signal(flags_3_late) [new_net flags_3] }

# The global router keeps its routes of the released layout and takes only
# the nets that change.
global_route -start_incremental

set max_fanout 8
set domain_clock     [dict create core core_clk cfg cfg_clk]
set domain_register  [dict create core [lindex $flag_regs 0] cfg [lindex $enable_regs 0]]

set touched {}
dict for {name entry} $taken {
    set inst [dict get $entry cell]
    set group [dict get $entry group]
    set tie [dict get $groups $group tie]
    lappend touched [$tie getName]
    foreach {pin source} [dict get $entry inputs] {
        set net [expr {$source eq "tie" ? $tie : [source_net $source]}]
        connect_pin $inst $pin $net
        lappend touched [$net getName]
    }
    regsub "^${spare_prefix}\\d+_" [$inst getName] "" cell
    set output [new_net $name]
    connect_pin $inst [dict get $output_pin $cell] $output
    lappend touched [$output getName]

    if {[dict get $entry function] eq "flop"} {
        set domain [dict get $entry domain]
        set clock_net [clock_leaf [dict get $domain_clock $domain] [centre $inst]]
        set reset [reset_net [dict get $domain_register $domain] [centre $inst]]
        connect_pin $inst CLK $clock_net
        connect_pin $inst RESET_B $reset
        lappend touched [$clock_net getName] [$reset getName]
        dict set taken $name clock [[[net_driver $clock_net] getInst] getName]
        dict set taken $name reset [[[net_driver $reset] getInst] getName]
    }
}

# Chain from the flag to its late copy
set chain_net [new_net flags_3]
set last [expr {[llength $chain_cells] - 1}]
set index 0
foreach stage_cell $chain_cells {
    lassign $stage_cell group cell
    set inst [dict get $groups $group cells $cell]
    set tie [dict get $groups $group tie]
    foreach {pin source} [dict get $chain_inputs $cell] {
        connect_pin $inst $pin [expr {$source eq "tie" ? $tie : $chain_net}]
    }
    set output [expr {$index == $last ? [new_net flags_3_late] : [new_net flags_3_stage_$index]}]
    connect_pin $inst [dict get $output_pin $cell] $output
    lappend touched [$chain_net getName] [$output getName] [$tie getName]
    dict set taken flags_3_stage_$index [dict create group $group cell $inst function delay gap 0.0 domain core inputs {}]
    set chain_net $output
    incr index
}

foreach rewire $rewires {
    lassign $rewire inst_name pin source
    set inst [inst_named $inst_name]
    lappend touched [[input_net $inst $pin] getName]
    connect_pin $inst $pin [source_net $source]
    lappend touched [[source_net $source] getName]
}
# ============================================================================
# Buffers on long nets
# ============================================================================

# Half the perimeter of the box around a net's cells, in µm
proc net_reach {net} {
    set xs {}
    set ys {}
    foreach point [net_points $net] {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A spare cell that can pass a signal on, nearest to a place: the buffer,
# the MUX2 with its select tied, or the XOR2 with one input tied
set repeater_inputs [dict create buffer {A in} mux {A0 in A1 tie S tie} xor {A in B tie}]

proc take_repeater {name point} {
    set best {}
    dict for {group content} $::groups {
        foreach cell {buffer mux xor} {
            if {$cell ni [dict get $content free]} continue
            set gap [distance $point [dict get $content place]]
            if {![llength $best] || $gap < [lindex $best 0]} { set best [list $gap $group $cell] }
            break
        }
    }
    if {![llength $best]} { error "eco: no free spare cell can repeat $name" }
    lassign $best gap group cell
    dict set ::groups $group free [lsearch -all -inline -not -exact [dict get $::groups $group free] $cell]
    set inst [dict get $::groups $group cells $cell]
    set domain -
    set logic_name [regsub {_\d+$} $name ""]
    if {[dict exists $::taken $logic_name]} { set domain [dict get $::taken $logic_name domain] }
    dict set ::taken $name [dict create group $group cell $inst function repeater gap $gap domain $domain inputs {}]
    return [list $inst $cell $group]
}

set repeaters 0
set pending [lsearch -all -inline [lmap name $touched { expr {[string match eco_* $name] ? $name : ""} }] eco_*]
while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[block] findNet $name]
    set driver [[net_driver $net] getInst]
    regsub "^${spare_prefix}\\d+_" [$driver getName] "" driver_cell
    set weak [dict exists $reach $driver_cell]
    set limit [expr {$weak ? [dict get $reach $driver_cell] : $reach_strong}]
    set net_length [net_reach $net]
    if {$net_length <= $limit} continue

    # A weak driver gets its repeater beside it, a strong one half way to
    # its loads.
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }]
    set loads [lsearch -all -inline -not -exact $loads ""]
    set load_point [mean_point [lmap iterm $loads { centre [$iterm getInst] }]]
    set point [expr {$weak ? [centre $driver] : [mean_point [list [centre $driver] $load_point]]}]
    set repeated [format "%s_%d" [regsub {_\d+$} $name ""] [incr repeaters]]
    lassign [take_repeater [string range $repeated 4 end] $point] inst cell group
    if {[distance $point [centre $inst]] > $repeater_gap} {
        error [format "eco: %s reaches %.0f µm, and the nearest free repeater lies %.0f µm away" \
            $name $net_length [distance $point [centre $inst]]]
    }
    set output [odb::dbNet_create [block] $repeated]
    foreach iterm $loads {
        set load [$iterm getInst]
        connect_pin $load [[$iterm getMTerm] getName] $output
    }
    set tie [dict get $groups $group tie]
    foreach {pin source} [dict get $repeater_inputs $cell] {
        connect_pin $inst $pin [expr {$source eq "tie" ? $tie : $net}]
    }
    connect_pin $inst [dict get $output_pin $cell] $output
    lappend touched [$output getName] [$tie getName]
    lappend pending [$output getName] $name
    flow_message [format "eco: %s reaches %.0f µm, repeated by %s" $name $net_length [$inst getName]]
}

set touched [lsort -unique $touched]
set handle [open [file join $eco_dir reports eco_nets.txt] w]
puts $handle [join $touched "\n"]
close $handle
flow_message "eco: [dict size $taken] spare cells taken, $repeaters of them repeaters, [llength $touched] nets touched"

# ============================================================================
# Routing
# ============================================================================

# The touched nets lose their old wires. The detailed router keeps every
# other wire unless a repair needs it.
foreach name $touched {
    set net [[block] findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route \
    -output_drc      [file join $eco_dir reports eco_drc.rpt] \
    -droute_end_iter $route_end_iteration \
    -verbose         1
router_violations eco
flow_message "eco: [check_antennas -report_file [file join $eco_dir reports eco_antennas.rpt]] nets break the antenna rules"

# ============================================================================
# Timing of the new paths
# ============================================================================

read_extraction eco

set new_pins {}
dict for {name entry} $taken {
    foreach iterm [[dict get $entry cell] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend new_pins [iterm_pin $iterm]
        }
    }
}
foreach rewire $rewires { lappend new_pins [iterm_pin [[inst_named [lindex $rewire 0]] findITerm [lindex $rewire 1]]] }

set report [file join $eco_dir reports eco_paths.rpt]
set handle [open $report w]
foreach scene [timing_scenes] {
    foreach check {max min} {
        set paths [find_timing_paths -path_delay $check -scene $scene -through $new_pins \
                       -group_path_count 1000 -endpoint_path_count 1]
        set worst {}
        foreach path $paths {
            set slack [get_property $path slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            }
        }
        set design_worst [worst_slack -$check -scene $scene]
        puts $handle [format "%-12s %-5s new paths %3d  worst %8.4f ns  %s -> %s  design %8.4f ns" \
            $scene [expr {$check eq "max" ? "setup" : "hold"}] [llength $paths] {*}$worst $design_worst]
        flow_message [format "eco: %-12s %-5s worst new path %8.4f ns, design %8.4f ns" $scene \
            [expr {$check eq "max" ? "setup" : "hold"}] [lindex $worst 0] $design_worst]
    }
}
close $handle
with_output_to_variable slews { report_check_types -max_slew -max_capacitance -max_fanout -violators }
flow_message "eco: [regexp -all -line {\(VIOLATED\)} $slews] transition, capacitance or fan-out violations"
foreach scene [timing_scenes] {
    report_checks -path_delay min -scene $scene -through $new_pins -format full_clock_expanded \
        -fields {slew cap fanout} > [file join $eco_dir reports eco_hold_$scene.rpt]
    report_checks -path_delay max -scene $scene -through $new_pins -format full_clock_expanded \
        -fields {slew cap fanout} > [file join $eco_dir reports eco_setup_$scene.rpt]
}

# ============================================================================
# Table of the spare cells taken
# ============================================================================

set handle [open $map_file w]
puts $handle ".. Written by flow/az_focuser/eco_done_lost.tcl from the routed layout of release 1.1.\n"
puts $handle "The distance runs from the place that the cell was chosen for (the mean of"
puts $handle "what it joins) to its group, in µm.\n"
set rule "=====================  ========  =====================  =====  ======  ========"
puts $handle $rule
puts $handle [format "%-21s  %-8s  %-21s  %-5s  %-6s  %8s" "New logic" Function "Spare cell" Group Domain Distance]
puts $handle $rule
dict for {name entry} $taken {
    puts $handle [format "%-21s  %-8s  %-21s  %-5s  %-6s  %8.1f" $name [dict get $entry function] \
        [[dict get $entry cell] getName] [dict get $entry group] [dict get $entry domain] [dict get $entry gap]]
}
puts $handle "$rule\n"
puts $handle "The flops take their clock and reset from these nets.\n"
set rule "=====================  ==================  ==============================  ==============="
puts $handle $rule
puts $handle [format "%-21s  %-18s  %-30s  %-15s" "New logic" "Spare cell" "Clock" "Reset"]
puts $handle $rule
dict for {name entry} $taken {
    if {![dict exists $entry clock]} continue
    puts $handle [format "%-21s  %-18s  %-30s  %-15s" $name [[dict get $entry cell] getName] \
        [dict get $entry clock] [dict get $entry reset]]
}
puts $handle $rule
close $handle

# ============================================================================
# Save
# ============================================================================

flow_check_design eco
write_db      [file join $eco_dir final.odb]
write_def     [file join $eco_dir final.def]
write_verilog [file join $eco_dir final.v]
flow_message "eco: wrote final.odb, final.def and final.v in $eco_dir"
