# ----------------------------------------------------------------------------
# image.tcl
# PNG picture of a layout from its DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. az_focuser setup.tcl]

set def_file   $::env(IMAGE_DEF)
set image_file $::env(IMAGE_PNG)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $def_file

gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -width 1600 $image_file
