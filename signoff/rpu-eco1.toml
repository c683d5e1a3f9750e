# ---------------------------------------------------------------
# rpu-eco1.toml  Sign-off of rpu with the output_stall bit
# ---------------------------------------------------------------

include = "signoff/rpu.limits.toml"
name    = "$level"
design  = "$design_file"

# ---------------------------------------------------------------
# Designs
# ---------------------------------------------------------------
# rpu-eco1 is rpu and rpu-1150-eco1 is rpu-1150 with the output_stall
# bit, each laid out afresh from the patched copy of the sources with
# its base's constraints. The Makefile passes -D level=GRADE -D base=BASE
# -D design_file=... with GRADE=rpu-1150-eco1.

[vars]
level       = "rpu-eco1"
base        = "rpu"
design_file = "build/rpu-eco1/design.json"

[files]
synth = "build/$level/1_synth/rpu.v"
def   = "build/$level/7_eco/rpu.def"
gds   = "build/$level/7_eco/rpu.gds"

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
# Faults in the change
# ---------------------------------------------------------------
# Each is a wrong version of the output_stall register in the patched
# copy, and the patched bench must fail on it.

[[fault]]
patch = "eco/faults/set_without_tvalid.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/no_beat0_clear.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/push_stall_same_packet.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/any_leading_beat_clear.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/wrong_bit_position.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/cleared_by_drop.patch"
fails = "bench"
