# ---------------------------------------------------------------
# load.tcl  Read the kit, the design and its constraints
# ---------------------------------------------------------------

source $::env(BLOCK_DIR)/setup.tcl
source $::env(RULES)
source $::env(FLOW_DIR)/lib/util.tcl
set_thread_count $::env(THREADS)

# Kit
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(MACRO_LEF)

# Corners
set corners [expr {[info exists load_corners] ? $load_corners : {slow}}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        set variable LIB_[string toupper $corner]
        foreach lib $::env($variable) { read_liberty -corner $corner $lib }
        read_liberty -corner $corner $::env(MACRO_LIB)
    }
} else {
    foreach lib $::env(LIB_[string toupper $corners]) { read_liberty $lib }
    read_liberty $::env(MACRO_LIB)
}

# Design
if {$::env(STAGE_IN) eq $::env(NETLIST_SYNTH)} {
    read_verilog $::env(NETLIST_SYNTH)
    link_design $block(top)
} else {
    read_db $::env(STAGE_IN)
}
set db_block [ord::get_db_block]
set db_tech [ord::get_db_tech]

# Constraints
if {![info exists clock_tree_built]} { set clock_tree_built 0 }
read_sdc_strict $::env(SDC)

# Parasitics
# The kit gives M8 and M9 no resistance, which stops the drop analysis,
# so the supply layers take the extraction rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance $block(layer_rc_m8)
set_layer_rc -layer M9 -resistance $block(layer_rc_m9)
set_wire_rc -clock -layer [lindex [split $block(trunk_layers) -] 0]
set_dont_use $block(dont_use)
if {[llength [$db_block getTrackGrids]] > 0} {
    set_routing_layers -signal $block(signal_layers) -clock $block(trunk_layers)
}
