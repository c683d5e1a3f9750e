# ---------------------------------------------------------------
# rpu.sdc  Timing constraints of rpu, modes func and shift
# ---------------------------------------------------------------
# Times in ps, capacitances in fF.  The mode comes from SIGNOFF_MODE
# (set by sign-off) or RPU_MODE, and is func by default.  The grade
# sets the functional clk_core period and every bound that stands for
# it.

if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(RPU_MODE)]} {
    set mode $::env(RPU_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "rpu.sdc: unknown mode $mode"
}

# The grade comes from RPU_GRADE (set by sign-off and the build) and is
# the released design, rpu, by default.
if {[info exists RPU_GRADE]} {
    set grade $RPU_GRADE
} elseif {[info exists ::env(RPU_GRADE)]} {
    set grade $::env(RPU_GRADE)
} else {
    set grade rpu
}
switch -- $grade {
    rpu      { set core_func_period 943 }
    rpu-1150 { set core_func_period 870 }
    default  { error "rpu.sdc: unknown grade $grade" }
}

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------
if {$mode eq "func"} {
    set core_period $core_func_period
    set pix_period  2500
} else {
    set core_period 10000
    set pix_period  10000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pix  -period $pix_period  [get_ports clk_pix]

set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_pix]
set_clock_uncertainty -hold  8  [get_clocks clk_pix]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical-corner view only, so their own
# delays carry twice the derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ---------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------
if {$mode eq "func"} {
    # Scan is off in functional operation: both controls are tied low
    # outside the block.
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Scan shift: test mode holds the reset synchronizers in bypass.
    set_case_analysis 1 [get_ports scan_mode]

    # The tester holds both resets inactive while it shifts and
    # captures, and they reach every flop through the synchronizer
    # bypass in test mode.
    set_case_analysis 1 [get_ports {rst_core_n rst_pix_n}]
}

# ---------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------
if {![info exists ::env(RPU_SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

set_load 4  [get_ports s_axis_tready]
set_load 10 [get_ports m_axis_t*]
set_load 4  [get_ports scan_out*]

# ---------------------------------------------------------------
# Port budgets against the mean clock arrival
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl
set pix_outside  [at_mean_arrival clk_pix]
set core_outside [at_mean_arrival clk_core]

if {$mode eq "func"} {
    set west_delay 1000
    set east_delay 470
} else {
    set west_delay 2000
    set east_delay 2000
}

# West, clk_pix, adjacent neighbour
set west_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay  {*}$pix_outside -max $west_delay $west_inputs
set_input_delay  {*}$pix_outside -min 0           $west_inputs
set_output_delay {*}$pix_outside -max $west_delay [get_ports s_axis_tready]
set_output_delay {*}$pix_outside -min 0           [get_ports s_axis_tready]

# East, clk_core, distant neighbour
set east_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay  {*}$core_outside -max $east_delay [get_ports m_axis_tready]
set_input_delay  {*}$core_outside -min 0           [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max $east_delay $east_outputs
set_output_delay {*}$core_outside -min 0           $east_outputs

# Scan, south; chain 0 runs on clk_pix, chains 1 to 7 on clk_core.
# In functional operation the scan pins are idle and get a nominal
# budget; the shift mode gives them the tester's.
if {$mode eq "func"} {
    set scan_delay 200
} else {
    set scan_delay 2000
}
set scan_pix_in   [get_ports {scan_in[0]}]
set scan_pix_out  [get_ports {scan_out[0]}]
set scan_core_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$pix_outside  -max $scan_delay $scan_pix_in
set_input_delay  {*}$pix_outside  -min 0           $scan_pix_in
set_output_delay {*}$pix_outside  -max $scan_delay $scan_pix_out
set_output_delay {*}$pix_outside  -min 0           $scan_pix_out
set_input_delay  {*}$core_outside -max $scan_delay $scan_core_in
set_input_delay  {*}$core_outside -min 0           $scan_core_in
set_output_delay {*}$core_outside -max $scan_delay $scan_core_out
set_output_delay {*}$core_outside -min 0           $scan_core_out

if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0    [get_ports scan_en]
    set_input_delay {*}$pix_outside  -max 2000 -add_delay [get_ports scan_en]
    set_input_delay {*}$pix_outside  -min 0    -add_delay [get_ports scan_en]
}

# ---------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------
# Each reset port asserts asynchronously: it clears the reset
# synchronizers and the flops behind s_axis_tready and m_axis_tvalid,
# whose release is then held back by a synchronizer of their own
# clock.  The ports have no clock, so their paths are bounded to one
# core period of the grade and have no hold check.
set reset_ports [get_ports {rst_core_n rst_pix_n}]
set_max_delay $core_func_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------
# The input FIFO is the only place where data crosses between the
# clocks.  Each domain's copy of the other reset is taken from the
# port and is covered above.
set pointer_first_stages [get_pins u_input_fifo.*_ptr_sync.stage1*/D]
set fifo_words           [get_cells u_input_fifo.mem*]

# The Gray-coded FIFO pointers change one bit per transfer and are
# resolved by two-flop synchronizers, so only their skew is bounded,
# to one core period of the grade, and hold is not checked.  A longer
# bound would let two steps of the read pointer overlap at the pixel
# side.  The exceptions end at
# the data pins, so the scan path into the same flops keeps its hold
# check.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks clk_core] -to $pointer_first_stages
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks clk_pix]  -to $pointer_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $pointer_first_stages
set_false_path -hold -from [get_clocks clk_pix]  -to $pointer_first_stages

# A FIFO word is written at least two core cycles before the read
# side sees the synchronized write pointer that covers it, so the
# word path is bounded to one core period of the grade and has no
# hold check.
set_max_delay $core_func_period -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]
