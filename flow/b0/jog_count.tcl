# ---------------------------------------------------------------
# jog_count.tcl  Trunk wires below the trunk layers, one database
# ---------------------------------------------------------------

set clock_tree_built 1
source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/b0/trunk_jogs.tcl

set jogs [trunk_jogs [lindex $rules(trunk_layers) 0] [dbu 1.0]]
set out [open $::env(JOG_REPORT) w]
puts $out "database $::env(STAGE_IN)"
puts $out "jogs [llength $jogs]"
foreach jog $jogs {
    lassign $jog net layer x0 y0 x1 y1
    puts $out [format "%-40s %-3s %9.3f %9.3f %9.3f %9.3f" [$net getName] [$layer getName] [um $x0] [um $y0] [um $x1] [um $y1]]
}
close $out
puts "jog_count: [llength $jogs] trunk wires below the trunk layers in $::env(STAGE_IN)"
