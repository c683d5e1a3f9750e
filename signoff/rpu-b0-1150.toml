# ---------------------------------------------------------------
# rpu-b0-1150.toml  Sign-off of the B0 stepping at 870 ps
# ---------------------------------------------------------------

include = "signoff/rpu.limits.toml"
name    = "$level"
design  = "$design_file"

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
# rpu-b0-1150 is B0's patched copy of the sources at clk_core 870 ps,
# laid out afresh with the constraints of its base rpu-1150. The
# Makefile passes -D level, -D base and -D design_file.

[vars]
level       = "rpu-b0-1150"
base        = "rpu-1150"
design_file = "build/rpu-b0-1150/design.json"

[files]
synth = "build/$level/1_synth/rpu.v"
def   = "build/$level/7_eco/rpu.def"
gds   = "build/$level/7_eco/rpu.gds"

# ---------------------------------------------------------------
# Goals
# ---------------------------------------------------------------
# Workload power at TT, with the power settings and workload of
# rpu-eco1. rpu-b0's 21.19 mW above the fixed SRAM estimate, scaled by
# the A stepping's ratio between the grades, gives about 46.7 mW. A
# grade whose pixel-rate gates stay open draws about 8.9 mW more.

[[goal]]
figure = "power_mw"
max    = 50.0

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------
# The SDC of the base: one file for both modes and grades, which
# branches on SIGNOFF_MODE and RPU_GRADE.

[[mode]]
name = "func"
sdc  = ["constraints/rpu.sdc"]
vars = { RPU_GRADE = "$base" }

[[mode]]
name = "shift"
sdc  = ["constraints/rpu.sdc"]
vars = { RPU_GRADE = "$base" }

# ---------------------------------------------------------------
# Ports without a budget
# ---------------------------------------------------------------
# Clocks and resets come from the chip's trees and are driven like the
# data ports.  The scan pins are idle in functional operation and get
# a nominal budget there.

[[timing.port]]
name   = "clk_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "rst_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.sv"]

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# ---------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_input_fifo.mem*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_fifo.write_gray*", "u_input_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_egress.m_axis_tvalid", "u_input_fifo.s_axis_tready"]
modes  = ["func"]
reason = "both handshake flops are cleared by the core reset port at once, so that no transfer completes in reset; their data input holds the cleared value until the synchronized reset is released, so the asynchronous release cannot change them"

[[crossing]]
scheme = "other"
from   = ["rst_pix_n"]
to     = ["u_input_fifo.s_axis_tready"]
modes  = ["func"]
reason = "the input handshake flop is cleared by the pixel reset port at once, so that no beat is accepted in reset; its data input holds the cleared value until the synchronized reset is released, so the asynchronous release cannot change it"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pix_n"]
modes  = ["func"]
reason = "domain resets, asserted asynchronously and released through a synchronizer of each clock that they reset"

# ---------------------------------------------------------------
# Faults in the clock gating
# ---------------------------------------------------------------
# Each is a wrong gate enable in B0's patched copy, and the locked bench
# must fail on it.

[[fault]]
patch = "b0/faults/lane_strobe_only.patch"
fails = "bench"

[[fault]]
patch = "b0/faults/stage_first_valid.patch"
fails = "bench"

[[fault]]
patch = "b0/faults/sram_write_only.patch"
fails = "bench"
