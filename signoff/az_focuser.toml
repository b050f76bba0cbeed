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
# Synthesis simplifications
# ----------------------------------------------------------------------------

# The next state of these flags differs from the RTL's only in states where
# they are not read (a pipeline token of kind none, an empty FIFO entry).
# The equivalence checker proves the placed netlist equal to the RTL at every
# output with shift held off (make equiv-place).
[[retimed]]
registers = ["u_back.u_reorder.tok_last*", "u_back.u_reorder.tok_bin_last*",
             "u_back.u_stream_out.g_entry*", "u_back.u_stream_out.bin_last_q",
             "u_back.u_stream_out.last_q"]
reason    = "synthesis used the unread states of these token and FIFO flags; proved equal at the outputs by the equivalence checker"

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
workload = "test=workload"
