# ---------------------------------------------------------------
# route.tcl  Global route, repair, antennas and detailed route
# ---------------------------------------------------------------

set load_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/lib/load.tcl
set_propagated_clock [all_clocks]

set padded {}
foreach name $rules(padded_masters) {
    if {[[ord::get_db] findMaster $name] ne "NULL"} { lappend padded $name }
}

# ---------------------------------------------------------------
# Global route
# ---------------------------------------------------------------
# Clock nets that reach no register or macro pin keep to the trunk
# layers; leaf nets and signals use M2 to M7.
set_routing_layers -signal $block(signal_layers) -clock $block(trunk_layers)

# The layer range above is a preference, which some trunk nets left for
# M2 to M4 near busy pins, so each trunk net is also held to it by name.
set trunk_names {}
foreach net [clock_trunk_nets] { lappend trunk_names [$net getName] }
set_net_routing -layers $block(trunk_layers) [get_nets $trunk_names]
puts "route: [llength $trunk_names] clock trunk nets held to $block(trunk_layers)"
foreach {layer adjustment} $block(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

# ---------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------
estimate_parasitics -global_routing
repair_design -slew_margin $block(slew_margin) -feeder_margin $block(slew_margin)
repair_timing -setup
repair_timing -hold -hold_margin $block(hold_margin)
set_placement_padding -masters $padded -left $rules(padding_sites) -right $rules(padding_sites)
detailed_placement
check_placement -verbose

# A new route over the repaired placement: an incremental one reroutes
# only the changed nets and keeps the others' overflow.
global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/congestion_repaired.rpt -verbose

# ---------------------------------------------------------------
# Antennas and detailed route
# ---------------------------------------------------------------
repair_antennas -jumper_only -ratio_margin 30
check_placement -verbose
# The trunk nets go first and give way last, so that no signal wire
# pushes them off their layers.
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1 -first_nets $trunk_names
check_antennas -report_file $::env(REPORTS)/antenna.rpt

# ---------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS)/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS)/hold_$corner.rpt
}
report_worst_slack -max > $::env(REPORTS)/summary.rpt
report_worst_slack -min >> $::env(REPORTS)/summary.rpt
report_tns >> $::env(REPORTS)/summary.rpt
report_design_area >> $::env(REPORTS)/summary.rpt
save_stage
