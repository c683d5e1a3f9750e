# ---------------------------------------------------------------
# trunk.tcl  B0 trunk wires checked after the ECO stage
# ---------------------------------------------------------------

# B0's route stage routes every trunk jog again, and each ECO pass
# reports its own count, so this pass only checks the final layout and
# fails on the first trunk wire below the trunk layers.
set clock_tree_built 1
source $::env(FLOW_DIR)/lib/load.tcl
source $::env(FLOW_DIR)/b0/trunk_jogs.tcl

set jogs [trunk_jogs [lindex $rules(trunk_layers) 0] [dbu 1.0]]
if {[llength $jogs] > 0} {
    set found {}
    foreach jog [lrange $jogs 0 4] {
        lassign $jog net layer x0 y0
        lappend found [format "%s on %s at %.3f %.3f" [$net getName] [$layer getName] [um $x0] [um $y0]]
    }
    stage_fail "[llength $jogs] trunk wires below the trunk layers: [join $found {, }]"
}
puts "trunk: 0 trunk wires below the trunk layers"
