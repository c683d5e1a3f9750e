# ---------------------------------------------------------------
# chip_trial.tcl  Trial chip routed over the block abstract
# ---------------------------------------------------------------
# Usage: CHIP_LEF=... CHIP_DIR=... (with the flow's environment)
# openroad -exit scripts/chip_trial.tcl
# Exits 1 on a failed check, and 2 when a check cannot run.

proc cannot_check {message} {
    puts "chip_trial: cannot check: $message"
    exit 2
}

set problems {}
proc problem {text} {
    global problems
    lappend problems $text
    puts "chip_trial: $text"
}

# Inputs and old results
foreach name {CHIP_LEF CHIP_DIR TECH_LEF SC_LEF TRACKS RULES THREADS} {
    if {![info exists ::env($name)]} { cannot_check "environment variable $name is not set" }
}
foreach path [list $::env(CHIP_LEF) $::env(TECH_LEF) [lindex $::env(SC_LEF) 0] $::env(TRACKS) $::env(RULES)] {
    if {![file readable $path]} { cannot_check "cannot read $path" }
}
set work $::env(CHIP_DIR)
file mkdir $work
foreach old [glob -nocomplain $work/*.rpt $work/*.odb $work/*.def $work/*.v] { file delete $old }
source $::env(RULES)
set_thread_count $::env(THREADS)

# Kit and abstract
read_lef $::env(TECH_LEF)
read_lef [lindex $::env(SC_LEF) 0]
set library_count [llength [[ord::get_db] getLibs]]
read_lef $::env(CHIP_LEF)
set db_tech [ord::get_db_tech]
set units [$db_tech getDbUnitsPerMicron]
proc um {value} { global units; return [expr {double($value) / $units}] }
proc dbu {value} { global units; return [expr {round($value * $units)}] }

set master NULL
foreach library [lrange [[ord::get_db] getLibs] $library_count end] {
    foreach candidate [$library getMasters] {
        if {[$candidate getType] eq "BLOCK"} { set master $candidate }
    }
}
if {$master eq "NULL"} { cannot_check "no BLOCK macro in $::env(CHIP_LEF)" }
set design [$master getName]
set block_w [$master getWidth]
set block_h [$master getHeight]

set report [open $work/chip_trial.rpt w]
puts $report "Trial chip over the abstract $::env(CHIP_LEF)"
puts $report ""
puts $report [format "%-30s %s, %.3f x %.3f um" "Block" $design [um $block_w] [um $block_h]]

# ---------------------------------------------------------------
# Abstract by layer
# ---------------------------------------------------------------
set routing_layers {}
foreach layer [$db_tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend routing_layers [$layer getName] }
}
foreach layer_name $routing_layers {
    set obstruction_count($layer_name) 0
    set obstruction_area($layer_name) 0.0
    set signal_shapes($layer_name) 0
    set supply_shapes($layer_name) 0
}
# Obstructions
set obstructions {}
foreach box [$master getObstructions] {
    set layer_name [[$box getTechLayer] getName]
    if {![info exists obstruction_count($layer_name)]} { continue }
    incr obstruction_count($layer_name)
    set obstruction_area($layer_name) [expr {$obstruction_area($layer_name) + [um [$box dx]] * [um [$box dy]]}]
    dict lappend obstructions $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pin shapes
set supply_boxes {}
foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { continue }
            set layer_name [$layer getName]
            if {$supply} {
                incr supply_shapes($layer_name)
                lappend supply_boxes [list [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                incr signal_shapes($layer_name)
            }
        }
    }
}

# A reserved track is open when no obstruction comes within one
# spacing of a least-width wire on it.
foreach reserved $rules(reserved) {
    lassign $reserved layer_name axis first step
    set layer [$db_tech findLayer $layer_name]
    set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set limit [expr {$axis eq "y" ? $block_h : $block_w}]
    set boxes [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}]
    set open_tracks($layer_name) 0
    set reserved_tracks($layer_name) 0
    for {set position [dbu $first]} {$position + [$layer getWidth] / 2 <= $limit} {incr position [dbu $step]} {
        incr reserved_tracks($layer_name)
        set blocked 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            lassign [expr {$axis eq "y" ? [list $y0 $y1] : [list $x0 $x1]}] low high
            if {$low < $position + $keep && $high > $position - $keep} {
                set blocked 1
                break
            }
        }
        if {!$blocked} { incr open_tracks($layer_name) }
    }
}

# Layer table
puts $report ""
puts $report "Abstract by layer"
puts $report [format "  %-6s %12s %9s %12s %12s %16s" Layer Obstructions Covered "Signal pins" "Supply pins" "Open reserved"]
set block_area [expr {[um $block_w] * [um $block_h]}]
foreach layer_name $routing_layers {
    set open [expr {[info exists open_tracks($layer_name)] ? "$open_tracks($layer_name) of $reserved_tracks($layer_name)" : "-"}]
    puts $report [format "  %-6s %12d %8.1f%% %12d %12d %16s" $layer_name $obstruction_count($layer_name) \
        [expr {100.0 * $obstruction_area($layer_name) / $block_area}] $signal_shapes($layer_name) $supply_shapes($layer_name) $open]
}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
    if {$obstruction_count($layer_name) == 0} { problem "the abstract has no obstruction on $layer_name" }
}
foreach reserved $rules(reserved) {
    set layer_name [lindex $reserved 0]
    if {$open_tracks($layer_name) < $reserved_tracks($layer_name)} {
        problem "the abstract covers [expr {$reserved_tracks($layer_name) - $open_tracks($layer_name)}] of $reserved_tracks($layer_name) reserved $layer_name tracks"
    }
}

# ---------------------------------------------------------------
# Block supply straps
# ---------------------------------------------------------------
# The top repeats the block's straps, one width and pitch per layer
# with VSS half a pitch after VDD.
foreach layer_name {M8 M9} {
    set vertical [expr {[[$db_tech findLayer $layer_name] getDirection] eq "VERTICAL"}]
    foreach supply {VDD VSS} {
        set centres {}
        set widths {}
        foreach pin $supply_boxes {
            lassign $pin name pin_layer x0 y0 x1 y1
            if {$name ne $supply || $pin_layer ne $layer_name} { continue }
            lappend centres [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
            lappend widths [expr {$vertical ? $x1 - $x0 : $y1 - $y0}]
        }
        set centres [lsort -integer -unique $centres]
        set widths [lsort -integer -unique $widths]
        if {[llength $centres] < 2} { cannot_check "the abstract has fewer than two $supply straps on $layer_name" }
        set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
        for {set i 2} {$i < [llength $centres]} {incr i} {
            if {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]] != $pitch} {
                cannot_check "the $supply straps on $layer_name of the abstract are not evenly spaced"
            }
        }
        set strap($supply) [list [lindex $centres 0] $widths $pitch]
    }
    lassign $strap(VDD) first width pitch
    lassign $strap(VSS) vss_first vss_width vss_pitch
    if {[llength $width] != 1 || $vss_width ne $width || $vss_pitch != $pitch || 2 * (($vss_first - $first) % $pitch) != $pitch} {
        cannot_check "the VDD and VSS straps on $layer_name of the abstract do not alternate evenly"
    }
    set strap_first($layer_name) $first
    set strap_width($layer_name) $width
    set strap_pitch($layer_name) $pitch
}

# ---------------------------------------------------------------
# Top netlist and floorplan
# ---------------------------------------------------------------
# Netlist of the block alone
set top_file $work/chip_trial.v
set channel [open $top_file w]
puts $channel "module chip_trial ();"
puts $channel "  $design u_block ();"
puts $channel "endmodule"
close $channel
read_verilog $top_file
link_design chip_trial
set db_block [ord::get_db_block]

# The block sits on the grid common to the rows, the sites and the
# reserved-track pitch, so that the chip's tracks line up with its own.
# The margin holds one M9 pitch, so that each side carries straps of
# both supplies.
set grid 8.64
set margin [expr {$grid * ceil([um $strap_pitch(M9)] / $grid)}]
set die_w [expr {[um $block_w] + 2 * $margin}]
set die_h [expr {[um $block_h] + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $grid $grid [expr {$die_w - $grid}] [expr {$die_h - $grid}]]
source $::env(TRACKS)

# Block placement
set block_inst [$db_block findInst u_block]
$block_inst setOrient R0
$block_inst setLocation [dbu $margin] [dbu $margin]
$block_inst setPlacementStatus FIRM
set block_box [$block_inst getBBox]
set block_x0 [$block_box xMin]
set block_y0 [$block_box yMin]
set block_x1 [$block_box xMax]
set block_y1 [$block_box yMax]
puts $report ""
puts $report [format "%-30s %.3f x %.3f um, block fixed at (%.3f, %.3f)" "Top die" $die_w $die_h $margin $margin]

# ---------------------------------------------------------------
# Top supply grid
# ---------------------------------------------------------------
# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 straps on the block's lines
set core [$db_block getCoreArea]
define_pdn_grid -name top -voltage_domains CORE -pins {M8 M9} -starts_with POWER
foreach layer_name {M8 M9} {
    if {[[$db_tech findLayer $layer_name] getDirection] eq "VERTICAL"} {
        set start [expr {$block_x0 + $strap_first($layer_name) - [$core xMin]}]
    } else {
        set start [expr {$block_y0 + $strap_first($layer_name) - [$core yMin]}]
    }
    set width $strap_width($layer_name)
    set pitch $strap_pitch($layer_name)
    add_pdn_stripe -grid top -layer $layer_name -width [um $width] -pitch [um $pitch] \
        -spacing [um [expr {$pitch / 2 - $width}]] -offset [um [expr {$start % $pitch}]] -extend_to_boundary
    puts $report [format "%-30s %.3f um wide every %.3f um" "Top straps on $layer_name" [um $width] [um $pitch]]
}
add_pdn_connect -grid top -layers {M8 M9}
pdngen

# pdngen stops its straps 2 um short of every macro pin, those of its
# own net too. Each end of a block strap is therefore joined to the
# top's strap on its line by a piece of the same width.
set top_straps {}
foreach supply {VDD VSS} {
    foreach swire [[$db_block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} { continue }
            dict lappend top_straps "$supply [[$box getTechLayer] getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set pin_ends 0
set joined_ends 0
foreach pin $supply_boxes {
    lassign $pin supply layer_name x0 y0 x1 y1
    if {$layer_name ni {M8 M9}} { continue }
    set layer [$db_tech findLayer $layer_name]
    set swire [lindex [[$db_block findNet $supply] getSWires] 0]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    # Top coordinates across and along the strap
    if {$vertical} {
        lassign [list [expr {$x0 + $block_x0}] [expr {$x1 + $block_x0}] [expr {$y0 + $block_y0}] [expr {$y1 + $block_y0}]] low high start end
    } else {
        lassign [list [expr {$y0 + $block_y0}] [expr {$y1 + $block_y0}] [expr {$x0 + $block_x0}] [expr {$x1 + $block_x0}]] low high start end
    }
    set width [expr {$high - $low}]
    set below ""
    set above ""
    foreach box [expr {[dict exists $top_straps "$supply $layer_name"] ? [dict get $top_straps "$supply $layer_name"] : {}}] {
        lassign $box sx0 sy0 sx1 sy1
        lassign [expr {$vertical ? [list $sx0 $sx1 $sy0 $sy1] : [list $sy0 $sy1 $sx0 $sx1]}] strap_low strap_high strap_start strap_end
        if {$strap_low != $low || $strap_high != $high} { continue }
        if {$strap_end <= $start && ($below eq "" || $strap_end > $below)} { set below $strap_end }
        if {$strap_start >= $end && ($above eq "" || $strap_start < $above)} { set above $strap_start }
    }
    set joints {}
    if {$below ne ""} { lappend joints [list [expr {$below - $width}] [expr {$start + $width}]] }
    if {$above ne ""} { lappend joints [list [expr {$end - $width}] [expr {$above + $width}]] }
    foreach joint $joints {
        lassign $joint from to
        if {$vertical} {
            odb::dbSBox_create $swire $layer $low $from $high $to STRIPE
        } else {
            odb::dbSBox_create $swire $layer $from $low $to $high STRIPE
        }
    }
    incr pin_ends 2
    incr joined_ends [llength $joints]
}
puts $report [format "%-30s %d of %d" "Block strap ends joined" $joined_ends $pin_ends]
if {$pin_ends == 0} { cannot_check "the abstract has no supply strap on M8 or M9" }
if {$joined_ends != $pin_ends} { problem "[expr {$pin_ends - $joined_ends}] of $pin_ends block strap ends have no top strap on their line" }

# ---------------------------------------------------------------
# Signal nets across the block
# ---------------------------------------------------------------
# Row nets run west to east and column nets south to north, with their
# pins spread evenly over the block's height or width.
set row_count 32
set column_count 8
set trial_nets {}
proc add_net {name from_edge to_edge} {
    global db_block trial_nets
    set net [odb::dbNet_create $db_block $name]
    set input [odb::dbBTerm_create $net ${name}_$from_edge]
    $input setIoType INPUT
    set output [odb::dbBTerm_create $net ${name}_$to_edge]
    $output setIoType OUTPUT
    lappend trial_nets $net
}
# Row nets
for {set i 0} {$i < $row_count} {incr i} {
    set name [format row_%02d $i]
    add_net $name west east
    set y [expr {[um $block_y0] + ($i + 0.5) * [um $block_h] / $row_count}]
    place_pin -pin_name ${name}_west -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name ${name}_east -layer M4 -location [list $die_w $y] -force_to_die_boundary
}
# Column nets
for {set i 0} {$i < $column_count} {incr i} {
    set name [format column_%02d $i]
    add_net $name south north
    set x [expr {[um $block_x0] + ($i + 0.5) * [um $block_w] / $column_count}]
    place_pin -pin_name ${name}_south -layer M5 -location [list $x 0] -force_to_die_boundary
    place_pin -pin_name ${name}_north -layer M5 -location [list $x $die_h] -force_to_die_boundary
}
puts $report [format "%-30s %d west to east on M4, %d south to north on M5" "Trial nets" $row_count $column_count]

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
# Global and detailed route
set_routing_layers -signal M2-M7
global_route -verbose -congestion_report_file $work/congestion.rpt
detailed_route -output_drc $work/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]

# DRC count
# The router's report holds one "violation type" line per violation and
# is empty when there is none, so its count must equal the router's own.
set listed 0
if {[file exists $work/route_drc.rpt]} {
    set channel [open $work/route_drc.rpt r]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr listed }
    }
    close $channel
}
if {$listed != $violations} {
    cannot_check "the router counts $violations violations and its report $work/route_drc.rpt lists $listed"
}
puts $report [format "%-30s %d" "Router DRC violations" $violations]
if {$violations > 0} { problem "the router leaves $violations DRC violations" }

# ---------------------------------------------------------------
# Supply connection
# ---------------------------------------------------------------
foreach supply {VDD VSS} {
    set status "connected"
    if {[catch {check_power_grid -net $supply -error_file $work/power_grid_$supply.rpt} message]} {
        set status "not connected ($message)"
        problem "check_power_grid finds $supply $status"
    }
    set iterm [$block_inst findITerm $supply]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply} {
        problem "the block's $supply pin is on no $supply net"
    }
    puts $report [format "%-30s %s" "Top grid $supply" $status]
}

# ---------------------------------------------------------------
# Wires over the block
# ---------------------------------------------------------------
# Every wire piece, patch or via that overlaps the block must lie on a
# reserved track of its layer, M6 along rows and M7 along columns.
# Reserved positions in the top
foreach reserved $rules(reserved) {
    lassign $reserved layer_name axis first step
    set track($layer_name) [list $axis [dbu $first] [dbu $step]]
}
proc on_reserved {layer_name centre} {
    global track block_x0 block_y0
    lassign $track($layer_name) axis first step
    set origin [expr {$axis eq "y" ? $block_y0 : $block_x0}]
    return [expr {($centre - $origin - $first) % $step == 0}]
}
proc over_block {x0 y0 x1 y1} {
    global block_x0 block_y0 block_x1 block_y1
    return [expr {$x1 > $block_x0 && $x0 < $block_x1 && $y1 > $block_y0 && $y0 < $block_y1}]
}

# Pieces and vias of every trial net
foreach layer_name $routing_layers {
    set pieces($layer_name) 0
    set length($layer_name) 0.0
    set off_track($layer_name) 0
}
set vias_over {}
set off_track_vias 0
set crossing {}
set listing [open $work/wires_over_block.rpt w]
foreach net $trial_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        problem "net [$net getName] has no route"
        continue
    }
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
                lassign [$shape getViaXY] x y
                if {![over_block $x $y [expr {$x + 1}] [expr {$y + 1}]]} { continue }
                set cut [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
                dict incr vias_over $cut
                set legal [expr {$cut eq "M6-M7" && [on_reserved M6 $y] && [on_reserved M7 $x]}]
                if {!$legal} { incr off_track_vias }
                puts $listing [format "%-10s via %-6s at (%.3f, %.3f) %s" [$net getName] $cut [um $x] [um $y] \
                    [expr {$legal ? "on reserved tracks" : "OFF"}]]
                continue
            }
            set layer_name [[$shape getTechLayer] getName]
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            if {![over_block $x0 $y0 $x1 $y1]} { continue }
            incr pieces($layer_name)
            set inside_x [expr {min($x1, $block_x1) - max($x0, $block_x0)}]
            set inside_y [expr {min($y1, $block_y1) - max($y0, $block_y0)}]
            set length($layer_name) [expr {$length($layer_name) + [um [expr {max($inside_x, $inside_y)}]]}]
            set legal 0
            if {[info exists track($layer_name)]} {
                if {[lindex $track($layer_name) 0] eq "y"} {
                    set legal [expr {$x1 - $x0 >= $y1 - $y0 && [on_reserved $layer_name [expr {($y0 + $y1) / 2}]]}]
                } else {
                    set legal [expr {$y1 - $y0 >= $x1 - $x0 && [on_reserved $layer_name [expr {($x0 + $x1) / 2}]]}]
                }
            }
            if {!$legal} { incr off_track($layer_name) }
            if {($x0 <= $block_x0 && $x1 >= $block_x1) || ($y0 <= $block_y0 && $y1 >= $block_y1)} {
                dict set crossing [$net getName] 1
            }
            puts $listing [format "%-10s %-3s (%.3f %.3f) (%.3f %.3f) %s" [$net getName] $layer_name \
                [um $x0] [um $y0] [um $x1] [um $y1] [expr {$legal ? "on a reserved track" : "OFF"}]]
        }
    }
}
close $listing

# Counts by layer
puts $report ""
puts $report "Wires over the block"
puts $report [format "  %-8s %8s %12s %12s" Layer Pieces "Length um" "Off track"]
set total_pieces 0
foreach layer_name $routing_layers {
    if {$pieces($layer_name) == 0} { continue }
    incr total_pieces $pieces($layer_name)
    puts $report [format "  %-8s %8d %12.1f %12d" $layer_name $pieces($layer_name) $length($layer_name) $off_track($layer_name)]
    if {$off_track($layer_name) > 0} { problem "$off_track($layer_name) $layer_name pieces over the block are off the reserved tracks" }
}
dict for {cut count} $vias_over {
    puts $report [format "  %-8s %8d %12s %12s" "via $cut" $count - -]
}
if {$off_track_vias > 0} { problem "$off_track_vias vias over the block are off the reserved track crossings" }
if {$total_pieces == 0} { problem "no wire of the trial nets crosses the block" }
puts $report [format "%-30s %d of %d" "Nets across in one piece" [dict size $crossing] [llength $trial_nets]]

# ---------------------------------------------------------------
# Results
# ---------------------------------------------------------------
write_db $work/chip_trial.odb
write_def $work/chip_trial.def

puts $report ""
puts $report "Failed checks: [llength $problems]"
foreach line $problems { puts $report "  $line" }
close $report
if {[llength $problems] > 0} {
    set noun [expr {[llength $problems] == 1 ? "check" : "checks"}]
    puts "chip_trial: FAIL, [llength $problems] failed $noun (see $work/chip_trial.rpt)"
    exit 1
}
puts "chip_trial: PASS, routed over the block with no DRC violation and on reserved tracks only"
