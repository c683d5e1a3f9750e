# ---------------------------------------------------------------
# trunk_jogs.tcl  Trunk nets with wires below the trunk layers
# ---------------------------------------------------------------

# Wires of trunk nets (see clock_trunk_nets) below the lowest trunk
# layer and farther than margin from every pin of their own net, as a
# list of net, layer and box. Via pads are left to the rule report: a
# jog's vias go with its wire.
proc trunk_jogs {low_layer margin} {
    set tech [ord::get_db_tech]
    set low [[$tech findLayer $low_layer] getRoutingLevel]
    set found {}
    foreach net [clock_trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} { continue }
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] >= $low} { continue }
            set access 0
            foreach box $pins {
                if {[$shape xMin] >= [$box xMin] - $margin && [$shape xMax] <= [$box xMax] + $margin &&
                    [$shape yMin] >= [$box yMin] - $margin && [$shape yMax] <= [$box yMax] + $margin} {
                    set access 1
                    break
                }
            }
            if {!$access} {
                lappend found [list $net $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $found
}

# Blocks each jog where it lies and routes its net again, up to rounds
# times, then removes the blockages. Returns the jogs that are left.
proc reroute_trunk_jogs {low_layer margin rounds report} {
    set db_block [ord::get_db_block]
    set jogs [trunk_jogs $low_layer $margin]
    set blockers {}
    for {set round 1} {$round <= $rounds && [llength $jogs] > 0} {incr round} {
        set jog_nets {}
        foreach jog $jogs {
            lassign $jog net layer x0 y0 x1 y1
            lappend blockers [odb::dbObstruction_create $db_block $layer $x0 $y0 $x1 $y1]
            if {[lsearch -exact $jog_nets $net] < 0} { lappend jog_nets $net }
        }
        global_route -start_incremental
        foreach net $jog_nets { odb::dbWire_destroy [$net getWire] }
        global_route -end_incremental
        detailed_route -output_drc $report -verbose 0 -first_nets [lmap net $jog_nets {$net getName}]
        set jogs [trunk_jogs $low_layer $margin]
        puts "trunk: round $round, [llength $jogs] trunk wires below the trunk layers"
    }
    foreach blocker $blockers { odb::dbObstruction_destroy $blocker }
    return $jogs
}
