# ---------------------------------------------------------------
# util.tcl  Unit conversion, stage checks and saving
# ---------------------------------------------------------------

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

# Stops the stage with a message that make shows.
proc stage_fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

# ---------------------------------------------------------------
# Macros: placed, fixed, inside the core, on grid, apart
# ---------------------------------------------------------------
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { stage_fail "macro $name is not fixed" }
        if {[$inst getOrient] ni {R0 MY}} { stage_fail "macro $name has orientation [$inst getOrient]" }
        set box [$inst getBBox]
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid != 0} { stage_fail "macro $name is off the manufacturing grid" }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stage_fail "macro $name lies outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                stage_fail "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] == 0} { stage_fail "no macro found" }
    puts "check_macros: [llength $macros] macros legal"
}

# ---------------------------------------------------------------
# Supplies: every supply pin on its net, every net one grid
# ---------------------------------------------------------------
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                if {$open < 10} { puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
                incr open
            }
        }
    }
    if {$open > 0} { stage_fail "$open supply pins are not connected" }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { continue }
        if {[catch {check_power_grid -net [$net getName]} message]} {
            stage_fail "supply net [$net getName] is not one connected grid: $message"
        }
    }
    puts "check_supplies: every supply pin is connected"
}

# ---------------------------------------------------------------
# Constraints: nothing unmatched, every endpoint timed
# ---------------------------------------------------------------
# Object queries of the SDC fail when they match nothing, unless the
# SDC asks for -quiet, so that a stale name stops the stage.
proc read_sdc_strict {path} {
    set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $commands {
        rename $command ::strict_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set result [::strict_COMMAND {*}$args]
            if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
                error "SDC: COMMAND $args matches nothing"
            }
            return $result
        }]
    }
    set failed [catch {uplevel #0 [list read_sdc $path]} message]
    foreach command $commands {
        rename ::$command {}
        rename ::strict_$command ::$command
    }
    if {$failed} { stage_fail $message }
}

proc check_constraints {report} {
    check_setup -verbose -unconstrained_endpoints > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
        stage_fail "$count unconstrained endpoints (see $report)"
    }
    puts "check_constraints: no unconstrained endpoint"
}

# ---------------------------------------------------------------
# Clocks of registers
# ---------------------------------------------------------------
# Returns the clock port behind a clock net, through gates and buffers.
proc clock_root {net} {
    global clock_root_cache
    set start [$net getName]
    if {[info exists clock_root_cache($start)]} { return $clock_root_cache($start) }
    set root ""
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
        }
        if {$root ne ""} { break }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { break }
        set next NULL
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    set clock_root_cache($start) $root
    return $root
}

proc clock_gated {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        if {[[$driver getInst] findITerm GCLK] ne "NULL"} { return 1 }
        set next NULL
        foreach pin {CLK A} {
            set input [[$driver getInst] findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return 0
}

proc flop_root {inst} {
    return [clock_root [[$inst findITerm CLK] getNet]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage takes D straight from a flop of another clock.
proc is_first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set driver [$iterm getInst]
        if {[$driver findITerm CLK] eq "NULL"} { return 0 }
        return [expr {[flop_root $driver] ne [flop_root $inst]}]
    }
    return 0
}

# Clock nets from the clock ports through buffers, inverters and clock
# gates that reach no clock pin of a register or macro: the trunk.
proc clock_trunk_nets {} {
    set block [ord::get_db_block]
    set frontier {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend frontier [$bterm getNet] }
        }
    }
    set trunk {}
    set seen {}
    while {[llength $frontier] > 0} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        set reaches_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set output NULL
            foreach pin {GCLK Y} {
                if {[$inst findITerm $pin] ne "NULL"} { set output [$inst findITerm $pin] }
            }
            if {$output ne "NULL" && ![[$inst getMaster] isBlock]} {
                if {[$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
            } else {
                set reaches_register 1
            }
        }
        if {!$reaches_register} { lappend trunk $net }
    }
    return $trunk
}

# ---------------------------------------------------------------
# Stage results, written under a temporary name first
# ---------------------------------------------------------------
proc save_stage {{netlist 0}} {
    set odb $::env(STAGE_OUT)
    set stem [file rootname $odb]
    file mkdir [file dirname $odb]
    write_def $stem.def.tmp
    if {$netlist} {
        write_verilog $stem.v.tmp
        file rename -force $stem.v.tmp $stem.v
    }
    write_db $odb.tmp
    file rename -force $stem.def.tmp $stem.def
    file rename -force $odb.tmp $odb
}
