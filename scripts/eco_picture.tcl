# ---------------------------------------------------------------
# eco_picture.tcl  Picture of a metal-only change's wiring
# ---------------------------------------------------------------
# Usage: STAGE_DEF=... PICTURE_NETS=file PICTURE_AREA="x0 y0 x1 y1"
# PICTURE=... openroad -exit scripts/eco_picture.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(MACRO_LEF)
read_def $::env(STAGE_DEF)

# The picture shows only the rerouted nets' wires, so every other wire
# is dropped from this session's copy of the layout.
set keep {}
set handle [open $::env(PICTURE_NETS)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { dict set keep [string trim $line] 1 }
}
close $handle
if {[dict size $keep] == 0} {
    puts "eco_picture: no net listed in $::env(PICTURE_NETS)"
    exit 2
}
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $keep [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
save_image -area $::env(PICTURE_AREA) -resolution 0.07 \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $::env(PICTURE)
