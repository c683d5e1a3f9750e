# ---------------------------------------------------------------
# timing_view.tcl  Liberty view of the final block, one corner
# ---------------------------------------------------------------

# One corner per session: with several loaded the fast view would take
# the slow clock-to-output. The SDC is read without its driving cells,
# which would otherwise add the port driver's delay to every arc.
set ::env(RPU_SDC_NO_DRIVERS) 1
set clock_tree_built 1
set load_corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/lib/load.tcl
set_propagated_clock [all_clocks]
set stem [file rootname $::env(STAGE_IN)]
read_spef $stem.spef
write_timing_model -library_name $block(top)_$::env(VIEW_CORNER) $stem.lib.tmp
file rename -force $stem.lib.tmp ${stem}_$::env(VIEW_CORNER).lib
