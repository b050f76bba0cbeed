# ----------------------------------------------------------------------------
# az_focuser.shift.sdc
# Scan shift and capture constraints of az_focuser
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set shift_period      50.0
set reset_bound       6.67
set setup_uncertainty 0.225
set hold_uncertainty  0.05
set port_skew         0.5    ;# chip limit between the core_clk and cfg_clk ports, either way

create_clock -name core_clk -period $shift_period [get_ports core_clk]

# The tester drives cfg_clk with the core_clk waveform during shift, so the
# chains that pass between the domains are timed on one edge.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 [get_ports cfg_clk]

set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]

# Paths between the two clocks also carry the skew between their ports.
foreach {launch capture} {cfg_clk core_clk core_clk cfg_clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -setup [expr {$setup_uncertainty + $port_skew}]
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] \
        -hold  [expr {$hold_uncertainty + $port_skew}]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Transition limits
# ============================================================================

# As in functional mode, specification section 11.1.
set data_transition  0.64
set clock_transition 0.33

set_max_transition $data_transition [current_design]
set_max_transition -clock_path $clock_transition [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# scan_en is left free, so that this mode times the shift paths, the capture
# cycle between the last shift and the first unload, and the scan_en net, all
# at the shift rate. A capture may load any state, so the parameter copy
# keeps its full hold check here.

# test_mode is static through a test and reaches only the reset
# synchronizers, which it bypasses. The clock gates take their test enable
# from scan_en: open while it is 1, and in the capture cycle (scan_en 0,
# test_mode 1) they follow their functional enables.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]

set shift_budget 10.0

set core_inputs  [get_ports -filter "direction == input"  {s_axis_* m_axis_* test_mode}]
set core_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* scan_out[*]}]
set_input_delay  {*}$core_outside -max $shift_budget $core_inputs
set_input_delay  {*}$core_outside -min 0             $core_inputs
set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0             $core_outputs

# The chains start with their cfg_clk flops, and scan_en reaches every flop.
# The cfg_clk tree is built later than core_clk's, so scan_in and scan_en
# count from cfg_clk.
set cfg_inputs  [get_ports -filter "direction == input"  {s_axil_* scan_en scan_in[*]}]
set cfg_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$cfg_outside -max $shift_budget $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0             $cfg_inputs
set_output_delay {*}$cfg_outside -max $shift_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0             $cfg_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

set reset_inputs [get_ports {core_rst_n cfg_rst_n}]

# The resets come from the tester without a clock and, with the
# synchronizers bypassed, reach every flop directly. They are bounded as in
# functional mode.
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs

# Resets are held inactive while the chains shift, so they carry no hold check.
set_false_path -hold -from $reset_inputs
