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
