# ----------------------------------------------------------------------------
# az_focuser_eco1.toml
# Sign-off configuration of the DONE_LOST metal-only ECO
# ----------------------------------------------------------------------------

# Release 1.2: the layout of release 1.1, rebuilt by the frozen scripts, with
# the DONE_LOST change made from spare cells on the metal layers alone. The
# function checks run on the patched copy that make eco-source writes.
include  = ["signoff/az_focuser.limits.toml", "signoff/az_focuser.power.toml"]
design   = "design_eco1.json"
patience = 3

[files]
synth = "build/eco/flow/synth/az_focuser.v"
def   = "build/eco/layout/final.def"
gds   = "build/eco/layout/final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

[frozen]
start  = "build/flow/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO: the cells, their places and the pins of release 1.1 stay, and so do the layers above Metal5 (the key names the layers that must not change), so only Metal1 to Metal5 and their vias change"

# A metal-only change adds, removes, moves and resizes no cell.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The start is the released layout, shown by its digest, and the spare cells
# taken are those of the committed table.
[[rebuilt]]
committed = "eco/base_layout.digest"
built     = "build/flow/final.digest"

[[rebuilt]]
committed = "eco/spares.rst"
built     = "build/eco/layout/spares.rst"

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

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Each breaks the new logic in the patched copy, and the testbench must
# catch it.
[[fault]]
name  = "done_lost_set"
build = "make eco-source && patch -p1 -d build/eco/src < tests/faults/eco_done_lost_set.patch"
fails = "bench"

[[fault]]
name  = "done_lost_clear"
build = "make eco-source && patch -p1 -d build/eco/src < tests/faults/eco_done_lost_clear.patch"
fails = "bench"

[[fault]]
name  = "done_lost_enable"
build = "make eco-source && patch -p1 -d build/eco/src < tests/faults/eco_done_lost_enable.patch"
fails = "bench"
