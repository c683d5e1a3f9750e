# Licancabur-RPU sign-off limits, from the specification

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer = "M7"               # signals and clocks on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0 # per SRAM, estimate

[timing]
max_delay_ns = 0.943           # crossing and asynchronous-input bound, one clk_core period

# Functional mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "s_axis_*"              # west, adjacent neighbour
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"              # east, distant neighbour
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Scan shift mode

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_pix"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Throughput and latency, from the bench's workload run

[[goal]]
figure = "bench_frame_latency_cycles"
max = 560000

[[goal]]
figure = "bench_pixel_interval_cycles"
max = 4.0

# Outline at RTL freeze: 293.76 x 146.88 um, 2:1, from the frozen
# netlist at 52% starting utilization

[[goal]]
figure = "die_area_um2"
max = 43148
