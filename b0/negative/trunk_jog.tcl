# ---------------------------------------------------------------
# trunk_jog.tcl  One clock trunk wire drawn on M4
# ---------------------------------------------------------------
# Usage: STAGE_IN=...odb FAULTY_ODB=... (with the flow's environment)
# $(PNR_RUN) b0/negative/trunk_jog.tcl
# Adds a 2 um M4 wire to the clk_core root net, 10 um from its pins.

set clock_tree_built 1
source $::env(FLOW_DIR)/lib/load.tcl

set net [$db_block findNet clknet_0_clk_core]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "trunk_jog: no routed net clknet_0_clk_core"
    exit 1
}
set driver [lindex [$net getITerms] 0]
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
}
set box [$driver getBBox]
set x [expr {[$box xMax] + [dbu 10.0]}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# The new path starts a wire of its own inside the net's wire
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$db_tech findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + [dbu 2.0]}] $y
$encoder end
write_db $::env(FAULTY_ODB)
puts [format "trunk_jog: M4 wire at %.3f %.3f on clknet_0_clk_core" [um $x] [um $y]]
