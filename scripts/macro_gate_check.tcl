# ---------------------------------------------------------------
# macro_gate_check.tcl  Every SRAM clocked through its own gate
# ---------------------------------------------------------------
# Usage: STAGE_DEF=build/rpu-b0/7_eco/rpu.def MACRO_GATES=required
# (with the flow's environment) $(PNR_RUN) scripts/macro_gate_check.tcl
# Exits 1 when a macro's clock pin is reached past its gate, and 2 when
# it cannot check.

if {[catch {
    source $::env(BLOCK_DIR)/setup.tcl
    source $::env(FLOW_DIR)/lib/util.tcl
    source $::env(FLOW_DIR)/b0/macro_gates.tcl
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) { read_lef $lef }
    read_lef $::env(MACRO_LEF)
    read_def $::env(STAGE_DEF)
    set required [expr {$::env(MACRO_GATES) eq "required"}]
    lassign [macro_gate_misses $block(macro_master) clk $required] gated misses
} message]} {
    puts "macro_gate_check: cannot check: $message"
    exit 2
}

foreach miss $misses { puts "macro_gate_check: FAIL: $miss" }
if {$required && $gated == 0} {
    puts "macro_gate_check: FAIL: no macro has a clock gate"
    exit 1
}
if {[llength $misses] > 0} { exit 1 }
puts "macro_gate_check: $gated macros, each clocked through its own gate ([file tail $::env(STAGE_DEF)])"
exit 0
