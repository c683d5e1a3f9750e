# ---------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location, scan_en buffer tree
# ---------------------------------------------------------------

# Orders flops up one half of their span and down the other, in bands
# of two rows taken alternately left to right and right to left.
proc chain_order {flops} {
    set band [dbu 0.54]
    set xs {}
    foreach inst $flops { lappend xs [lindex [centre $inst] 0] }
    set xs [lsort -integer $xs]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set up {}
    set down {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        if {$x < $middle} {
            lappend up [list $row $key $inst]
        } else {
            lappend down [list [expr {-$row}] [expr {-$key}] $inst]
        }
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $up]] { lappend order [lindex $item 2] }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $down]] { lappend order [lindex $item 2] }
    return $order
}

# ---------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------
set pix_flops {}
set core_flops {}
foreach inst [$db_block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} { continue }
    set root [flop_root $inst]
    if {$root eq $block(scan_pix_clock)} {
        lappend pix_flops $inst
    } elseif {$root ne ""} {
        lappend core_flops $inst
    } else {
        stage_fail "scan flop [$inst getName] has no clock port"
    }
}
set core_chains [expr {$block(scan_chains) - 1}]
puts "scan_stitch: [llength $pix_flops] flops on $block(scan_pix_clock), [llength $core_flops] on other clocks"

# ---------------------------------------------------------------
# Chains: 0 on the pixel clock, the rest in strips west to east
# ---------------------------------------------------------------
set chains(0) [chain_order $pix_flops]
set by_x {}
foreach inst $core_flops { lappend by_x [list [lindex [centre $inst] 0] $inst] }
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    set first [expr {($chain - 1) * $total / $core_chains}]
    set last [expr {$chain * $total / $core_chains - 1}]
    set strip {}
    foreach item [lrange $by_x $first $last] { lappend strip [lindex $item 1] }
    set chains($chain) [chain_order $strip]
}

# No chain ends on a synchronizer's first stage: the last flop that is
# not one moves to the end.
for {set chain 0} {$chain < $block(scan_chains)} {incr chain} {
    set order $chains($chain)
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $order $index]]} { break }
    }
    if {$index < 0} { stage_fail "chain $chain holds only synchronizer first stages" }
    set chains($chain) [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# ---------------------------------------------------------------
# Stitch, with a lockup latch where the clock changes
# ---------------------------------------------------------------
set lockup_master [[ord::get_db] findMaster $block(lockup_master)]
set lockups 0
for {set chain 0} {$chain < $block(scan_chains)} {incr chain} {
    set order $chains($chain)
    set scan_in [$db_block findBTerm "scan_in\[$chain\]"]
    set scan_out [$db_block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { stage_fail "no scan ports for chain $chain" }
    set previous ""
    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $db_block "scan_in\[$chain\]"]
        $scan_in connect $source
    }
    foreach inst $order {
        if {$previous ne "" && [flop_root $previous] ne [flop_root $inst]} {
            set latch [odb::dbInst_create $db_block $lockup_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set source [odb::dbNet_create $db_block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $source
            lassign [centre $inst] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $db_block "scan_[$inst getId]_qn"]
            [$inst findITerm QN] connect $source
        }
        set previous $inst
    }

    # The scan output leaves its tie cell for the last flop.
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $source

    # Scan pins under the ends of their chain, unless the pins come from a list
    set first_x [um [lindex [centre [lindex $order 0]] 0]]
    set last_x [um [lindex [centre [lindex $order end]] 0]]
    if {abs($first_x - $last_x) < 2 * $block(pin_pitch)} { set last_x [expr {$first_x + 2 * $block(pin_pitch)}] }
    if {$block(pin_list) eq ""} {
        place_pin -pin_name "scan_in\[$chain\]" -layer $block(pin_layer_v) -location [list $first_x 0] -force_to_die_boundary
        place_pin -pin_name "scan_out\[$chain\]" -layer $block(pin_layer_v) -location [list $last_x 0] -force_to_die_boundary
    }
    puts "scan_stitch: chain $chain, [llength $order] flops, in at x $first_x, out at x $last_x"
}
puts "scan_stitch: $lockups lockup latches"

# ---------------------------------------------------------------
# scan_en buffer tree
# ---------------------------------------------------------------
# Splits the loads at the median of their longer side until each group
# fits one buffer, then buffers the buffers' inputs the same way.
proc split_loads {loads fanout} {
    if {[llength $loads] <= $fanout} { return [list $loads] }
    set xs {}
    set ys {}
    foreach load $loads {
        lassign [lindex $load 1] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{index a b} {
        expr {[lindex [lindex $a 1] $index] - [lindex [lindex $b 1] $index]}
    }} $index] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] [split_loads [lrange $sorted $half end] $fanout]]
}

set scan_en_net [[$db_block findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster $block(scan_en_buffer)]
set loads {}
foreach iterm [$scan_en_net getITerms] {
    lappend loads [list $iterm [centre [$iterm getInst]]]
}
set level 0
set buffers 0
set tree_cells {}
while {[llength $loads] > $block(scan_en_fanout)} {
    set next {}
    foreach group [split_loads $loads $block(scan_en_fanout)] {
        set buffer [odb::dbInst_create $db_block $buffer_master "scan_en_buffer_${level}_$buffers"]
        set net [odb::dbNet_create $db_block "scan_en_${level}_$buffers"]
        lappend tree_cells $buffer
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
            lassign [lindex $load 1] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set input [$buffer findITerm A]
        $input connect $scan_en_net
        lappend next [list $input [list $x $y]]
        incr buffers
    }
    set loads $next
    incr level
}
global_connect

# The functional constraints hold scan_en constant, so later repairs
# would shrink the tree's buffers to the smallest size and leave the
# shift mode with slow edges. The buffers are kept as built, while the
# nets stay open to the hold buffers of the shift mode.
foreach cell $tree_cells { $cell setDoNotTouch 1 }
puts "scan_stitch: scan_en tree of $buffers buffers in $level levels"
