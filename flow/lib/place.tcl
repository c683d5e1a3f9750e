# ---------------------------------------------------------------
# place.tcl  Timing-driven placement, scan stitch and repair
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/lib/load.tcl

# ---------------------------------------------------------------
# Padding of flops, clock gates and wide cells
# ---------------------------------------------------------------
set padded {}
foreach name $rules(padded_masters) {
    if {[[ord::get_db] findMaster $name] ne "NULL"} { lappend padded $name }
}
set_placement_padding -masters $padded -left $rules(padding_sites) -right $rules(padding_sites)

# ---------------------------------------------------------------
# First global placement, for the stitch
# ---------------------------------------------------------------
global_placement -density $block(place_density)

# Each clock pin goes onto the south edge under the centre of its
# domain's registers, unless the pins come from a list.
if {$block(pin_list) eq ""} {
    foreach clock [all_clocks] {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        set sum 0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set box [$inst getBBox]
            incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
            incr count
        }
        if {$count == 0} { stage_fail "clock $port has no registers" }
        set x [um [expr {$sum / $count}]]
        place_pin -pin_name $port -layer $block(pin_layer_v) -location [list $x 0] -force_to_die_boundary
        puts [format "place: %s pin at x %.2f, centre of %d registers" $port $x $count]
    }
}

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/lib/scan_stitch.tcl

# ---------------------------------------------------------------
# Timing-driven global placement
# ---------------------------------------------------------------
# Incremental, so that the scan_en tree keeps its buffers.
global_placement -timing_driven -incremental -density $block(place_density)

# ---------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------
buffer_ports -inputs -outputs

# scan_mode is a constant of the functional constraints, which
# buffer_ports leaves out, so it gets its buffer by hand.
insert_buffer -buffer_cell $block(port_buffer) -net scan_mode -buffer_name scan_mode_port -net_name scan_mode_port

# ---------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $block(slew_margin) -feeder_margin $block(slew_margin)
set_placement_padding -masters $padded -left $rules(padding_sites) -right $rules(padding_sites)
detailed_placement
estimate_parasitics -placement
repair_timing -setup
set_placement_padding -masters $padded -left $rules(padding_sites) -right $rules(padding_sites)
detailed_placement
check_placement -verbose
check_constraints $::env(REPORTS)/unconstrained.rpt
check_supplies

# ---------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(REPORTS)/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS)/hold_paths.rpt
report_worst_slack -max > $::env(REPORTS)/summary.rpt
report_tns >> $::env(REPORTS)/summary.rpt
report_design_area >> $::env(REPORTS)/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/electrical.rpt
save_stage 1
