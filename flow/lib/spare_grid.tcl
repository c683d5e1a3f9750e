# ---------------------------------------------------------------
# spare_grid.tcl  Spare islands: centres, mix and flop clock
# ---------------------------------------------------------------

# Returns one {name x y masters clock} per island, from the core, the
# placed macros and the block's spare settings. The flow builds the
# islands from it and the spare check holds the layout to it.
proc spare_islands {} {
    global block
    set db_block [ord::get_db_block]
    set halo $block(macro_halo)

    set macro_boxes {}
    foreach inst [$db_block getInsts] {
        if {![$inst isPlaced] || ![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    # Channels: gaps between macros side by side that hold rows
    set channel_boxes {}
    set sorted [lsort -real -index 0 $macro_boxes]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        lassign [lindex $sorted [expr {$index - 1}]] ax0 ay0 ax1 ay1
        lassign [lindex $sorted $index] bx0 by0 bx1 by1
        if {$bx0 - $ax1 < 2 * $halo + 2.0} { continue }
        lappend channel_boxes [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }

    # Grid points, less those on a macro, its halo or a channel
    set core [$db_block getCoreArea]
    set core_x0 [um [$core xMin]]
    set core_y0 [um [$core yMin]]
    set core_w [expr {[um [$core xMax]] - $core_x0}]
    set core_h [expr {[um [$core yMax]] - $core_y0}]
    lassign $block(spare_grid) columns rows
    set grid {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$core_x0 + ($column + 0.5) * $core_w / $columns}]
            set y [expr {$core_y0 + ($row + 0.5) * $core_h / $rows}]
            set dropped 0
            foreach box $macro_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 - $halo && $x < $bx1 + $halo && $y > $by0 - $halo && $y < $by1 + $halo} { set dropped 1 }
            }
            foreach box $channel_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { set dropped 1 }
            }
            if {!$dropped} { lappend grid [list g$column$row $x $y $column $row] }
        }
    }

    # The islands nearest the region of the pixel-clock registers take
    # pixel-clock flops.
    set region [$db_block findRegion $block(spare_pix_region)]
    if {$region eq "NULL"} { error "no region $block(spare_pix_region)" }
    set region_box [lindex [$region getBoundaries] 0]
    set region_x [um [expr {([$region_box xMin] + [$region_box xMax]) / 2}]]
    set region_y [um [expr {([$region_box yMin] + [$region_box yMax]) / 2}]]
    set by_distance {}
    foreach point $grid {
        lassign $point name x y
        lappend by_distance [list [expr {abs($x - $region_x) + abs($y - $region_y)}] $name]
    }
    set pix_islands {}
    foreach item [lrange [lsort -real -index 0 $by_distance] 0 [expr {$block(spare_pix_islands) - 1}]] {
        lappend pix_islands [lindex $item 1]
    }

    # Mix of each island
    set islands {}
    foreach point $grid {
        lassign $point name x y column row
        set masters [concat $block(spare_mix) [lrepeat $block(spare_flops) $block(spare_flop)]]
        if {[list $column $row] in $block(spare_gate_islands)} { lappend masters $block(spare_gate) }
        set clock [expr {$name in $pix_islands ? $block(spare_pix_clock) : $block(spare_core_clock)}]
        lappend islands [list $name $x $y $masters $clock]
    }
    set channel 0
    foreach box $channel_boxes {
        lassign $box x0 y0 x1 y1
        set masters [concat $block(spare_channel_mix) [lrepeat $block(spare_channel_flops) $block(spare_flop)]]
        foreach share {0.25 0.75} suffix {s n} {
            lappend islands [list c$channel$suffix [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $share * ($y1 - $y0)}] \
                $masters $block(spare_core_clock)]
        }
        incr channel
    }
    return $islands
}
