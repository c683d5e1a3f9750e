# ---------------------------------------------------------------
# eco1.tcl  Metal-only change eco1 on a base's final database
# ---------------------------------------------------------------

set clock_tree_built 1
source $::env(FLOW_DIR)/lib/load.tcl
source $::env(BLOCK_DIR)/eco1_$::env(BASE_GRADE).tcl

# ---------------------------------------------------------------
# Base nets
# ---------------------------------------------------------------
# Each tapped net must still have the driver that the change was
# written against, or the change stops.
set nets {}
foreach {role name driver} $eco_taps {
    set net [$db_block findNet $name]
    if {$net eq "NULL"} { stage_fail "eco1: base net $name ($role) not found" }
    lassign [split $driver /] driver_inst driver_pin
    set found ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    if {$found ne $driver} { stage_fail "eco1: net $name is driven by '$found', not $driver" }
    dict set nets $role $net
}

# ---------------------------------------------------------------
# Open the routed design for edits
# ---------------------------------------------------------------
set before {}
foreach inst [$db_block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}
foreach {layer adjustment} $block(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

foreach name $eco_nets {
    if {[$db_block findNet $name] ne "NULL"} { stage_fail "eco1: net $name exists already" }
    dict set nets $name [odb::dbNet_create $db_block $name]
}

# ---------------------------------------------------------------
# Connections
# ---------------------------------------------------------------
# A spare input leaves its tie net and an output gets its first load.
# Do-not-touch is cleared on the spares used and the tie nets that they
# leave, and nowhere else.
set touched {}
set used {}
foreach {inst_name pin role} $eco_pins {
    set inst [$db_block findInst $inst_name]
    if {$inst eq "NULL"} { stage_fail "eco1: instance $inst_name not found" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { stage_fail "eco1: $inst_name has no pin $pin" }
    set net [dict get $nets $role]
    set old [$iterm getNet]

    if {[string match "$block(spare_prefix)*" $inst_name]} {
        $inst setDoNotTouch 0
        if {$old ne "NULL" && [$old isDoNotTouch]} { $old setDoNotTouch 0 }
        dict set used $inst_name $pin [$net getName]
    } elseif {[$inst isDoNotTouch]} {
        stage_fail "eco1: $inst_name is do-not-touch"
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] $old
        puts "eco1: $inst_name/$pin leaves [$old getName]"
    }
    $iterm connect $net
    dict set touched [$net getName] $net
    puts "eco1: $inst_name/$pin joins [$net getName]"
}

# ---------------------------------------------------------------
# Route the changed nets alone
# ---------------------------------------------------------------
# Only nets whose pins changed lose their wires. Nothing is placed,
# sized or buffered, and the fill stays.
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
# The changed nets stay on M2 to M4 (M1 for pin access), so the masks
# from V4 up keep the base's shapes.
set eco_top_layer M4
set_routing_layers -signal M2-$eco_top_layer -clock $block(trunk_layers)
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion.rpt
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1

# ---------------------------------------------------------------
# Cells unchanged
# ---------------------------------------------------------------
set changed 0
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "eco1: cell $name was added"
        incr changed
        continue
    }
    lassign [dict get $before $name] master location orient
    if {[$inst getMaster] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "eco1: cell $name changed"
        incr changed
    }
}
if {$changed > 0 || [dict size $before] != [llength [$db_block getInsts]]} {
    stage_fail "eco1: $changed cells added, moved or changed"
}
check_placement -verbose

# ---------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------
# Every spare pin on a functional net, the output of a used flop
# included, for the spare check
foreach inst_name [dict keys $used] {
    set iterm [[$db_block findInst $inst_name] findITerm QN]
    if {$iterm ne "NULL"} { dict set used $inst_name QN [[$iterm getNet] getName] }
}
file mkdir [file dirname $::env(STAGE_OUT)]
set report [open $::env(REPORTS)/spares_used.txt w]
puts $report "# Spare pins on functional nets after eco1, written by eco1.tcl"
foreach inst_name [lsort [dict keys $used]] {
    foreach {pin net_name} [dict get $used $inst_name] {
        puts $report [format "%-24s %-4s %s" $inst_name $pin $net_name]
    }
}
close $report
file copy -force $::env(REPORTS)/spares_used.txt [file dirname $::env(STAGE_OUT)]/spares_used.txt

set report [open $::env(REPORTS)/nets_pins_changed.txt w]
foreach name [lsort [dict keys $touched]] { puts $report $name }
close $report

save_stage 1
extract_parasitics -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUT)].spef
