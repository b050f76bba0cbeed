# ----------------------------------------------------------------------------
# az_focuser.toml
# Sign-off configuration of the azimuth focuser
# ----------------------------------------------------------------------------

include  = ["signoff/az_focuser.limits.toml", "signoff/az_focuser.power.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth/az_focuser.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/az_focuser.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/az_focuser.shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each asserted and released through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode, so the reset ports act directly"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word aligned, so address bits 1 and 0 are ignored (interface section 4.1)"

# ----------------------------------------------------------------------------
# Coverage and mutants
# ----------------------------------------------------------------------------

# Release 2.1 bars, release 1.2's figures (run r13) rounded down
[limits]
lines_percent           = 98.99
branches_percent        = 98.6
mutants_percent         = 96.6
control_mutants_percent = 95

# The bounds behind both exclusions are checked by make datapath-bounds.
[[coverage.exclude]]
module = "az_cmul"
text   = ["shift_re > MAX_POS", "shift_re < MAX_NEG", "shift_im > MAX_POS", "shift_im < MAX_NEG"]
reason = "only the reramp saturates; a scaled sample stays within 32,777.1 and the phasor within 511.79, so the product rounds to at most 32,763"

[[coverage.exclude]]
module = "az_exponent"
text   = ["if (sum[20]) begin"]
reason = "a deramped sample has |re| + |im| of at most 4,089, so the sum of 192 is at most 785,088 and sum[20] is never set"

# ----------------------------------------------------------------------------
# Synthesis simplifications
# ----------------------------------------------------------------------------

# The next state of these flags differs from the RTL's only in states where
# they are not read (a pipeline token of kind none, an empty FIFO entry).
# Of each FIFO entry only the two flag bits are listed: bit 37 (strip end)
# and bit 36 (last); its data, exponent and closing bits are proved. The
# equivalence checker proves the placed netlist equal to the RTL at every
# output with shift held off (make equiv-place).
[[retimed]]
registers = ["u_back.u_reorder.tok_last*", "u_back.u_reorder.tok_bin_last*",
             "u_back.u_stream_out.g_entry*.stored[36]", "u_back.u_stream_out.g_entry*.stored[37]",
             "u_back.u_stream_out.bin_last_q", "u_back.u_stream_out.last_q"]
reason    = "synthesis used the unread states of the last and bin-last flags of the reorder tokens and of the FIFO entries; proved equal at the outputs by the equivalence checker"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
# The locked testbench runs core_clk at 7.52 ns unless told otherwise.
workload = "test=workload +period_ns=6.67"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each own check runs through its as-built target on the build as it stands,
# so that a planted file is never rebuilt over and the flow is not started.
[[fault]]
name    = "scan_crossing"
build   = "cp tests/cases/scan_crossing.def build/flow/place.def"
command = "make check-floorplan-as-built"
says    = "chain 0 crosses from cfg_clk to core_clk without a lockup flop"

[[fault]]
name    = "keepout_intrusion"
build   = "cp tests/cases/keepout_intrusion.def build/flow/final.def"
command = "make check-keepout-as-built"
says    = "u_inside (sg13g2_buf_1)"

[[fault]]
name    = "macro_r90"
build   = "cp tests/cases/macro_r90.def build/flow/place.def"
command = "make check-floorplan-as-built"
says    = "macro u_fft_delay.u_sram in orientation R90"

[[fault]]
name    = "short_straps"
build   = "cp tests/cases/short_straps.def build/flow/final.def"
command = "make power-sources-as-built"
says    = "1 VSS straps get no feed point"

[[fault]]
name    = "disallowed_mux4"
build   = "cp tests/cases/disallowed_mux4.v build/flow/synth/az_focuser.v"
command = "make check-cells"
says    = "sg13g2_mux4_1"

[[fault]]
name    = "hold_heavy"
build   = "cp tests/cases/hold_heavy.v build/flow/final.v"
command = "make check-hold-buffers-as-built"
says    = "hold: share 12.77 % of the standard-cell area, limit 8.0 %"

[[fault]]
name    = "dropped_close_tlast"
patch   = "tests/faults/dropped_close_tlast.patch"
fails   = "bench"

[[fault]]
name    = "dropped_inflight_tlast"
patch   = "tests/faults/dropped_inflight_tlast.patch"
fails   = "bench"

[[fault]]
name    = "deramp_held_into_pad"
patch   = "tests/faults/deramp_held_into_pad.patch"
fails   = "bench"

[[fault]]
name    = "dangling_repair"
build   = "cp tests/cases/dangling_repair.def build/flow/final.def"
command = "make check-cells"
says    = "rebuffer483 (sg13g2_inv_1)"

# DONE_LOST (from release 1.2): each fault breaks one rule of the flag, and
# the testbench must catch it.
[[fault]]
name    = "done_lost_set"
patch   = "tests/faults/done_lost_set.patch"
fails   = "bench"

[[fault]]
name    = "done_lost_clear"
patch   = "tests/faults/done_lost_clear.patch"
fails   = "bench"

[[fault]]
name    = "done_lost_enable"
patch   = "tests/faults/done_lost_enable.patch"
fails   = "bench"

# Release 2.1 cases: each fault breaks what one new case checks.
[[fault]]
name    = "negative_clamp_bound"
patch   = "tests/faults/negative_clamp_bound.patch"
fails   = "bench"

[[fault]]
name    = "ready_unreset"
patch   = "tests/faults/ready_unreset.patch"
fails   = "bench"

[[fault]]
name    = "set1_rate_bit1"
patch   = "tests/faults/set1_rate_bit1.patch"
fails   = "bench"

# ----------------------------------------------------------------------------
# Drop-in for the chip
# ----------------------------------------------------------------------------

# Die, rows and pins of the layout, and the pins and obstructions of the
# abstract, as in release 1.1 (digests of its rebuild at its commit).
[[rebuilt]]
committed = "signoff/release_1.1/layout.digest"
built     = "build/flow/final.frame.digest"

[[rebuilt]]
committed = "signoff/release_1.1/abstract.digest"
built     = "build/handoff/az_focuser.lef.digest"

# ----------------------------------------------------------------------------
# Release 3.0 targets
# ----------------------------------------------------------------------------

# Power on the workload at 150 MHz: release 2.2's energy per bin is 79.28 mW
# at this clock, and the cap is 4.7 % above it. Standard-cell area against
# release 2.2's 882,027 um2 (run r21).
[[goal]]
figure = "power_mw"
max    = 83.0

[[goal]]
figure = "cell_area_um2"
max    = 910000
