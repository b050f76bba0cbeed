# ----------------------------------------------------------------------------
# finish.tcl
# GDS of a routed stage of az_focuser
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set stage     [flow_env GDS_STAGE final]
set klayout   [flow_env KLAYOUT klayout]
set def_file  [file join $build_dir $stage.def]
set gds_file  [file join $build_dir $stage.gds]

set cell_gds  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set macro_gds [lmap master $macro_masters { file join $sram_dir gds $master.gds }]
set lyt_file  $platform_dir/sg13g2.lyt

file delete -force $gds_file
set command [list $klayout -zz -r [file join [file dirname [info script]] .. lib stream.py] \
    -rd def_file=$def_file \
    -rd gds_file=$gds_file \
    -rd top=$design \
    -rd lyt=$lyt_file \
    -rd lefs=[join [concat $tech_lef $cell_lef $macro_lefs] { }] \
    -rd gds_inputs=[join [concat $cell_gds $macro_gds] { }]]

set started [clock seconds]
if {[catch { exec {*}$command 2>@1 } output]} {
    puts $output
    file delete -force $gds_file
    error "finish: the GDS merge failed"
}
puts $output
if {![file exists $gds_file]} { error "finish: no $gds_file" }
flow_message "$stage.gds: [expr {[clock seconds] - $started}] s"
