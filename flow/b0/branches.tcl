# ---------------------------------------------------------------
# branches.tcl  Clock arrival by branch: ungated, gated, SRAM
# ---------------------------------------------------------------

# A clock pin's branch is named by the first clock gate met on the way
# back to the port, and is ungated when none is met.
proc branch_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc branch_of {pin} {
    global branch_cache
    set path {}
    set branch ungated
    set driver [branch_driver $pin]
    while {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[info exists branch_cache($name)]} {
            set branch $branch_cache($name)
            break
        }
        lappend path $name
        if {[string match "ICG*" [get_property $cell ref_name]]} {
            set branch $name
            break
        }
        set input [get_pins -quiet $name/A]
        if {$input eq ""} { break }
        set driver [branch_driver $input]
    }
    foreach name $path { set branch_cache($name) $branch }
    return $branch
}

# Late arrival at the clock pins of one clock, in ps, as a dict of
# kind and branch to a list of arrivals. Kinds are ungated, gated
# and sram (pins of macro_master).
proc branch_arrivals {clock_name macro_master} {
    global branch_cache
    array unset branch_cache
    set to_ps [expr {[sta::unit_scale time] / 1e-12}]
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} { continue }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match "ICG*" $master]} { continue }
        set branch [branch_of $pin]
        if {$master eq $macro_master} {
            set kind sram
        } elseif {$branch eq "ungated"} {
            set kind ungated
        } else {
            set kind gated
        }
        dict lappend arrivals [list $kind $branch] [expr {$arrival * $to_ps}]
    }
    return $arrivals
}

proc arrival_spread {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted { set sum [expr {$sum + $value}] }
    return [list [llength $sorted] [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]]
}

# Table of the arrivals by kind, then by branch; returns the kinds'
# spreads as a dict, or fails when a kind has no pins.
proc report_branches {arrivals path} {
    set kinds {}
    dict for {key values} $arrivals {
        dict lappend kinds [lindex $key 0] {*}$values
    }
    set out [open $path w]
    puts $out [format "%-8s %6s %8s %8s %8s" kind pins min mean max]
    set all {}
    set summary {}
    foreach kind {ungated gated sram} {
        if {![dict exists $kinds $kind]} {
            close $out
            error "no $kind clock pins"
        }
        set spread [arrival_spread [dict get $kinds $kind]]
        dict set summary $kind $spread
        lappend all {*}[dict get $kinds $kind]
        puts $out [format "%-8s %6d %8.1f %8.1f %8.1f" $kind {*}$spread]
    }
    lassign [arrival_spread $all] count low mean high
    puts $out [format "%-8s %6d %8.1f %8.1f %8.1f   skew %.1f" all $count $low $mean $high [expr {$high - $low}]]
    dict set summary all [list $count $low $mean $high]
    puts $out ""
    puts $out [format "%-8s %-52s %6s %8s %8s %8s" kind branch pins min mean max]
    foreach key [lsort [dict keys $arrivals]] {
        lassign $key kind branch
        puts $out [format "%-8s %-52s %6d %8.1f %8.1f %8.1f" $kind $branch {*}[arrival_spread [dict get $arrivals $key]]]
    }
    close $out
    return $summary
}
