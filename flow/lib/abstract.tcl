# ---------------------------------------------------------------
# abstract.tcl  LEF abstract with open reserved tracks and straps
# ---------------------------------------------------------------

source $::env(RULES)
source $::env(FLOW_DIR)/lib/util.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(MACRO_LEF)

# The layout is read from its DEF, which every tool can read.
set layout [file rootname $::env(STAGE_IN)].def
if {![file readable $layout]} { stage_fail "abstract: no layout $layout" }
read_def $layout
set db_block [ord::get_db_block]
set db_tech [ord::get_db_tech]
set top [$db_block getName]

set die [$db_block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
if {$die_x0 != 0 || $die_y0 != 0} { stage_fail "abstract: die does not start at the origin" }

set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers      {M8 M9}

# ---------------------------------------------------------------
# Rectangle lists
# ---------------------------------------------------------------
# Removes the box $hole from every box of $boxes, each {x0 y0 x1 y1}.
proc subtract {boxes hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set result {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend result $box
            continue
        }
        if {$hy0 > $y0} { lappend result [list $x0 $y0 $x1 $hy0] }
        if {$hy1 < $y1} { lappend result [list $x0 $hy1 $x1 $y1] }
        set band_y0 [expr {max($y0, $hy0)}]
        set band_y1 [expr {min($y1, $hy1)}]
        if {$hx0 > $x0} { lappend result [list $x0 $band_y0 $hx0 $band_y1] }
        if {$hx1 < $x1} { lappend result [list $hx1 $band_y0 $x1 $band_y1] }
    }
    return $result
}

proc lef_box {box} {
    lassign $box x0 y0 x1 y1
    return [format "RECT %.3f %.3f %.3f %.3f ;" [um $x0] [um $y0] [um $x1] [um $y1]]
}

# ---------------------------------------------------------------
# Reserved tracks
# ---------------------------------------------------------------
# An open slot spans the reserved track and its spacing on each side,
# up to the edge of a wire on the neighbouring track.
set reserved_layers {}
set open_tracks 0
foreach reserved $rules(reserved) {
    lassign $reserved layer_name axis first step width pitch
    lappend reserved_layers $layer_name
    set layer [$db_tech findLayer $layer_name]
    if {$layer eq "NULL"} { stage_fail "abstract: reserved layer $layer_name is not in the technology" }
    set first [dbu $first]
    set step [dbu $step]
    set half [expr {[dbu $width] / 2}]
    set slot_half [expr {[dbu $pitch] - $half}]
    set limit($layer_name) [expr {$axis eq "y" ? $die_y1 : $die_x1}]

    # Floorplan blockages of this layer, by their centre line
    set blocked {}
    foreach blockage [$db_block getObstructions] {
        set box [$blockage getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name} { continue }
        if {$axis eq "y" && [$box xMin] <= $die_x0 && [$box xMax] >= $die_x1} {
            dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
        } elseif {$axis eq "x" && [$box yMin] <= $die_y0 && [$box yMax] >= $die_y1} {
            dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
        }
    }

    set slots($layer_name) {}
    for {set position $first} {$position + $half <= $limit($layer_name)} {incr position $step} {
        if {![dict exists $blocked $position]} {
            stage_fail [format "abstract: reserved %s track at %.3f has no blockage in the layout" $layer_name [um $position]]
        }
        set low [expr {max(0, $position - $slot_half)}]
        set high [expr {min($limit($layer_name), $position + $slot_half)}]
        if {$axis eq "y"} {
            lappend slots($layer_name) [list $die_x0 $low $die_x1 $high]
        } else {
            lappend slots($layer_name) [list $low $die_y0 $high $die_y1]
        }
    }
    set track_count($layer_name) [llength $slots($layer_name)]
    if {$track_count($layer_name) == 0} { stage_fail "abstract: no reserved track on $layer_name" }
    incr open_tracks $track_count($layer_name)
    set track($layer_name) [list $axis $first $step $half [$layer getSpacing]]
}
foreach layer_name {M6 M7} {
    if {[lsearch -exact $reserved_layers $layer_name] < 0} { stage_fail "abstract: the rules reserve no $layer_name tracks" }
}

# ---------------------------------------------------------------
# Block shapes beside the open slots
# ---------------------------------------------------------------
# A shape must keep the spacing that its own width asks for from a wire
# on the reserved track, because the abstract promises that wire room.
set shapes_checked 0
set intrusions {}
proc check_shape {net_name layer_name x0 y0 x1 y1} {
    global track limit shapes_checked intrusions db_tech
    incr shapes_checked
    lassign $track($layer_name) axis first step half min_spacing
    if {$axis eq "y"} { lassign [list $y0 $y1 [expr {$x1 - $x0}]] low high length } else { lassign [list $x0 $x1 [expr {$y1 - $y0}]] low high length }
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set spacing [[$db_tech findLayer $layer_name] getSpacing [expr {max($width, 2 * $half)}] $length]
    set keep [expr {$half + max($spacing, $min_spacing)}]
    # The first reserved track above the low edge's keep-out
    set index [expr {max(0, ($low - $keep - $first) / $step + 1)}]
    set position [expr {$first + $index * $step}]
    if {$position - $keep < $high && $position + $half <= $limit($layer_name)} {
        lappend intrusions [format "%s %s (%.3f %.3f) (%.3f %.3f) within %.3f of the track at %.3f" \
            $net_name $layer_name [um $x0] [um $y0] [um $x1] [um $y1] [um $keep] [um $position]]
    }
}

proc check_via {net_name via x y} {
    global track
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![info exists track([$layer getName])]} { continue }
        check_shape $net_name [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

foreach net [$db_block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    check_via $net_name $via {*}[$shape getViaXY]
                } elseif {[info exists track([[$shape getTechLayer] getName])]} {
                    check_shape $net_name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                check_via $net_name $via {*}[$box getViaXY]
            } elseif {[info exists track([[$box getTechLayer] getName])]} {
                check_shape $net_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
if {$shapes_checked == 0} { stage_fail "abstract: no wire found on [join $reserved_layers { or }]" }
if {[llength $intrusions] > 0} {
    foreach line [lrange $intrusions 0 20] { puts "abstract: $line" }
    stage_fail "abstract: [llength $intrusions] shapes too close to a reserved track for it to stay open"
}

# ---------------------------------------------------------------
# Signal and supply pins
# ---------------------------------------------------------------
set signal_pins {}
set supply_pins {}
foreach bterm [$db_block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set name [$bterm getName]
    if {[llength $boxes] == 0} { stage_fail "abstract: pin $name has no shape" }
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [list $name [$bterm getSigType] $boxes]
    } else {
        lappend signal_pins [list $name [$bterm getIoType] $boxes]
    }
}
if {[llength $signal_pins] == 0} { stage_fail "abstract: the layout has no signal pins" }

# Edge counts for the report
foreach edge {west east south north inside} { set edge_count($edge) 0 }
foreach pin $signal_pins {
    lassign [lindex $pin 2 0] layer_name x0 y0 x1 y1
    if {$x0 <= $die_x0} {
        set edge west
    } elseif {$x1 >= $die_x1} {
        set edge east
    } elseif {$y0 <= $die_y0} {
        set edge south
    } elseif {$y1 >= $die_y1} {
        set edge north
    } else {
        set edge inside
    }
    incr edge_count($edge)
    dict incr pin_layers $layer_name
}
if {$edge_count(inside) > 0} { stage_fail "abstract: $edge_count(inside) signal pins are not on the die edge" }

# Each supply needs its straps on both top layers.
set supply_shapes 0
foreach kind {POWER GROUND} {
    set found {}
    foreach pin $supply_pins {
        lassign $pin name type boxes
        if {$type ne $kind} { continue }
        foreach box $boxes {
            if {[lindex $box 0] in $supply_layers} {
                dict set found [lindex $box 0] 1
                incr supply_shapes
            }
        }
    }
    foreach layer_name $supply_layers {
        if {![dict exists $found $layer_name]} { stage_fail "abstract: no $kind strap on $layer_name among the supply pins" }
    }
}

# ---------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------
# Each layer is covered whole, less a notch of one spacing around every
# pin on it and less the open slots of the reserved tracks.
foreach layer_name $obstruction_layers {
    set boxes [list [list $die_x0 $die_y0 $die_x1 $die_y1]]
    set spacing [[$db_tech findLayer $layer_name] getSpacing]
    foreach pin $signal_pins {
        foreach box [lindex $pin 2] {
            lassign $box pin_layer x0 y0 x1 y1
            if {$pin_layer ne $layer_name} { continue }
            set boxes [subtract $boxes [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]]
        }
    }
    if {[info exists slots($layer_name)]} {
        foreach slot $slots($layer_name) { set boxes [subtract $boxes $slot] }
    }
    set obstruction($layer_name) $boxes
}

# ---------------------------------------------------------------
# LEF
# ---------------------------------------------------------------
set output $::env(STAGE_OUT)
set channel [open $output.tmp w]
puts $channel "VERSION 5.8 ;"
puts $channel "BUSBITCHARS \"\[\]\" ;"
puts $channel "DIVIDERCHAR \"/\" ;"
puts $channel "UNITS"
puts $channel "  DATABASE MICRONS [$db_block getDbUnitsPerMicron] ;"
puts $channel "END UNITS"
puts $channel ""
puts $channel "MACRO $top"
puts $channel "  CLASS BLOCK ;"
puts $channel "  FOREIGN $top 0 0 ;"
puts $channel "  ORIGIN 0 0 ;"
puts $channel [format "  SIZE %.3f BY %.3f ;" [um $die_x1] [um $die_y1]]

foreach pin [lsort -index 0 -dictionary $signal_pins] {
    lassign $pin name direction boxes
    puts $channel "  PIN $name"
    puts $channel "    DIRECTION $direction ;"
    puts $channel "    USE [expr {$name in {clk_core clk_pix} ? "CLOCK" : "SIGNAL"}] ;"
    puts $channel "    PORT"
    foreach box $boxes {
        puts $channel "      LAYER [lindex $box 0] ;"
        puts $channel "        [lef_box [lrange $box 1 end]]"
    }
    puts $channel "    END"
    puts $channel "  END $name"
}

foreach pin [lsort -index 0 $supply_pins] {
    lassign $pin name type boxes
    puts $channel "  PIN $name"
    puts $channel "    DIRECTION INOUT ;"
    puts $channel "    USE $type ;"
    puts $channel "    PORT"
    foreach layer_name $supply_layers {
        puts $channel "      LAYER $layer_name ;"
        foreach box $boxes {
            if {[lindex $box 0] eq $layer_name} { puts $channel "        [lef_box [lrange $box 1 end]]" }
        }
    }
    puts $channel "    END"
    puts $channel "  END $name"
}

# The obstructions take the least width for spacing, so that a wire of
# the chip may run in a slot or up to a pin at the layer's least spacing.
puts $channel "  OBS"
foreach layer_name $obstruction_layers {
    set width [um [[$db_tech findLayer $layer_name] getWidth]]
    puts $channel [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $layer_name $width]
    foreach box $obstruction($layer_name) { puts $channel "      [lef_box $box]" }
}
puts $channel "  END"
puts $channel "END $top"
puts $channel ""
puts $channel "END LIBRARY"
close $channel
file rename -force $output.tmp $output

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------
set report [open $::env(REPORTS)/abstract.rpt w]
puts $report "Abstract of $top from $layout"
puts $report [format "Outline            %.3f x %.3f um" [um $die_x1] [um $die_y1]]
puts $report [format "Signal pins        %d (west %d, east %d, south %d, north %d)" [llength $signal_pins] \
    $edge_count(west) $edge_count(east) $edge_count(south) $edge_count(north)]
puts $report "Signal pin layers  $pin_layers"
puts $report "Supply pins        [llength $supply_pins], $supply_shapes strap shapes on [join $supply_layers { and }]"
foreach layer_name $reserved_layers {
    puts $report "Open $layer_name tracks     $track_count($layer_name)"
}
puts $report "Shapes checked     $shapes_checked on [join $reserved_layers { and }], none too close to a reserved track"
foreach layer_name $obstruction_layers {
    puts $report "Obstruction $layer_name     [llength $obstruction($layer_name)] rectangles"
}
close $report
puts "abstract: $output with [llength $signal_pins] signal pins, $open_tracks open tracks"
