# ----------------------------------------------------------------------------
# timer.tcl
# Timer settings of the layout tool, sourced once the Liberty is read
# ----------------------------------------------------------------------------

# laypnr times the inputs of a gate that share their fan-in as switching
# together, which sign-off's OpenSTA does not: on equal parasitics it read a
# reramp CORDIC end 116 ps and the AXI4-Lite write data hold ends 7 ps worse
# than sign-off (run r23). Off, every arc of those paths agrees within 0.5 ps.
set_joint_inputs 0
