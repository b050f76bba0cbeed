# ----------------------------------------------------------------------------
# az_focuser.func.sdc
# Functional mode constraints of az_focuser
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

set core_period       6.67
set setup_uncertainty 0.225
set hold_uncertainty  0.05
set port_skew         0.5    ;# chip limit between the core_clk and cfg_clk ports, either way

create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is core_clk divided by two at chip level, rising with every second
# core_clk edge, so crossings between the domains are timed paths.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 [get_ports cfg_clk]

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

# Specification section 11.1: a tenth of the core period, taken down to the
# last point of the cells' slow delay tables below it, and a tighter limit on
# the clock network.
set data_transition  0.64
set clock_transition 0.33

set_max_transition $data_transition [current_design]
set_max_transition -clock_path $clock_transition [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in functional mode. Every clock gate takes its test
# enable from scan_en, so the gates follow their functional enables. The scan
# data pins keep their setup and hold checks, because the Liberty does not
# tie them to the scan enable.
set_case_analysis 0 [get_ports scan_en]

# test_mode reaches only the reset synchronizers, which are in use.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Parameter copy
# ============================================================================

# The core copies the pending parameter set one core_clk cycle after START
# rises, on the core_clk edge between two cfg_clk edges, and the pending set
# changes only on a cfg_clk edge that writes it. No copy is taken on the edge
# where the pending set changes, so the hold check moves one core_clk cycle
# back. The strip control's assertion a_load_hold checks this in every
# testbench run.
set pending_set [get_cells {u_regs.g_parameter*.stored* u_regs.g_tiles*.stored*}]
set core_sets   [get_pins {u_strip.g_set*.stored*/D}]
set_multicycle_path -hold -end 1 -from $pending_set -to $core_sets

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

set stream_in_budget  3.4
set stream_out_budget 4.1
set control_budget    7.5
set test_budget       3.76

# Stream input, s_axis_*
set stream_in_inputs  [get_ports -filter "direction == input"  s_axis_*]
set stream_in_outputs [get_ports -filter "direction == output" s_axis_*]
set_input_delay  {*}$core_outside -max $stream_in_budget $stream_in_inputs
set_input_delay  {*}$core_outside -min 0                 $stream_in_inputs
set_output_delay {*}$core_outside -max $stream_in_budget $stream_in_outputs
set_output_delay {*}$core_outside -min 0                 $stream_in_outputs

# Stream output, m_axis_*
set stream_out_inputs  [get_ports -filter "direction == input"  m_axis_*]
set stream_out_outputs [get_ports -filter "direction == output" m_axis_*]
set_input_delay  {*}$core_outside -max $stream_out_budget $stream_out_inputs
set_input_delay  {*}$core_outside -min 0                  $stream_out_inputs
set_output_delay {*}$core_outside -max $stream_out_budget $stream_out_outputs
set_output_delay {*}$core_outside -min 0                  $stream_out_outputs

# AXI4-Lite, s_axil_*
set control_inputs  [get_ports -filter "direction == input"  s_axil_*]
set control_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay  {*}$cfg_outside -max $control_budget $control_inputs
set_input_delay  {*}$cfg_outside -min 0               $control_inputs
set_output_delay {*}$cfg_outside -max $control_budget $control_outputs
set_output_delay {*}$cfg_outside -min 0               $control_outputs

# Test ports
set test_inputs  [get_ports {scan_en test_mode}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max $test_budget $test_inputs
set_input_delay  {*}$core_outside -min 0            $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0            $test_outputs

# Chains 1 to 3 start with the cfg_clk flops, whose tree is built later than
# core_clk's, so their inputs count from cfg_clk. The other chains hold
# core_clk flops alone (specification section 10), and at 6.67 ns their
# inputs, counted from cfg_clk, left 0.07 ns of setup (run r22).
set chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$cfg_outside -max $test_budget $chain_inputs
set_input_delay  {*}$cfg_outside -min 0            $chain_inputs
set core_chain_inputs [get_ports {scan_in[0] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_outside -max $test_budget $core_chain_inputs
set_input_delay  {*}$core_outside -min 0            $core_chain_inputs

# ============================================================================
# Asynchronous resets
# ============================================================================

set reset_inputs [get_ports {core_rst_n cfg_rst_n}]

# The resets come from outside without a clock. Each must reach its
# two-stage synchronizer within one core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# The synchronizers resolve any arrival, so the resets carry no hold check.
set_false_path -hold -from $reset_inputs
