# ---------------------------------------------------------------
# macro_past_gate.tcl  One SRAM clocked around its gate
# ---------------------------------------------------------------
# Usage: STAGE_DEF=... FAULTY_DEF=... $(PNR_RUN) b0/negative/macro_past_gate.tcl
# Moves the clock pin of u_sram_a0's buffer off the gate's output and
# onto the gate's own clock net, as the A stepping's tree stage did.

source $::env(BLOCK_DIR)/setup.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(MACRO_LEF)
read_def $::env(STAGE_DEF)

set db_block [ord::get_db_block]
set gate [$db_block findInst u_frame_store.u_sram_a0.u_clock_gate.u_icg]
if {$gate eq "NULL"} {
    puts "macro_past_gate: no gate u_frame_store.u_sram_a0.u_clock_gate.u_icg"
    exit 1
}
set tree_net [[$gate findITerm CLK] getNet]
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tree_net
    }
}
write_def $::env(FAULTY_DEF)
