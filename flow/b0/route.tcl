# ---------------------------------------------------------------
# route.tcl  B0 route, then trunk jogs routed again
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/lib/route.tcl

# ---------------------------------------------------------------
# Trunk jogs
# ---------------------------------------------------------------
# The detailed router keeps the trunk nets to M5 to M7 by preference.
# Where a trunk wire's M6 track meets the pad of a grid via stack from
# M5 to M8, it dips under the stack on M4 for about 0.3 um (two such
# jogs in the first rpu-b0-1150 route of release 1.6). A blockage under
# every via stack moved the dips to the next track and left the route
# with 35 violations, so each jog is blocked where it lies and its net
# routed again here, before any later stage reads the route.
source $::env(FLOW_DIR)/b0/trunk_jogs.tcl
set jogs [trunk_jogs [lindex $rules(trunk_layers) 0] [dbu 1.0]]
puts "trunk: [llength $jogs] trunk wires below the trunk layers after the detailed route"
set jogs [reroute_trunk_jogs [lindex $rules(trunk_layers) 0] [dbu 1.0] 12 $::env(REPORTS)/trunk_drc.rpt]
if {[llength $jogs] > 0} { stage_fail "[llength $jogs] trunk wires stay below the trunk layers" }
set jog_report [open $::env(REPORTS)/trunk_jogs.txt w]
puts $jog_report "jogs 0"
close $jog_report
save_stage
