# ---------------------------------------------------------------
# spares.tcl  Spare-cell islands, placed and fixed
# ---------------------------------------------------------------

# Islands stand where spare_grid.tcl puts them. Padded spares stand with
# a free site on each side, which the legalizer then keeps free as it
# does for any padded cell.

set site_w  [um [$site getWidth]]
set row_h   [um [$site getHeight]]
set padded_masters $rules(padded_masters)
set tie_master [[ord::get_db] findMaster $block(spare_tie)]
if {$tie_master eq "NULL"} { stage_fail "no tie cell $block(spare_tie)" }

# ---------------------------------------------------------------
# Rows and the sites that taps and macros hold
# ---------------------------------------------------------------
set row_pieces {}
foreach row [$db_block getRows] {
    set box [$row getBBox]
    lappend row_pieces [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [$row getOrient]]
}
set macro_boxes {}
set taken {}
foreach inst [$db_block getInsts] {
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes $outline
    } else {
        lappend taken $outline
    }
}

# The row piece that holds the point, or {}
proc row_at {x y} {
    global row_pieces row_h
    foreach piece $row_pieces {
        lassign $piece x0 y0 x1
        if {$y >= $y0 && $y < $y0 + $row_h && $x >= $x0 && $x <= $x1} { return $piece }
    }
    return {}
}

# 1 if the span x0..x1 of the row at y is free and clear of every macro
proc span_free {x0 x1 y} {
    global taken macro_boxes row_h block
    set y1 [expr {$y + $row_h}]
    foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} { return 0 }
    }
    set clear $block(spare_macro_clearance)
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 + $clear && $bx0 - $clear < $x1 && $y < $by1 + $clear && $by0 - $clear < $y1} { return 0 }
    }
    return 1
}

# ---------------------------------------------------------------
# One island
# ---------------------------------------------------------------
# Splits the mix over block(spare_rows) rows about the centre, finds the
# nearest free span in each row, places the cells and ties every input
# that the mix leaves free.
proc spare_island {name cx cy masters clock_net} {
    global db_block block site_w row_h taken tie_master spare_count padded_masters

    # Cells with their ties, the widest first, into the shorter row
    set cells {}
    set inputs 0
    foreach master_name $masters {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { stage_fail "no spare master $master_name" }
        lappend cells $master
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
            if {[$mterm getName] ni {SI SE CLK} || [$master findMTerm GCLK] ne "NULL"} { incr inputs }
        }
    }
    set ties [expr {($inputs + $block(spare_tie_fanout) - 1) / $block(spare_tie_fanout)}]
    for {set tie 0} {$tie < $ties} {incr tie} { lappend cells $tie_master }
    set cells [lsort -decreasing -command [list apply {{a b} {
        expr {[$a getWidth] - [$b getWidth]}
    }}] $cells]
    # A padded cell takes a free site on each side.
    set rows $block(spare_rows)
    for {set row 0} {$row < $rows} {incr row} {
        set row_cells($row) {}
        set row_width($row) 0.0
    }
    foreach master $cells {
        set best 0
        for {set row 1} {$row < $rows} {incr row} {
            if {$row_width($row) < $row_width($best)} { set best $row }
        }
        lappend row_cells($best) $master
        set pad [expr {[$master getName] in $padded_masters ? $site_w : 0.0}]
        set row_width($best) [expr {$row_width($best) + [um [$master getWidth]] + 2 * $pad}]
    }

    # Rows about the centre, each span searched outward site by site
    set base_y [expr {floor($cy / $row_h) * $row_h - floor(($rows - 1) / 2.0) * $row_h}]
    set placed {}
    set inst_index 0
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$base_y + $row * $row_h}]
        set width $row_width($row)
        set start [expr {round(($cx - $width / 2.0) / $site_w) * $site_w}]
        set found ""
        for {set step 0} {$step < 400 && $found eq ""} {incr step} {
            foreach sign {1 -1} {
                set x0 [expr {$start + $sign * $step * $site_w}]
                set x1 [expr {$x0 + $width}]
                set piece [row_at $x0 $y]
                if {$piece eq "" || $x1 > [lindex $piece 2] + 1e-6} { continue }
                if {[span_free $x0 $x1 $y]} {
                    set found $piece
                    break
                }
            }
        }
        if {$found eq ""} { stage_fail "island $name: no free span of $width um near $cx $cy" }
        set orient [lindex $found 3]
        lappend taken [list $x0 $y $x1 [expr {$y + $row_h}]]
        set x $x0
        foreach master $row_cells($row) {
            set pad [expr {[$master getName] in $padded_masters ? $site_w : 0.0}]
            set x [expr {$x + $pad}]
            set kind [string tolower [lindex [split [$master getName] _] 0]]
            set inst [odb::dbInst_create $db_block $master "$block(spare_prefix)${name}_${inst_index}_$kind"]
            $inst setOrient $orient
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus FIRM
            lappend placed $inst
            set x [expr {$x + [um [$master getWidth]] + $pad}]
            incr inst_index
        }
    }

    # Ties, then every free input onto them in turn
    set tie_nets {}
    set tie_index 0
    foreach inst $placed {
        if {[$inst getMaster] ne $tie_master} { continue }
        set net [odb::dbNet_create $db_block "$block(spare_prefix)${name}_tie$tie_index"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        lappend tie_nets $net
        incr tie_index
    }
    set load 0
    set scan_en_net [[$db_block findBTerm scan_en] getNet]
    foreach inst $placed {
        set master [$inst getMaster]
        if {$master eq $tie_master} {
            $inst setDoNotTouch 1
            continue
        }
        set is_flop [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
            set pin [$mterm getName]
            if {$is_flop && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {$is_flop && $pin eq "SE"} {
                $iterm connect $scan_en_net
            } elseif {$is_flop && $pin eq "SI"} {
                continue
            } else {
                $iterm connect [lindex $tie_nets [expr {$load / $block(spare_tie_fanout)}]]
                incr load
            }
        }
        # The tree builder stops on a flop that may not be touched, so
        # only the combinational spares and clock gates are held.
        if {!$is_flop} { $inst setDoNotTouch 1 }
        incr spare_count
    }
    foreach net $tie_nets { $net setDoNotTouch 1 }
    return $placed
}

# ---------------------------------------------------------------
# Islands
# ---------------------------------------------------------------
source $::env(FLOW_DIR)/lib/spare_grid.tcl
set spare_count 0
set spare_area 0.0
set other_clock {}
set islands [spare_islands]
foreach island $islands {
    lassign $island name x y masters clock
    set clock_net [[$db_block findBTerm $clock] getNet]
    foreach inst [spare_island $name $x $y $masters $clock_net] {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {$clock ne $block(spare_core_clock)} { lappend other_clock "$name on $clock" }
}
global_connect
puts [format "spares: %d islands, %d spares and their ties, %.1f um2" [llength $islands] $spare_count $spare_area]
puts "spares: [join $other_clock {, }]"
