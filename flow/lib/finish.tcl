# ---------------------------------------------------------------
# finish.tcl  Fill, final checks, parasitics and abstract
# ---------------------------------------------------------------

set load_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/lib/load.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Fill
# ---------------------------------------------------------------
# Filler cells alone: a decap cell in a padding site would count as a
# neighbour in the rule report.
filler_placement $block(fill_masters)
global_connect
check_placement -verbose
check_supplies

# ---------------------------------------------------------------
# Final database, DEF and netlist
# ---------------------------------------------------------------
save_stage 1
set stem [file rootname $::env(STAGE_OUT)]

# ---------------------------------------------------------------
# Parasitics and timing
# ---------------------------------------------------------------
extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS)/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS)/hold_$corner.rpt
}
report_worst_slack -max > $::env(REPORTS)/summary.rpt
report_worst_slack -min >> $::env(REPORTS)/summary.rpt
report_tns >> $::env(REPORTS)/summary.rpt
report_clock_skew >> $::env(REPORTS)/summary.rpt
report_design_area >> $::env(REPORTS)/summary.rpt

# ---------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $stem.lef
