# ---------------------------------------------------------------
# trunk.tcl  B0 trunk wires back on the trunk layers
# ---------------------------------------------------------------

# The router keeps trunk nets on their layers by preference only. On
# B0's gated branches it crossed under the grid's via stacks with short
# M4 jogs (18 in R50), which the trunk rule forbids. Each jog is blocked
# where it lay and its net routed again until none is left, and the
# blockages are then removed. Nothing is placed or resized here.
set clock_tree_built 1
source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/b0/trunk_jogs.tcl
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Jogs
# ---------------------------------------------------------------
set jogs [trunk_jogs [lindex $rules(trunk_layers) 0] [dbu 1.0]]
puts "trunk: [llength $jogs] trunk wires below the trunk layers"
set trunk_names {}
foreach net [clock_trunk_nets] { lappend trunk_names [$net getName] }
remove_fillers
foreach {layer adjustment} $block(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $block(signal_layers) -clock $block(trunk_layers)
set_net_routing -layers $block(trunk_layers) [get_nets $trunk_names]

# ---------------------------------------------------------------
# Block and route again
# ---------------------------------------------------------------
set blockers {}
for {set round 1} {$round <= 12 && [llength $jogs] > 0} {incr round} {
    set jog_nets {}
    foreach jog $jogs {
        lassign $jog net layer x0 y0 x1 y1
        lappend blockers [odb::dbObstruction_create $db_block $layer $x0 $y0 $x1 $y1]
        if {[lsearch -exact $jog_nets $net] < 0} { lappend jog_nets $net }
    }
    global_route -start_incremental
    foreach net $jog_nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 0 -first_nets [lmap net $jog_nets {$net getName}]
    set jogs [trunk_jogs [lindex $rules(trunk_layers) 0] [dbu 1.0]]
    puts "trunk: round $round, [llength $jogs] trunk wires below the trunk layers"
}
foreach blocker $blockers { odb::dbObstruction_destroy $blocker }
if {[llength $jogs] > 0} { stage_fail "[llength $jogs] trunk wires stay below the trunk layers" }

# ---------------------------------------------------------------
# Fill and results
# ---------------------------------------------------------------
filler_placement $block(fill_masters)
global_connect
check_placement -verbose
check_supplies
save_stage 1
extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUT)].spef
write_abstract_lef -bloat_occupied_layers [file rootname $::env(STAGE_OUT)].lef
