# ----------------------------------------------------------------------------
# pdn.tcl
# Power grid of az_focuser
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

flow_open floorplan

# ============================================================================
# Supply nets
# ============================================================================

# The SRAM array supply is joined to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on Metal1 reach the TopMetal1 straps through via stacks, since
# Metal1 and Metal5 both run horizontally. The TopMetal1 straps are the
# block's supply pins.
set rail_width          0.44
set strap_m5_width      2.0
set strap_m5_pitch      52.92
set strap_m5_offset     13.23
set strap_tm1_width     4.0
set strap_tm1_pitch     75.6
set strap_tm1_offset    20.0

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5    -width $strap_m5_width  -pitch $strap_m5_pitch  -offset $strap_m5_offset
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAM supplies are upright Metal4 pins in two bands (VDD low, VDDARRAY
# high, VSS over the whole height). Metal5 straps every 12 um cross each band
# of even the 64.36 um high macros at least once.
set sram_m5_width   1.6
set sram_m5_pitch   12.0
set sram_m5_offset  2.0

define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo] -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Chains are stitched at placement, so the scan inputs are open here.
flow_check_design pdn 0

flow_hook pdn
flow_save pdn
