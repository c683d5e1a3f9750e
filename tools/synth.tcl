# ---------------------------------------------------------------
# synth.tcl  Synthesis of rpu to ASAP7 slow-corner cells
# ---------------------------------------------------------------
# Run from the repository root by tools/tools.mk, which exports the
# variables read below.

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: environment variable $name is not set"
    }
    return $::env($name)
}

set top        [required DESIGN]
set out_dir    [required SYNTH_DIR]
set threads    [required SYNTH_THREADS]

# ---------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------
# The first library sets the units (ps, fF), so the SRAM view, in ns
# and pF, comes last.
foreach library [required LIB_SLOW] {
    read_liberty $library
}
read_liberty [required MACRO_LIB]
read_lef [required TECH_LEF]
foreach lef [concat [required SC_LEF] [required MACRO_LEF]] {
    read_lef $lef
}
set_thread_count $threads

# Weak drives and scan cells
# The flow swaps DFFHQNx1 for SDFHx1 after the floorplan, so every
# flop without a scan twin of the same footprint is barred here.
# Latches, falling-edge flops and clock gates other than the
# instantiated ICGx1 are not part of the design.
set_dont_use {
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    SDF*
    DFFHQx4_*
    DFFHQNx2_*
    DFFHQNx3_*
    DFFL*
    DHL*
    DLL*
    ICGx2*
    ICGx3*
    ICGx4*
    ICGx5*
    ICGx6*
    ICGx8*
}

# SLVT budget
# SLVT cells are barred where a lower-leakage twin serves equally:
# buffers, inverters, flops and tie cells, which make up most of the
# instance count.  Logic keeps all three Vt.
set_dont_use {
    BUF*_ASAP7_75t_SL
    INV*_ASAP7_75t_SL
    HB*_ASAP7_75t_SL
    DFF*_ASAP7_75t_SL
    TIE*_ASAP7_75t_SL
}

# ---------------------------------------------------------------
# Design
# ---------------------------------------------------------------
read_rtl -top $top {*}[required RTL_FILES]

# Registers keep their names and are neither joined nor dropped when
# constant or equal, so that the netlist pairs register by register
# with the RTL in the sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_core_n rst_pix_n}

read_sdc -read_dir [required SIGNOFF_SDC_DIR] [required SDC]

# Every clock gate of the RTL stays, also one whose enable is constant.
set_dont_touch [get_cells *.u_icg]

# ---------------------------------------------------------------
# Build
# ---------------------------------------------------------------
# A leakier twin counts as this share larger than the RVT cell, so
# SLVT goes only where time is short.  The router's repair adds its own
# SLVT cells later, and the specification caps the share at 28%.
set_layout_estimate -figures [list leak_price [required SYNTH_LEAK_PRICE]]

synthesize -effort [required SYNTH_EFFORT] -stages $out_dir/stages

# ---------------------------------------------------------------
# Results
# ---------------------------------------------------------------
write_netlist $out_dir/$top.v
report_results                     > $out_dir/results.rpt
report_cell_usage -flat            > $out_dir/cells.rpt
report_estimate -path_count 4      > $out_dir/estimate.rpt
report_checks -path_count 10       > $out_dir/worst.rpt
write_register_record $out_dir/registers.tsv
