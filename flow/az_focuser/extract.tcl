# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed DEF, by the open extractor that sign-off runs
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set def  $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)
set_thread_count [flow_env EXTRACT_THREADS 4]

if {![file exists $def]} { error "extract: no file $def" }

read_lef [flow_env EXTRACT_TECH_LEF $tech_lef]
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def

# Each cut takes the technology LEF's resistance, as in sign-off. The
# extractor takes a via's resistance from its definition in the LEF, which a
# comparison may replace with EXTRACT_TECH_LEF.
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} continue
    $layer setResistance [dict get $cut_resistance [$layer getName]]
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
puts "extract: wrote $spef"
