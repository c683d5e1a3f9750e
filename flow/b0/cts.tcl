# ---------------------------------------------------------------
# cts.tcl  B0 clock trees, the SRAMs behind their own gates
# ---------------------------------------------------------------

set load_corners {slow fast}
source $::env(FLOW_DIR)/lib/load.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_DIR)/b0/macro_gates.tcl
source $::env(FLOW_DIR)/b0/branches.tcl
source $::env(FLOW_DIR)/b0/restitch.tcl
set required [expr {$::env(MACRO_GATES) eq "required"}]

set padded {}
foreach name $rules(padded_masters) {
    if {[[ord::get_db] findMaster $name] ne "NULL"} { lappend padded $name }
}

# ---------------------------------------------------------------
# Trees
# ---------------------------------------------------------------
# The SRAMs stay on the tree behind their own gates, as sinks of the
# tree builder. Taken off and hung by hand on an upper tree net, as the
# A stepping does with its pins, gate and buffer arrived 18 to 39 ps
# after the mean register, and the long wire to each gate slowed the
# leaves that share its net: on the first rpu-b0-1150 placement this
# stage estimated 78.3 ps of skew that way and 47.6 ps with the gates
# left on the tree.
set_placement_padding -masters $padded -left $rules(padding_sites) -right $rules(padding_sites)
clock_tree_synthesis -buf_list $clock(buffers) -root_buf $clock(root_buffer) \
    -max_skew $clock(max_skew) -sink_clustering_size $clock(sink_cluster)

# No macro may be clocked past its gate
lassign [macro_gate_misses $clock(macro_master) $clock(macro_pin) $required] gated misses
if {[llength $misses] > 0} { stage_fail [join $misses "; "] }
puts "cts: $gated macros clocked through their own gates"

# ---------------------------------------------------------------
# Constraints with the tree built
# ---------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the SDC takes
# from the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Branches and chains
# ---------------------------------------------------------------
estimate_parasitics -placement
report_branches [branch_arrivals clk_core $clock(macro_master)] $::env(REPORTS)/branches_tree.txt
puts "restitch: [restitch_chains 1 [expr {$block(scan_chains) - 1}] clk_core] flops moved"

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
estimate_parasitics -placement
repair_clock_nets
set_placement_padding -masters $padded -left $rules(padding_sites) -right $rules(padding_sites)
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $block(hold_margin)
set_placement_padding -masters $padded -left $rules(padding_sites) -right $rules(padding_sites)
detailed_placement
check_placement -verbose
check_supplies

# ---------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS)/skew.rpt
report_clock_latency > $::env(REPORTS)/latency.rpt
report_branches [branch_arrivals clk_core $clock(macro_master)] $::env(REPORTS)/branches.txt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS)/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS)/hold_$corner.rpt
}
report_worst_slack -max > $::env(REPORTS)/summary.rpt
report_worst_slack -min >> $::env(REPORTS)/summary.rpt
report_tns >> $::env(REPORTS)/summary.rpt
report_design_area >> $::env(REPORTS)/summary.rpt
save_stage
