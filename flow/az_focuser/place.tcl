# ----------------------------------------------------------------------------
# place.tcl
# Placement, scan stitching and design repair of az_focuser
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] trees.tcl]

flow_open pdn
set reports [file join $build_dir reports]
file mkdir $reports

# ============================================================================
# Global placement
# ============================================================================

buffer_ports -inputs -outputs
hold_tree_nets

# The timing-driven placement buffers and sizes against the wires of a
# spread that is still far from legal, and kept 6,700 buffers that way in
# run r14. It keeps none now: repair_design buffers on the legal placement.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# ============================================================================
# Planned trees
# ============================================================================

build_planned_trees

# ============================================================================
# Scan chains
# ============================================================================

# Chains follow the first placement, and the cells settle again around the
# new scan nets and trees.
scan_stitch_chains
global_connect
global_placement -incremental -timing_driven -density $place_density -keep_resize_below_overflow 0
centre_planned_trees

# ============================================================================
# Repair and legalization
# ============================================================================

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
size_planned_trees
detailed_placement
check_placement -verbose

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -corner $setup_corner \
    -fields {slew capacitance fanout} -digits 3 > [file join $reports place_setup.rpt]
report_checks -path_delay min -group_path_count 10 -corner $hold_corner \
    -digits 3 > [file join $reports place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $reports place_electrical.rpt]
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_planned_trees place
report_hold_buffers place

flow_check_design place

flow_hook place
flow_save place
