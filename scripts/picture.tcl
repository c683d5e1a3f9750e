# ---------------------------------------------------------------
# picture.tcl  Layout picture of one stage's DEF
# ---------------------------------------------------------------
# Usage: STAGE_DEF=... PICTURE=... [HEATMAP=placement|routing] openroad -exit scripts/picture.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(MACRO_LEF)
read_def $::env(STAGE_DEF)

set options {
    -display_option {Nets/Power false}
    -display_option {Nets/Ground false}
    -display_option {Instances/Physical/* false}
}
set heatmap [expr {[info exists ::env(HEATMAP)] ? $::env(HEATMAP) : ""}]
switch $heatmap {
    placement { lappend options -display_option {{Heat Maps/Placement Density} true} }
    routing {
        # The DEF holds no routing estimate, so a global route is made here
        # for the picture alone.
        set_routing_layers -signal M2-M7
        global_route -allow_congestion -congestion_iterations 2
        lappend options -display_option {{Heat Maps/Routing Congestion} true} -display_option {Nets/* false}
    }
}

# About 1,000 pixels across the long side
set box [[ord::get_db_block] getDieArea]
set long_side [expr {max([$box dx], [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$long_side / 1000.0}] {*}$options $::env(PICTURE)
