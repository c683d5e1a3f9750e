# ---------------------------------------------------------------
# floorplan.tcl  Die, tracks, macros, pins, taps, grid and scan
# ---------------------------------------------------------------

source $::env(FLOW_DIR)/lib/load.tcl

# ---------------------------------------------------------------
# Die size from the netlist
# ---------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site NULL
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $block(site)]
    if {$found ne "NULL"} { set site $found }
}
if {$site eq "NULL"} { stage_fail "no site $block(site)" }
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set tap [[ord::get_db] findMaster $block(tap_master)]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]

# The die is snapped to 2.16 um in y (rows and M4 pin tracks) and 0.432 um in x (sites and M5 tracks).
set y_grid 2.16
set x_grid 0.432
set margin $block(die_margin)
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_target [expr {($cell_area + $macro_area + $tap_estimate) / $block(utilization)}]
    set a $block(aspect)
    # (a h - 2m)(h - 2m) = core area, solved for the die height h
    set qa $a
    set qb [expr {-2.0 * $margin * ($a + 1.0)}]
    set qc [expr {4.0 * $margin * $margin - $core_target}]
    set die_h [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
    set die_h [expr {round($die_h / $y_grid) * $y_grid}]
    set die_w [expr {round($a * $die_h / $x_grid) * $x_grid}]
    set core_w [expr {$die_w - 2 * $margin}]
    set core_h [expr {$die_h - 2 * $margin}]
    set rows [expr {int(round($core_h / $row_height))}]
    set taps_per_row [expr {2 + ceil($core_w / (2.0 * $block(tap_distance)))}]
    set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]
}
# A die given as numbers replaces the one derived from the netlist.
if {[llength $block(die_size)] == 2} {
    lassign $block(die_size) die_w die_h
    set core_w [expr {$die_w - 2 * $margin}]
    set core_h [expr {$die_h - 2 * $margin}]
    puts [format "floorplan: die fixed, starting utilization %.1f%%" \
        [expr {100.0 * ($cell_area + $macro_area + $tap_estimate) / ($core_w * $core_h)}]]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, taps about %.1f um2" $cell_area $macro_area $tap_estimate]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]

initialize_floorplan -site $block(site) \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $::env(TRACKS)
set_routing_layers -signal $block(signal_layers) -clock $block(trunk_layers)

# ---------------------------------------------------------------
# Macros, pins and regions of the block
# ---------------------------------------------------------------
source $::env(BLOCK_DIR)/floorplan.tcl

# ---------------------------------------------------------------
# Taps
# ---------------------------------------------------------------
tapcell -distance $block(tap_distance) \
    -halo_width_x $block(macro_halo) -halo_width_y $block(macro_halo) \
    -tapcell_master $block(tap_master) \
    -endcap_master $block(tap_master)

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/lib/pdn.tcl

report_design_area > $::env(REPORTS)/area.rpt

# ---------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------
# Each reserved M6 and M7 track gets an obstruction of one wire width
# along the whole die, which the routers treat as a blockage. They are
# made after the grid, whose stacked vias sit between them, because the
# grid generator refuses a via whose strap crossing meets an obstruction.
set reserved_count 0
foreach reserved $rules(reserved) {
    lassign $reserved layer_name axis first step width
    set layer [$db_tech findLayer $layer_name]
    set half [expr {$width / 2.0}]
    set limit [expr {$axis eq "y" ? $die_h : $die_w}]
    for {set position $first} {$position + $half <= $limit} {set position [expr {$position + $step}]} {
        if {$axis eq "y"} {
            odb::dbObstruction_create $db_block $layer 0 [dbu [expr {$position - $half}]] [dbu $die_w] [dbu [expr {$position + $half}]]
        } else {
            odb::dbObstruction_create $db_block $layer [dbu [expr {$position - $half}]] 0 [dbu [expr {$position + $half}]] [dbu $die_h]
        }
        incr reserved_count
    }
}
puts "floorplan: $reserved_count reserved tracks blocked"

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/lib/scan_swap.tcl

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/lib/spares.tcl

# ---------------------------------------------------------------
# Checks and results
# ---------------------------------------------------------------
check_macros
check_supplies

save_stage
