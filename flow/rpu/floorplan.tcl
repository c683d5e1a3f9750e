# ---------------------------------------------------------------
# floorplan.tcl  Macro row, pins and regions of rpu
# ---------------------------------------------------------------

set core [$db_block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$db_block getDieArea]
set die_w [um [$die xMax]]
set die_h [um [$die yMax]]
set core_w [expr {$core_x1 - $core_x0}]

# ---------------------------------------------------------------
# Macro row along the north edge
# ---------------------------------------------------------------
# Bank p of sets A and B form a pair, A mirrored (MY) and B unturned (R0),
# with their pin edges facing across the channel of that parity.
set macro_master [[ord::get_db] findMaster $block(macro_master)]
set macro_w [um [$macro_master getWidth]]
set macro_h [um [$macro_master getHeight]]
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $block(macro_master)} { continue }
    if {![regexp {u_sram_([ab])([0-3])\.} [$inst getName] -> set_name bank]} {
        stage_fail "macro [$inst getName] has no set and bank in its name"
    }
    set sram($set_name$bank) $inst
}
if {[array size sram] != 8} { stage_fail "expected 8 macros, found [array size sram]" }

# The pins of an R0 macro lie at x + 0.012 and of an MY macro at
# x + 16.708, so on M5 tracks (0.012 + 0.048 k) the A macros need x = 0.008
# and the B macros x = 0 modulo 0.048. A channel of 14.04 um keeps both.
# Pairs stand 0.088 um apart, the least gap that keeps the tracks and
# the 0.072 um spacing between the macros' M4 obstructions.
set track_pitch 0.048
set back_gap    0.088
set row_w [expr {8 * $macro_w + 4 * $block(macro_channel) + 3 * $back_gap}]
set row_x [expr {$core_x0 + ($core_w - $row_w) / 2.0}]
set row_x [expr {floor($row_x / $track_pitch) * $track_pitch + 0.008}]
set row_y [expr {floor(($core_y1 - $macro_h) / 2.16) * 2.16}]
if {$row_x < $core_x0} { stage_fail "macro row of $row_w um is wider than the core" }

set x $row_x
for {set bank 0} {$bank < 4} {incr bank} {
    place_macro -macro_name [$sram(a$bank) getName] -location [list $x $row_y] -orientation MY -exact
    set channel_x0($bank) [expr {$x + $macro_w}]
    set x [expr {$x + $macro_w + $block(macro_channel)}]
    place_macro -macro_name [$sram(b$bank) getName] -location [list $x $row_y] -orientation R0 -exact
    set channel_x1($bank) $x
    set x [expr {$x + $macro_w + $back_gap}]
}
foreach name [array names sram] { $sram($name) setPlacementStatus FIRM }
puts [format "floorplan: macro row from x %.3f to %.3f, y %.3f" $row_x [expr {$x - $back_gap}] $row_y]

# ---------------------------------------------------------------
# Regions along the data flow
# ---------------------------------------------------------------
# Synthesis keeps the hierarchy in register names only, so each region
# holds the registers of its units and draws their logic along. Other
# cells may be placed in a region too.
# The box shrinks about the centre of its zone until the registers,
# with their padding, fill it to block(region_density), so that their
# logic finds room around it.
proc unit_region {name prefixes x0 y0 x1 y1 {shrink 1} {except {}}} {
    global db_block block
    set members {}
    set area 0.0
    foreach inst [$db_block getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        set excluded 0
        foreach prefix $except {
            if {[string equal -length [string length $prefix] $prefix $inst_name]} { set excluded 1 }
        }
        if {$excluded} { continue }
        foreach prefix $prefixes {
            if {[string equal -length [string length $prefix] $prefix $inst_name]} {
                lappend members $inst
                set master [$inst getMaster]
                set area [expr {$area + [um [$master getHeight]] * ([um [$master getWidth]] + 2 * 0.054)}]
                break
            }
        }
    }
    if {[llength $members] == 0} { stage_fail "region $name: no cells under $prefixes" }
    set zone [expr {($x1 - $x0) * ($y1 - $y0)}]
    set scale [expr {sqrt($area / $block(region_density) / $zone)}]
    if {$shrink eq "height"} {
        set scale [expr {$area / $block(region_density) / $zone}]
        if {$scale < 1.0} {
            set cy [expr {($y0 + $y1) / 2.0}]
            set half_h [expr {$scale * ($y1 - $y0) / 2.0}]
            lassign [list [expr {$cy - $half_h}] [expr {$cy + $half_h}]] y0 y1
        }
    } elseif {$shrink && $scale < 1.0} {
        set cx [expr {($x0 + $x1) / 2.0}]
        set cy [expr {($y0 + $y1) / 2.0}]
        set half_w [expr {$scale * ($x1 - $x0) / 2.0}]
        set half_h [expr {$scale * ($y1 - $y0) / 2.0}]
        lassign [list [expr {$cx - $half_w}] [expr {$cy - $half_h}] [expr {$cx + $half_w}] [expr {$cy + $half_h}]] x0 y0 x1 y1
    }
    set region [odb::dbRegion_create $db_block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    puts [format "floorplan: region %-14s %5d cells in %.1f %.1f %.1f %.1f" $name [llength $members] $x0 $y0 $x1 $y1]
}

set halo      $block(macro_halo)
set row_x1    [expr {$x - $back_gap}]
set west_x1   [expr {$row_x - $halo}]
set east_x0   [expr {$row_x1 + $halo}]
set south_y1  [expr {$row_y - $halo}]
set lane_y1   [expr {$core_y0 + 0.45 * ($south_y1 - $core_y0)}]
set warp_y1   [expr {$core_y0 + 0.8 * ($south_y1 - $core_y0)}]
set lanes_x0  $row_x

# Warp generator in the south-west corner, under the input FIFO and
# ingest. The lanes then take the whole band under the macro row: with
# the warp between them and the west strip, their logic spilled up to
# 70 um west of their registers in the layout of run R07.
unit_region warp {u_warp.} $core_x0 $core_y0 $west_x1 $warp_y1

# Input FIFO and ingest in the west strip above the warp, centred on the
# input pins. The word assembly and write address registers stay free:
# their 256-bit bus reaches all four channels, and from the west edge it
# crowded the horizontal layers under the macro row.
unit_region ingest {u_input_fifo. u_ingest.} $core_x0 $warp_y1 $west_x1 [expr {$core_y1 - ($warp_y1 - $core_y0)}] \
    1 {u_ingest.wr_data_ u_ingest.wr_addr}

# Sampler and Jacobian stage under the middle of the row, over the lanes
unit_region pixel_path {u_sampler. u_jacobian.} $lanes_x0 $lane_y1 $east_x0 $south_y1 height

# Accumulator lanes in a line along the south edge, west to east
set lanes 0
foreach inst [$db_block getInsts] {
    if {[regexp {^u_accumulator\.lanes\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
        set lanes [expr {max($lanes, $lane + 1)}]
    }
}
if {$lanes == 0} { stage_fail "no accumulator lanes found" }
set lane_w [expr {($east_x0 - $lanes_x0) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_x0 [expr {$lanes_x0 + $lane * $lane_w}]
    unit_region lane_$lane [list "u_accumulator.lanes\[$lane\]."] $lane_x0 $core_y0 [expr {$lane_x0 + $lane_w}] $lane_y1
}

# Solver at the east end of the lanes, parallax and output at the east pins
unit_region solver {u_solver.} $east_x0 $core_y0 $core_x1 $south_y1
unit_region output {u_parallax. u_egress.} $east_x0 $south_y1 $core_x1 $core_y1

# Bank selects in the channels beside the read-data pins, leaving the
# rest of each channel to hold buffers
set select_above 24.0
for {set bank 0} {$bank < 4} {incr bank} {
    unit_region bank_select_$bank [list "u_frame_store.u_bank_select_$bank."] \
        $channel_x0($bank) $south_y1 $channel_x1($bank) [expr {$row_y + $select_above}] 0
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------
# Places the ports in the given order along one edge, centred on $centre.
proc place_edge_pins {ports edge centre pitch} {
    global block die_w die_h
    set count [llength $ports]
    set position [expr {$centre - ($count - 1) * $pitch / 2.0}]
    foreach port $ports {
        switch $edge {
            west  { place_pin -pin_name $port -layer $block(pin_layer_h) -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $port -layer $block(pin_layer_h) -location [list $die_w $position] -force_to_die_boundary }
            south { place_pin -pin_name $port -layer $block(pin_layer_v) -location [list $position 0] -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# Places every signal pin where the list has it.
proc place_listed_pins {path} {
    set source [open $path]
    set count 0
    while {[gets $source line] >= 0} {
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} { continue }
        lassign $line port layer x0 y0 x1 y1
        place_pin -pin_name $port -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr count
    }
    close $source
    puts "floorplan: $count pins placed from $path"
}

if {$block(pin_list) ne ""} {
    place_listed_pins $block(pin_list)
    return
}

set mid_y [expr {$die_h / 2.0}]
place_edge_pins [concat [bus s_axis_tdata 32] s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tready] west $mid_y $block(pin_pitch)
place_edge_pins [concat [bus m_axis_tdata 64] m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tready] east $mid_y $block(pin_pitch)

# The pixel domain lies at the west pins, the core domain across the
# die. The clock pins are moved onto their registers' centres after the
# first global placement.
set pix_x [expr {($core_x0 + $west_x1) / 2.0}]
set core_x [expr {$core_x0 + 0.5 * $core_w}]
place_edge_pins {rst_pix_n clk_pix} south $pix_x [expr {4 * $block(pin_pitch)}]
place_edge_pins {clk_core rst_core_n scan_mode scan_en} south $core_x [expr {4 * $block(pin_pitch)}]
for {set chain 0} {$chain < $block(scan_chains)} {incr chain} {
    if {$chain == 0} {
        set x [expr {$pix_x + 8 * $block(pin_pitch)}]
    } else {
        set x [expr {$core_x0 + ($chain - 0.5) * $core_w / ($block(scan_chains) - 1)}]
        if {abs($x - $core_x) < 6 * $block(pin_pitch)} { set x [expr {$x + 8 * $block(pin_pitch)}] }
    }
    place_edge_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $x [expr {2 * $block(pin_pitch)}]
}
