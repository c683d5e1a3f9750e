# ---------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan plan
# ---------------------------------------------------------------
# Usage: STAGE_DEF=build/rpu/3_place/rpu.def (with the flow's
# environment) $(PNR_RUN) scripts/check_floorplan.tcl
# Exits 1 on any miss, and 2 when it cannot check.

if {[catch {
    source $::env(BLOCK_DIR)/setup.tcl
    source $::env(FLOW_DIR)/lib/util.tcl
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) { read_lef $lef }
    read_lef $::env(MACRO_LEF)
    read_def $::env(STAGE_DEF)
} message]} {
    puts "check_floorplan: cannot check: $message"
    exit 2
}
set db_block [ord::get_db_block]
set misses 0

proc miss {message} {
    global misses
    puts "MISS  $message"
    incr misses
}

proc pass {message} {
    puts "ok    $message"
}

set die [$db_block getDieArea]
set core [$db_block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------
set ratio [expr {$die_w / $die_h}]
if {abs($ratio - $block(aspect)) > 0.02 * $block(aspect)} {
    miss [format "outline %.2f x %.2f um is %.3f:1, not %.1f:1 west to east" $die_w $die_h $ratio $block(aspect)]
} else {
    pass [format "outline %.2f x %.2f um, %.3f:1" $die_w $die_h $ratio]
}

# ---------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------
# Before placement the scan flops count at the area of the plain flops
# that synthesis gave, so the figure is the one the core was sized by.
set placed 0
set unplaced 0
set area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} { continue }
    if {[$inst isPlaced]} { incr placed } else { incr unplaced }
    set name [$master getName]
    if {[string match "$block(scan_flop_to)*" $name]} {
        set flavour [string range $name [string length $block(scan_flop_to)] end]
        set plain [[ord::get_db] findMaster [string map {* ""} $block(scan_flop_from)]$flavour]
        if {$plain ne "NULL"} { set master $plain }
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$area / $core_area}]
set start [expr {$unplaced > $placed}]
if {$start} {
    if {abs($utilization - $block(utilization)) > 0.01} {
        miss [format "starting utilization %.1f%%, not %.0f%%" [expr {100 * $utilization}] [expr {100 * $block(utilization)}]]
    } else {
        pass [format "starting utilization %.1f%%" [expr {100 * $utilization}]]
    }
} else {
    pass [format "utilization after placement %.1f%% (counted with plain flops)" [expr {100 * $utilization}]]
}

# ---------------------------------------------------------------
# Macros: one row along the north edge, facing pairs
# ---------------------------------------------------------------
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $block(macro_master)} { continue }
    if {![regexp {u_sram_([ab])([0-3])\.} [$inst getName] -> set_name bank]} {
        miss "macro [$inst getName] is no frame-store bank"
        continue
    }
    set sram($set_name$bank) $inst
}
if {[array size sram] != 8} {
    miss "[array size sram] frame-store macros, not 8"
} else {
    set row_y [[$sram(a0) getBBox] yMin]
    set top_gap [um [expr {[$core yMax] - [[$sram(a0) getBBox] yMax]}]]
    if {$top_gap > 2.16} { miss [format "macro row stands %.2f um below the north core edge" $top_gap] }
    for {set bank 0} {$bank < 4} {incr bank} {
        set a $sram(a$bank)
        set b $sram(b$bank)
        foreach inst [list $a $b] expected {MY R0} {
            if {[$inst getOrient] ne $expected} { miss "[$inst getName] is [$inst getOrient], not $expected" }
            if {[[$inst getBBox] yMin] != $row_y} { miss "[$inst getName] is out of the row" }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { miss "[$inst getName] is not fixed" }
        }
        set channel [um [expr {[[$b getBBox] xMin] - [[$a getBBox] xMax]}]]
        if {$channel < $block(macro_channel) - 0.001} {
            miss [format "channel %d is %.3f um, under %.2f" $bank $channel $block(macro_channel)]
        }
        if {$bank < 3} {
            set back [um [expr {[[$sram(a[expr {$bank + 1}]) getBBox] xMin] - [[$b getBBox] xMax]}]]
            if {$back < 0 || $back > 0.1} { miss [format "pairs %d and %d are %.3f um apart, not back to back" $bank [expr {$bank + 1}] $back] }
        }
        set channel_box($bank) [list [[$a getBBox] xMax] [[$b getBBox] xMin]]
    }
    pass "macro row checked: orientation, row, channels, pairs"
}

# ---------------------------------------------------------------
# Keep-outs: no row and no cell within the halo of a macro
# ---------------------------------------------------------------
set halo [dbu $block(macro_halo)]
set keepout_misses 0
foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$db_block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            incr keepout_misses
        }
    }
}
if {$keepout_misses > 0} { miss "$keepout_misses rows reach into a macro halo" } else { pass "no row within $block(macro_halo) um of a macro" }

# ---------------------------------------------------------------
# Pin sides
# ---------------------------------------------------------------
set side_misses 0
foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    switch -glob $name {
        s_axis_* { set side west }
        m_axis_* { set side east }
        default  { set side south }
    }
    set box [$bterm getBBox]
    switch $side {
        west  { set on [expr {[$box xMin] == [$die xMin]}] }
        east  { set on [expr {[$box xMax] == [$die xMax]}] }
        south { set on [expr {[$box yMin] == [$die yMin]}] }
    }
    if {!$on} {
        miss "pin $name is not on the $side edge"
        incr side_misses
    }
}
if {$side_misses == 0} { pass "pins on their edges: s_axis_* west, m_axis_* east, the rest south" }

# ---------------------------------------------------------------
# Scan chains and clock pins
# ---------------------------------------------------------------
if {!$start} {
    set scan_flops 0
    foreach inst [$db_block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
            incr scan_flops
            set root [flop_root $inst]
            lassign [centre $inst] x y
            lappend domain_x($root) $x
        }
    }

    # Clock pins at the centre of their registers, within a tenth of the die
    foreach clock {clk_core clk_pix} {
        if {![info exists domain_x($clock)]} {
            miss "no scan flop on $clock"
            continue
        }
        set sum 0
        foreach x $domain_x($clock) { incr sum $x }
        set centre_x [um [expr {$sum / [llength $domain_x($clock)]}]]
        set pin_box [[$db_block findBTerm $clock] getBBox]
        set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        if {abs($pin_x - $centre_x) > 0.1 * $die_w} {
            miss [format "%s pin at x %.1f, its registers' centre at x %.1f" $clock $pin_x $centre_x]
        } else {
            pass [format "%s pin at x %.1f, its registers' centre at x %.1f" $clock $pin_x $centre_x]
        }
    }

    # Each chain is traced back from its scan output to its scan input,
    # through SI of the flops and the buffers, inverters and lockup
    # latches on the way, since each net has one driver.
    set chained 0
    for {set chain 0} {$chain < $block(scan_chains)} {incr chain} {
        set net [[$db_block findBTerm "scan_out\[$chain\]"] getNet]
        set length 0
        set last ""
        set roots {}
        set start "none"
        while {$net ne "NULL" && $length <= 100000} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL"} {
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "INPUT"} { set start [$bterm getName] }
                }
                break
            }
            if {[$driver findITerm SI] ne "NULL"} {
                incr length
                if {$last eq ""} { set last $driver }
                set root [flop_root $driver]
                if {$root ni $roots} { lappend roots $root }
                set net [[$driver findITerm SI] getNet]
            } elseif {[$driver findITerm A] ne "NULL" && [$driver findITerm B] eq "NULL"} {
                set net [[$driver findITerm A] getNet]
            } elseif {[$driver findITerm D] ne "NULL" && [$driver findITerm Q] ne "NULL"} {
                set net [[$driver findITerm D] getNet]
            } else {
                set start "[$driver getName] ([[$driver getMaster] getName])"
                break
            }
        }
        if {$start ne "scan_in\[$chain\]"} {
            miss "chain $chain starts at $start after $length flops, not at scan_in\[$chain\]"
        }
        set expected [expr {$chain == 0 ? $block(scan_pix_clock) : "clk_core"}]
        if {$roots ne [list $expected]} { miss "chain $chain holds flops of $roots, not $expected alone" }
        if {$last ne "" && [is_first_stage $last]} { miss "chain $chain ends on a synchronizer's first stage" }
        set lengths($chain) $length
        incr chained $length
        puts "      chain $chain: $length flops on $roots"
    }
    if {$chained != $scan_flops} { miss "$chained flops in chains, $scan_flops scan flops" }
    set core_lengths {}
    for {set chain 1} {$chain < $block(scan_chains)} {incr chain} { lappend core_lengths $lengths($chain) }
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    if {$shortest == 0 || ($longest - $shortest) > 0.1 * $shortest} {
        miss "chains 1 to 7 hold $shortest to $longest flops, beyond 10%"
    } else {
        pass "chains 1 to 7 hold $shortest to $longest flops"
    }
    if {$lengths(0) != [llength $domain_x($block(scan_pix_clock))]} {
        miss "chain 0 holds $lengths(0) of the [llength $domain_x($block(scan_pix_clock))] $block(scan_pix_clock) scan flops"
    }
}

# ---------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------
set tech [ord::get_db_tech]
set order {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { lappend order [$layer getName] }
}
lassign [split $block(signal_layers) -] low high
if {[lsearch $order $low] < [lsearch $order M1] || [lsearch $order $high] > [lsearch $order M7]} {
    miss "signal layers $block(signal_layers) reach beyond M1 to M7"
}
lassign [split $block(trunk_layers) -] low high
if {[lsearch $order $low] < [lsearch $order M5] || [lsearch $order $high] > [lsearch $order M7]} {
    miss "clock trunk layers $block(trunk_layers) reach beyond M5 to M7"
}
set power_layers {}
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN}} { continue }
            set layer [[$box getTechLayer] getName]
            if {$layer ni $power_layers} { lappend power_layers $layer }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M8 M9}} { miss "supply pin of [$net getName] on $layer, not M8 or M9" }
            }
        }
    }
}
foreach layer {M8 M9} {
    if {$layer ni $power_layers} { miss "no supply strap on $layer" }
}
foreach layer {M6 M7} {
    if {$layer in $power_layers} { miss "supply strap on $layer, which holds reserved tracks" }
}
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[lsearch $order $layer] > [lsearch $order M7]} { miss "pin [$bterm getName] on $layer" }
        }
    }
}
pass "supply straps on [lsort $power_layers], signals and clocks on $block(signal_layers)"

if {$misses > 0} {
    puts "check_floorplan: $misses misses in $::env(STAGE_DEF)"
    exit 1
}
puts "check_floorplan: $::env(STAGE_DEF) holds to the floorplan and scan plan"
exit 0
