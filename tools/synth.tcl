# ----------------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis script for az_focuser
# ----------------------------------------------------------------------------

proc read_words {path} {
    set handle [open $path r]
    set words {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim [lindex [split $line "#"] 0]]
        if {$line ne ""} { lappend words $line }
    }
    close $handle
    return $words
}

set top        $env(SYNTH_TOP)
set out        $env(SYNTH_OUT)
set netlist    $env(SYNTH_NETLIST)
set sdc        $env(SYNTH_SDC)
set sdc_dir    $env(SYNTH_SDC_DIR)
set file_list  $env(SYNTH_FILE_LIST)
set dont_use   $env(DONT_USE_FILE)

file mkdir $out
set_thread_count $env(THREADS)

# ============================================================================
# Libraries
# ============================================================================

# The standard cells come first, since the first library sets the units.
read_liberty $env(CELL_LIB_SLOW)
foreach lib $env(MACRO_LIBS_SLOW) { read_liberty $lib }

# The technology LEF gives the wire estimate, in place of the wire-load model.
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)

set_dont_use [read_words $dont_use]

# Flops with an inverted output have no sdfrbpq twin for the scan swap.
set_dont_use {sg13g2_dfrbp_1 sg13g2_dfrbp_2}

# ============================================================================
# Design
# ============================================================================

set sources {}
set includes {}
foreach word [read_words $file_list] {
    if {[string match "+incdir+*" $word]} {
        lappend includes [string range $word 8 end]
    } else {
        lappend sources $word
    }
}
if {![llength $sources]} { error "no RTL files in $file_list" }
set include_options {}
foreach folder $includes { lappend include_options -include $folder }
read_rtl -top $top {*}$include_options {*}$sources

# Registers keep their names and polarity, so that the equivalence check pairs
# them and the sign-off structure check follows every register of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $sdc_dir $sdc

# Instantiated clock gates stay, also where their enable is constant.
set clock_gates [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }
puts "synth: [llength $clock_gates] instantiated clock gates kept"

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/stages

write_netlist $netlist
write_register_record $out/registers.tsv
report_results              > $out/results.rpt
report_cell_usage           > $out/cell_usage.rpt
report_design_area          > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_memories             > $out/memories.rpt
