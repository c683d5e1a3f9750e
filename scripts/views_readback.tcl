# ---------------------------------------------------------------
# views_readback.tcl  Hand-off LEF and Liberty placed in a top
# ---------------------------------------------------------------
# Usage: VIEWS_DIR=build/handoff/GRADE READBACK_DIR=...
# READBACK_CORE_PERIOD_PS=943 (with the flow's environment) openroad -exit
# scripts/views_readback.tcl
# Exits 1 on a mismatch, and 2 when it cannot check.

set problems {}
proc problem {text} {
    global problems
    lappend problems $text
    puts "views_readback: $text"
}

if {[catch {
    source $::env(RULES)
    set design $::env(DESIGN)
    set views $::env(VIEWS_DIR)
    set work $::env(READBACK_DIR)
    file mkdir $work
    file delete $work/readback_paths.rpt
    read_lef $::env(TECH_LEF)
    read_lef [lindex $::env(SC_LEF) 0]
    read_lef $views/$design.lef
    define_corners slow fast
    read_liberty -corner slow $views/${design}_slow.lib
    read_liberty -corner fast $views/${design}_fast.lib
} message]} {
    puts "views_readback: cannot check: $message"
    exit 2
}
set db_tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "views_readback: cannot check: no macro $design in $views/$design.lef"
    exit 2
}
set units [$db_tech getDbUnitsPerMicron]
proc um {value} { global units; return [expr {double($value) / $units}] }

set width [$master getWidth]
set height [$master getHeight]
set report [open $work/readback.rpt w]
puts $report "Read-back of the hand-off views in $views"
puts $report ""
puts $report [format "%-28s %s" "LEF class" [$master getType]]
puts $report [format "%-28s %.3f x %.3f um" "LEF size" [um $width] [um $height]]
if {[$master getType] ne "BLOCK"} { problem "the LEF macro is of class [$master getType], not BLOCK" }

# ---------------------------------------------------------------
# LEF pins by edge and layer
# ---------------------------------------------------------------
# Pins sit on the edges that the floorplan gives their interface.
proc expected_edge {name} {
    if {[string match s_axis_* $name]} { return {west M4} }
    if {[string match m_axis_* $name]} { return {east M4} }
    return {south M5}
}

set lef_pins {}
foreach edge {west east south north} { set edge_count($edge) 0 }
set supply_layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend boxes $box }
    }
    if {[llength $boxes] == 0} {
        problem "LEF pin $name has no shape"
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes { dict set supply_layers $name [[$box getTechLayer] getName] 1 }
        continue
    }
    dict set lef_pins $name [$mterm getIoType]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0} {
        set edge west
    } elseif {[$box xMax] >= $width} {
        set edge east
    } elseif {[$box yMin] <= 0} {
        set edge south
    } elseif {[$box yMax] >= $height} {
        set edge north
    } else {
        problem "LEF pin $name is not on an edge"
        continue
    }
    incr edge_count($edge)
    if {[list $edge $layer] ne [expected_edge $name]} {
        problem "LEF pin $name is on the $edge edge on $layer, expected [expected_edge $name]"
    }
}
puts $report [format "%-28s %d (west %d, east %d, south %d, north %d)" "LEF signal pins" [dict size $lef_pins] \
    $edge_count(west) $edge_count(east) $edge_count(south) $edge_count(north)]
foreach supply {VDD VSS} {
    set layers [expr {[dict exists $supply_layers $supply] ? [lsort [dict keys [dict get $supply_layers $supply]]] : {}}]
    puts $report [format "%-28s %s" "LEF $supply pin layers" $layers]
    if {$layers ne {M8 M9}} { problem "LEF pin $supply is on layers {$layers}, expected M8 and M9" }
}

# ---------------------------------------------------------------
# Obstructions and open reserved tracks
# ---------------------------------------------------------------
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $report [format "%-28s %s" "LEF obstruction layers" [lsort [dict keys $obstructions]]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $obstructions $layer]} { problem "the LEF has no obstruction on $layer" }
}

# A reserved track is open when no obstruction comes within one
# spacing of a least-width wire on it, over the whole block.
foreach reserved $rules(reserved) {
    lassign $reserved layer axis first step track_width
    set tech_layer [$db_tech findLayer $layer]
    set keep [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
    set first [expr {round($first * $units)}]
    set step [expr {round($step * $units)}]
    set limit [expr {$axis eq "y" ? $height : $width}]
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set total 0
    set open 0
    for {set position $first} {$position + [$tech_layer getWidth] / 2 <= $limit} {incr position $step} {
        incr total
        set blocked 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            lassign [expr {$axis eq "y" ? [list $y0 $y1] : [list $x0 $x1]}] low high
            if {$low < $position + $keep && $high > $position - $keep} {
                set blocked 1
                break
            }
        }
        if {$blocked} {
            if {$total - $open < 4} { problem [format "reserved %s track at %.3f is covered by an obstruction" $layer [um $position]] }
        } else {
            incr open
        }
    }
    puts $report [format "%-28s %d of %d" "Open reserved $layer tracks" $open $total]
    if {$total == 0 || $open < $total} { problem "[expr {$total - $open}] of $total reserved $layer tracks are not open" }
}

# ---------------------------------------------------------------
# Liberty views
# ---------------------------------------------------------------
foreach corner {slow fast} {
    set library ${design}_$corner
    set cells [get_lib_cells -quiet $library/*]
    set cell [get_lib_cells -quiet $library/$design]
    if {[llength $cell] != 1} {
        problem "Liberty $library has no cell $design"
        continue
    }
    set liberty_pins {}
    foreach port [get_lib_pins -quiet $library/$design/*] {
        set name [get_name $port]
        set direction [get_property $port direction]
        if {[dict exists $lef_pins "$name\[0\]"] || $direction ni {input output inout}} { continue }
        dict set liberty_pins $name [string toupper $direction]
    }
    # report_lib_cell stops on the model's clock-tree-path arcs, which
    # have no related pin, so the arcs are listed here instead.
    set arcs 0
    set roles {}
    set listing [open $work/readback_arcs_$corner.rpt w]
    foreach arc_set [$cell timing_arc_sets] {
        incr arcs
        dict incr roles [$arc_set role]
        set from [$arc_set from]
        puts $listing [format "%-24s %-24s %s" [expr {$from eq "NULL" ? "-" : [get_name $from]}] [get_name [$arc_set to]] [$arc_set role]]
    }
    close $listing
    puts $report [format "%-28s %d cells, %d signal pins, %d arcs" "Liberty $corner" \
        [llength $cells] [dict size $liberty_pins] $arcs]
    dict for {role count} $roles { puts $report [format "%-28s %d" "  $role" $count] }
    foreach name [dict keys $lef_pins] {
        if {![dict exists $liberty_pins $name]} {
            problem "LEF pin $name is not in $library"
        } elseif {[dict get $liberty_pins $name] ne [dict get $lef_pins $name]} {
            problem "pin $name is [dict get $lef_pins $name] in the LEF and [dict get $liberty_pins $name] in $library"
        }
    }
    foreach name [dict keys $liberty_pins] {
        if {![dict exists $lef_pins $name]} { problem "Liberty pin $name of $library is not in the LEF" }
    }
    if {$arcs == 0} { problem "$library has no timing arcs" }
}

# ---------------------------------------------------------------
# Empty top with the block as its one macro
# ---------------------------------------------------------------
# Ports of the top carry the block's pin names, buses whole.
set buses {}
dict for {name direction} $lef_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        set width_so_far [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : 0}]
        dict set buses $base [list $direction [expr {max($width_so_far, $bit + 1)}]]
    } else {
        dict set buses $name [list $direction 0]
    }
}
set top_file $work/readback_top.v
set channel [open $top_file w]
set declarations {}
set connections {}
dict for {name shape} $buses {
    lassign $shape direction bits
    set range [expr {$bits > 0 ? "\[[expr {$bits - 1}]:0\] " : ""}]
    lappend declarations "  [string tolower $direction] $range$name"
    lappend connections "    .$name ($name)"
}
puts $channel "module readback_top ("
puts $channel "[join $declarations ",\n"]\n);"
puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel

read_verilog $top_file
link_design readback_top

# The block sits on the grid common to the rows, the sites and the
# reserved-track pitch, so that the chip's tracks line up with its own.
set grid 8.64
set margin [expr {2 * $grid}]
set die_w [expr {[um $width] + 2 * $margin}]
set die_h [expr {[um $height] + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $grid $grid [expr {$die_w - $grid}] [expr {$die_h - $grid}]]
set inst [[ord::get_db_block] findInst u_block]
$inst setOrient R0
$inst setLocation [expr {round($margin * $units)}] [expr {round($margin * $units)}]
$inst setPlacementStatus FIRM
puts $report [format "%-28s %.3f x %.3f um die, block at (%.3f, %.3f)" "Top" $die_w $die_h $margin $margin]
if {[catch {check_placement -verbose} message]} {
    problem "check_placement: $message"
} else {
    puts $report [format "%-28s %s" "check_placement" "no violation"]
}

# ---------------------------------------------------------------
# Boundary timing through the model
# ---------------------------------------------------------------
set_cmd_units -time ps
create_clock -name clk_core -period $::env(READBACK_CORE_PERIOD_PS) [get_ports clk_core]
create_clock -name clk_pix -period 2500 [get_ports clk_pix]
set_clock_groups -asynchronous -group clk_core -group clk_pix

# Propagated clocks take the model's clock-tree-path arcs, which its
# clock-to-output and check arcs are measured against.
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk_pix [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay 0 -clock clk_pix [get_ports s_axis_tready]
set_input_delay 0 -clock clk_core [get_ports m_axis_tready]
set_output_delay 0 -clock clk_core [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]

foreach corner {slow fast} {
    foreach delay {max min} {
        set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
        set worst ""
        foreach path_end $ends {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {[llength $ends] == 0} {
            problem "no $delay path through the block at the $corner corner"
            continue
        }
        puts $report [format "%-28s %d endpoints, worst slack %.1f ps" "Paths $corner $delay" [llength $ends] $worst]
        report_checks -corner $corner -path_delay $delay -format end -group_path_count 5 >> $work/readback_paths.rpt
    }
}

puts $report ""
puts $report "Mismatches: [llength $problems]"
foreach line $problems { puts $report "  $line" }
close $report
if {[llength $problems] > 0} {
    puts "views_readback: FAIL, [llength $problems] mismatches (see $work/readback.rpt)"
    exit 1
}
puts "views_readback: PASS, LEF and both Liberty views agree"
