# ----------------------------------------------------------------------------
# az_focuser.limits.toml
# Specification limits of the azimuth focuser
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                          # ceiling, twice the 32,000-cell estimate

[limits]
ir_drop_pct = 3                        # per rail

[routing]
top_layer        = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"         # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 6.67                    # reset inputs reach their synchronizers in one core period

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core clock, 150 MHz at slow 1.08 V 125 C (the 133 MHz grade is release 2.2)
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 6.67
uncertainty_ns = [0.05, 0.225]

# configuration clock, core clock divided by two
[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 13.34
uncertainty_ns = [0.05, 0.225]

# scan shift at 20 MHz
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.225]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# stream input, the range compressor abuts the block
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver    = "sg13g2_buf_4"
load_ff   = 20

# stream output, the output DMA is across the die
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver    = "sg13g2_buf_4"
load_ff   = 20

# AXI4-Lite, on the configuration clock
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

# test ports in functional mode, half the 133 MHz core period
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.76]
output_ns = [0.0, 3.76]
driver    = "sg13g2_buf_4"
load_ff   = 20

# every port in scan shift, a fifth of the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# one bin every 256 core cycles, from the sustained workload
[[goal]]
figure = "bench_cycles_per_bin"
max    = 256

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# frozen at RTL freeze, 2019.84 x 1262.52 um (W = 1.6 H, 52 % utilization)
[[goal]]
figure = "die_area_um2"
min    = 2550087
max    = 2550089
