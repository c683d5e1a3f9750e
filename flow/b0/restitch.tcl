# ---------------------------------------------------------------
# restitch.tcl  B0 scan chains reordered by clock branch
# ---------------------------------------------------------------

# The flops of one chain, scan input first, traced back from the scan
# output through buffers
proc chain_flops {chain} {
    set db_block [ord::get_db_block]
    set net [[$db_block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    for {set steps 0} {$steps < 100000} {incr steps} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { break }
        set inst [$driver getInst]
        if {[$inst findITerm SI] ne "NULL"} {
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SI] getNet]
        } elseif {[$inst findITerm A] ne "NULL"} {
            set net [[$inst findITerm A] getNet]
        } else {
            stage_fail "chain $chain passes [$inst getName], neither flop nor buffer"
        }
        if {$net eq "NULL"} { stage_fail "chain $chain is open at [$inst getName]" }
    }
    return $flops
}

# Serpentine order by location: bands of two rows, alternately left to
# right and right to left
proc serpentine {flops} {
    set band [dbu 0.54]
    set items {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend items [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $items]] { lappend order [lindex $item 2] }
    return $order
}

# Each chain keeps its flops and its ends. Its flops are grouped by the
# clock branch that they sit on (clock gate, or leaf buffer for the
# ungated tree), and the groups follow one another from the latest
# clock arrival to the earliest, so that a shift path between groups
# is launched no earlier than it is captured and needs no hold buffer.
# Returns the number of flops that moved.
proc restitch_chains {first last clock_name} {
    set to_ps [expr {[sta::unit_scale time] / 1e-12}]
    set moved 0
    for {set chain $first} {$chain <= $last} {incr chain} {
        set flops [chain_flops $chain]
        if {[llength $flops] == 0} { stage_fail "chain $chain holds no flops" }
        set groups {}
        foreach inst $flops {
            set pin [get_pins [$inst getName]/CLK]
            set branch [branch_of $pin]
            if {$branch eq "ungated"} {
                set branch [get_full_name [get_cells -of_objects [branch_driver $pin]]]
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq ""} { stage_fail "[$inst getName] has no clock arrival" }
            dict lappend groups $branch [list $inst [expr {$arrival * $to_ps}]]
        }
        set ranked {}
        dict for {branch members} $groups {
            set sum 0.0
            foreach member $members { set sum [expr {$sum + [lindex $member 1]}] }
            lappend ranked [list [expr {$sum / [llength $members]}] $branch]
        }
        set order {}
        foreach item [lsort -real -decreasing -index 0 $ranked] {
            set members {}
            foreach member [dict get $groups [lindex $item 1]] { lappend members [lindex $member 0] }
            lappend order {*}[serpentine $members]
        }

        # No chain ends on a synchronizer's first stage
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![is_first_stage [lindex $order $index]]} { break }
        }
        if {$index < 0} { stage_fail "chain $chain holds only synchronizer first stages" }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        # Stitch: the first flop takes the old first flop's scan input,
        # and the scan output's own path moves to the new last flop
        set source [[[lindex $flops 0] findITerm SI] getNet]
        set tail_path [scan_out_head $chain]
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
        }
        set previous_net $source
        set position 0
        foreach inst $order {
            [$inst findITerm SI] connect $previous_net
            if {$inst ne [lindex $flops $position]} { incr moved }
            set previous_net [[$inst findITerm QN] getNet]
            incr position
        }
        $tail_path disconnect
        $tail_path connect $previous_net
        # The chain as stitched runs from its scan input to its scan
        # output through every flop, in the new order
        set stitched [chain_flops $chain]
        if {[llength $stitched] != [llength $order] || [lindex $stitched 0] ne [lindex $order 0] \
                || [lindex $stitched end] ne [lindex $order end]} {
            stage_fail "chain $chain holds [llength $stitched] of its [llength $order] flops after restitching"
        }
        puts [format "restitch: chain %d, %d flops in %d groups, %.1f to %.1f ps" $chain [llength $order] \
            [llength $ranked] [lindex [lsort -real -index 0 $ranked] 0 0] [lindex [lsort -real -index 0 $ranked] end 0]]
    }
    return $moved
}

# The head of a chain's own path to its scan output: walking back from
# the port, each buffer or inverter whose output net has no other load
# is the chain's alone. Returns the input pin of the earliest such cell,
# or the port itself when its net has other loads. A buffer that also
# drives functional pins stays on the old last flop (R60 moved one with
# its functional loads, and the final netlist failed the bench).
proc scan_out_head {chain} {
    set head [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set net [$head getNet]
    for {set steps 0} {$steps < 16} {incr steps} {
        set loads [llength [$net getBTerms]]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads != 1 || $driver eq "NULL"} { break }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [[$driver getInst] findITerm SI] ne "NULL"} { break }
        set head $input
        set net [$input getNet]
    }
    return $head
}
