# ---------------------------------------------------------------
# eco.tcl  Scripted ECO of rpu on the final database
# ---------------------------------------------------------------

set load_corners {slow fast}
set clock_tree_built 1
source $::env(FLOW_DIR)/lib/load.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(STAGE_IN)].spef

set padded {}
foreach name $rules(padded_masters) {
    if {[[ord::get_db] findMaster $name] ne "NULL"} { lappend padded $name }
}

# ---------------------------------------------------------------
# Open the routed design for edits
# ---------------------------------------------------------------
set before {}
set masters {}
foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
foreach {layer adjustment} $block(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set trunk_names {}
foreach net [clock_trunk_nets] { lappend trunk_names [$net getName] }
global_route -start_incremental

# ---------------------------------------------------------------
# Edits
# ---------------------------------------------------------------
# Repair against the extracted parasitics of the final layout: slew
# and capacitance, setup, then hold with the flow's margin.
# The shift pass runs with the scan-shift constraints, where scan_en is
# timed, and repairs only the hold of the scan paths.
set eco_mode [expr {[info exists ::env(RPU_MODE)] ? $::env(RPU_MODE) : "func"}]
if {$eco_mode eq "func"} {
    repair_design -slew_margin $block(slew_margin) -feeder_margin $block(slew_margin)
    repair_timing -setup
}
repair_timing -hold -hold_margin $block(hold_margin)

# ---------------------------------------------------------------
# Legalize the new and resized cells alone
# ---------------------------------------------------------------
# A resized cell keeps its name but not its width, so it is legalized
# with the new cells: locked, a wider cell can lose its padding.
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} { continue }
    if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters $padded -left $rules(padding_sites) -right $rules(padding_sites)
detailed_placement
foreach inst [$db_block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq "PLACED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# ---------------------------------------------------------------
# Route the changes and fill again
# ---------------------------------------------------------------
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1 -first_nets $trunk_names
filler_placement $block(fill_masters)
global_connect
check_placement -verbose
check_supplies

# ---------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------
save_stage 1
extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUT)].spef
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS)/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS)/hold_$corner.rpt
}
report_worst_slack -max > $::env(REPORTS)/summary.rpt
report_worst_slack -min >> $::env(REPORTS)/summary.rpt
report_design_area >> $::env(REPORTS)/summary.rpt

# Hand-off abstract of the repaired block
write_abstract_lef -bloat_occupied_layers [file rootname $::env(STAGE_OUT)].lef
