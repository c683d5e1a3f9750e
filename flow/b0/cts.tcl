# ---------------------------------------------------------------
# cts.tcl  B0 clock trees, the SRAMs behind their own gates
# ---------------------------------------------------------------

set load_corners {slow fast}
source $::env(FLOW_DIR)/lib/load.tcl
source $::env(BLOCK_DIR)/clock.tcl
source $::env(FLOW_DIR)/b0/macro_gates.tcl
set required [expr {$::env(MACRO_GATES) eq "required"}]

set padded {}
foreach name $rules(padded_masters) {
    if {[[ord::get_db] findMaster $name] ne "NULL"} { lappend padded $name }
}

# ---------------------------------------------------------------
# SRAM clocks off the tree
# ---------------------------------------------------------------
# A macro behind its own gate leaves the tree with the gate: the gate's
# clock pin is taken off, and the gate stays on the macro's pin.
set macro_pins {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $clock(macro_master)} { continue }
    set iterm [$inst findITerm $clock(macro_pin)]
    set gate [macro_gate_of $iterm]
    if {$gate eq "NULL" && $required} { stage_fail "[$inst getName] has no clock gate of its own" }
    set moved [expr {$gate eq "NULL" ? $iterm : [$gate findITerm CLK]}]
    lappend macro_pins [list $iterm $moved [$moved getNet]]
    $moved disconnect
}

# ---------------------------------------------------------------
# Trees
# ---------------------------------------------------------------
set_placement_padding -masters $padded -left $rules(padding_sites) -right $rules(padding_sites)
clock_tree_synthesis -buf_list $clock(buffers) -root_buf $clock(root_buffer) \
    -max_skew $clock(max_skew) -sink_clustering_size $clock(sink_cluster)

# ---------------------------------------------------------------
# SRAM clock pins onto the nearest leaf net
# ---------------------------------------------------------------
# A leaf net is driven by a tree buffer and reaches register clock pins.
set leaf_drivers {}
foreach net [$db_block getNets] {
    if {[$net getSigType] ne "CLOCK"} { continue }
    set driver NULL
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
            incr registers
        }
    }
    if {$driver ne "NULL" && $registers > 0} { lappend leaf_drivers [list $driver $net] }
}
if {[llength $leaf_drivers] == 0} { stage_fail "no leaf nets found after the clock tree" }
set macro_index 0
foreach item $macro_pins {
    lassign $item iterm moved old_net
    lassign [[$iterm getInst] getLocation] x y
    set pin_box [$iterm getBBox]
    set best ""
    set best_driver ""
    set best_distance 0
    foreach leaf $leaf_drivers {
        lassign $leaf driver net
        # Only ungated leaves of the macro's own clock, because the SRAMs
        # are read and written while every unit's gate may be closed
        if {[clock_root $net] ne [clock_root $old_net]} { continue }
        if {[clock_gated $net]} { continue }
        set box [[$driver getInst] getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_driver $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} { stage_fail "no leaf net for [[$iterm getInst] getName]" }

    # The macro hangs on the net that feeds the nearest leaf buffer, and
    # a buffer of its own drives the pin, so the macro is clocked with the
    # registers. The gate's ICGx1 can't drive the 25 fF pin within the
    # macro's slew table, so the buffer stays. Gate and buffer together
    # took 91 ps at SS against about 40 ps for a leaf buffer, and the
    # SRAM pins arrived up to 50 ps after the latest register (102 ps of
    # skew in R49), so a gated macro hangs one level higher, on the net
    # that feeds the leaf buffer's driver, and the pair replaces two
    # levels.
    set parent [[[$best_driver getInst] findITerm A] getNet]
    if {$moved ne $iterm} {
        set upper_driver NULL
        foreach other [$parent getITerms] {
            if {[$other isOutputSignal]} { set upper_driver [$other getInst] }
        }
        if {$upper_driver ne "NULL" && [$upper_driver findITerm A] ne "NULL"} {
            set parent [[$upper_driver findITerm A] getNet]
        }
    }
    $moved connect $parent
    if {$moved ne $iterm} {
        set gate [$moved getInst]
        $gate setLocation [$pin_box xMin] [$pin_box yMin]
        $gate setPlacementStatus PLACED
    }
    set inst_name [[$iterm getInst] getName]
    incr macro_index
    set location [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
    insert_buffer -buffer_cell $clock(macro_buffer) -load_pins [get_pins $inst_name/[[$iterm getMTerm] getName]] \
        -location $location -buffer_name macro_clock_$macro_index -net_name macro_clock_$macro_index
    puts [format "cts: %s below %s, %.1f um from the leaf driver" [[$iterm getInst] getName] [$parent getName] [um $best_distance]]
}

# No macro may be clocked past its gate
lassign [macro_gate_misses $clock(macro_master) $clock(macro_pin) $required] gated misses
if {[llength $misses] > 0} { stage_fail [join $misses "; "] }
puts "cts: $gated macros clocked through their own gates"

# ---------------------------------------------------------------
# Constraints with the tree built
# ---------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the SDC takes
# from the tree once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc_strict $::env(SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------
estimate_parasitics -placement
repair_clock_nets
set_placement_padding -masters $padded -left $rules(padding_sites) -right $rules(padding_sites)
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $block(hold_margin)
set_placement_padding -masters $padded -left $rules(padding_sites) -right $rules(padding_sites)
detailed_placement
check_placement -verbose
check_supplies

# ---------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS)/skew.rpt
report_clock_latency > $::env(REPORTS)/latency.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 > $::env(REPORTS)/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $::env(REPORTS)/hold_$corner.rpt
}
report_worst_slack -max > $::env(REPORTS)/summary.rpt
report_worst_slack -min >> $::env(REPORTS)/summary.rpt
report_tns >> $::env(REPORTS)/summary.rpt
report_design_area >> $::env(REPORTS)/summary.rpt
save_stage
