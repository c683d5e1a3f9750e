# ---------------------------------------------------------------
# spare_check.tcl  Spare islands complete, tied, isolated, in reach
# ---------------------------------------------------------------
# Usage: STAGE_DEF=build/rpu/7_eco/rpu.def [SPARE_USED=spares_used.txt]
# (with the flow's environment) $(PNR_RUN) scripts/spare_check.tcl
# Exits 1 on any miss, and 2 when it cannot check. After a metal-only
# change, SPARE_USED lists each spare pin that the change put on a
# functional net, and only those pins are taken off the rules below.

if {[catch {
    source $::env(BLOCK_DIR)/setup.tcl
    source $::env(FLOW_DIR)/lib/util.tcl
    source $::env(FLOW_DIR)/lib/spare_grid.tcl
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) { read_lef $lef }
    read_lef $::env(MACRO_LEF)
    read_def $::env(STAGE_DEF)
    set islands [spare_islands]
} message]} {
    puts "spare_check: cannot check: $message"
    exit 2
}
set db_block [ord::get_db_block]
set misses 0
set reach $block(spare_reach)

# Spare pins of a metal-only change: instance, pin, net
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    if {[catch {open $::env(SPARE_USED)} handle]} {
        puts "spare_check: cannot check: $handle"
        exit 2
    }
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} { continue }
        if {[llength $line] != 3} {
            puts "spare_check: cannot check: unreadable line '$line' in $::env(SPARE_USED)"
            exit 2
        }
        lassign $line inst_name pin net_name
        dict set used $inst_name $pin $net_name
    }
    close $handle
    if {[dict size $used] == 0} {
        puts "spare_check: cannot check: $::env(SPARE_USED) lists no spare"
        exit 2
    }
}

proc miss {message} {
    global misses
    incr misses
    if {$misses <= 40} { puts "MISS  $message" }
}

proc pass {message} {
    puts "ok    $message"
}

# ---------------------------------------------------------------
# Net tracing through buffers
# ---------------------------------------------------------------
# A buffer here is any cell with one signal input and one output, as
# the scan_en tree and hold repair insert them.
proc is_buffer {inst} {
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {$inputs == 1 && $outputs == 1 && [[$inst getMaster] findMTerm A] ne "NULL"}]
}

# The source of a net behind buffers: port:NAME, INSTANCE/PIN or {}
proc source_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The loads of a net beyond buffers, as port:NAME or INSTANCE/PIN
proc loads_of {net} {
    set loads {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend loads "port:[$bterm getName]" }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} { continue }
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    set output [$inst findITerm Y]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                } else {
                    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set frontier $next
    }
    return $loads
}

# ---------------------------------------------------------------
# Spares by island
# ---------------------------------------------------------------
set prefix $block(spare_prefix)
foreach inst [$db_block getInsts] {
    set name [$inst getName]
    if {![string match "$prefix*" $name]} { continue }
    if {![regexp "^${prefix}(\[a-z0-9\]+)_\[0-9\]+_" $name -> island]} {
        miss "spare $name has no island in its name"
        continue
    }
    lappend members($island) $inst
}

set spare_count 0
set used_pins 0
set tie_count 0
set spare_area 0.0
set centres {}
set expected {}
foreach island $islands {
    lassign $island name x y masters clock
    lappend expected $name
    if {![info exists members($name)]} {
        miss "island $name at [format %.1f $x] [format %.1f $y] has no cells"
        continue
    }

    # Mix
    set found {}
    set ties {}
    set x0 1e9
    set y0 1e9
    set x1 -1e9
    set y1 -1e9
    foreach inst $members($name) {
        set master [[$inst getMaster] getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            miss "spare [$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [um [$box xMin]])}]
        set y0 [expr {min($y0, [um [$box yMin]])}]
        set x1 [expr {max($x1, [um [$box xMax]])}]
        set y1 [expr {max($y1, [um [$box yMax]])}]
        set spare_area [expr {$spare_area + [um [$box dx]] * [um [$box dy]]}]
        if {$master eq $block(spare_tie)} {
            lappend ties $inst
        } else {
            lappend found $master
        }
    }
    set want [lsort $masters]
    set have [lsort $found]
    if {$want ne $have} {
        foreach master [lsort -unique $want] {
            set lacking [expr {[llength [lsearch -all $want $master]] - [llength [lsearch -all $have $master]]}]
            if {$lacking > 0} { miss "island $name lacks $lacking $master" }
        }
        foreach master [lsort -unique $have] {
            set extra [expr {[llength [lsearch -all $have $master]] - [llength [lsearch -all $want $master]]}]
            if {$extra > 0} { miss "island $name holds $extra $master beyond its mix" }
        }
    }
    if {[llength $ties] == 0} { miss "island $name has no tie cell" }
    set island_x [expr {($x0 + $x1) / 2.0}]
    set island_y [expr {($y0 + $y1) / 2.0}]
    lappend centres [list $name $island_x $island_y]
    incr tie_count [llength $ties]

    # Tie outputs reach only this island's spare inputs, within the fanout
    foreach tie $ties {
        set output ""
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
        if {$net eq "NULL"} {
            miss "tie [$tie getName] drives nothing"
            continue
        }
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $block(spare_tie_fanout)} { miss "tie [$tie getName] drives $loads inputs, over $block(spare_tie_fanout)" }
        if {[llength [$net getBTerms]] > 0} { miss "tie [$tie getName] drives a port" }
        foreach iterm [$net getITerms] {
            if {$iterm eq $output} { continue }
            if {![string match "${prefix}${name}_*" [[$iterm getInst] getName]]} {
                miss "tie [$tie getName] drives [[$iterm getInst] getName], outside its island"
            }
        }
    }

    # Inputs and outputs of each spare
    foreach inst $members($name) {
        set master [$inst getMaster]
        if {[$master getName] eq $block(spare_tie)} { continue }
        incr spare_count
        set spare [$inst getName]
        set is_flop [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
            set pin [$mterm getName]
            set net [$iterm getNet]
            if {[dict exists $used $spare $pin]} {
                set listed [dict get $used $spare $pin]
                set actual [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
                if {$actual ne $listed} {
                    miss "pin $pin of $spare is on $actual, not on its listed net $listed"
                } else {
                    incr used_pins
                }
                continue
            }
            if {[$mterm getIoType] eq "INPUT"} {
                if {$net eq "NULL"} {
                    miss "input $pin of $spare is floating"
                    continue
                }
                set source [source_of $net]
                if {$is_flop && $pin eq "CLK"} {
                    set root [clock_root $net]
                    if {$root ne $clock} { miss "clock of $spare comes from '$root', not $clock" }
                    if {[clock_gated $net]} { miss "clock of $spare is gated" }
                } elseif {$is_flop && $pin eq "SE"} {
                    if {$source ne "port:scan_en"} { miss "SE of $spare comes from '$source', not scan_en" }
                } elseif {$is_flop && $pin eq "SI"} {
                    if {![regexp {^port:scan_in\[\d+\]$} $source] && ![regexp {/(QN|Q)$} $source]} {
                        miss "SI of $spare comes from '$source', not a chain"
                    }
                } else {
                    set driver [$db_block findInst [lindex [split $source /] 0]]
                    if {$driver eq "NULL" || [lsearch -exact $ties $driver] < 0} {
                        miss "input $pin of $spare is not tied in its island ('$source')"
                    }
                }
            } elseif {$net ne "NULL"} {
                if {$is_flop} {
                    foreach load [loads_of $net] {
                        if {![regexp {^port:scan_out\[\d+\]$} $load] && ![regexp {/(SI|D)$} $load]} {
                            miss "output $pin of $spare reaches $load, off the scan chain"
                        } elseif {[regexp {/D$} $load] && ![string match "scan_lockup_*" $load]} {
                            miss "output $pin of $spare reaches $load, off the scan chain"
                        }
                    }
                } else {
                    set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                    if {$others > 0} { miss "output $pin of $spare drives net [$net getName]" }
                }
            }
        }
    }
}
foreach island [array names members] {
    if {$island ni $expected} { miss "island $island is not in the spare plan" }
}
if {$spare_count == 0} {
    puts "spare_check: cannot check: no spare cells in $::env(STAGE_DEF)"
    exit 2
}
pass [format "%d islands, %d spares and %d ties, %.1f um2" [llength $centres] $spare_count $tie_count $spare_area]

# Every listed pin exists and was found on its net
set listed_pins 0
dict for {inst_name pins} $used {
    set inst [$db_block findInst $inst_name]
    if {$inst eq "NULL" || ![string match "$prefix*" $inst_name]} {
        miss "listed spare $inst_name is not a spare of this layout"
        continue
    }
    dict for {pin net_name} $pins {
        incr listed_pins
        if {[$inst findITerm $pin] eq "NULL"} { miss "listed pin $pin of $inst_name does not exist" }
    }
}
if {[dict size $used] > 0 && $used_pins == $listed_pins} {
    pass "$used_pins pins of [dict size $used] used spares on their listed nets"
}

# ---------------------------------------------------------------
# Reach: every standard cell within block(spare_reach) of an island
# ---------------------------------------------------------------
set worst 0.0
set worst_cell ""
set cells 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match "$prefix*" [$inst getName]]} { continue }
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest 1e9
    foreach centre $centres {
        lassign $centre name island_x island_y
        set distance [expr {abs($x - $island_x) + abs($y - $island_y)}]
        if {$distance < $nearest} { set nearest $distance }
    }
    incr cells
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
    if {$nearest > $reach} { miss [format "cell %s lies %.1f um from the nearest island" [$inst getName] $nearest] }
}
if {$worst <= $reach} {
    pass [format "%d standard cells within %.1f um of an island, farthest %s at %.1f um" $cells $reach $worst_cell $worst]
}

if {$misses > 0} {
    puts "spare_check: $misses misses"
    exit 1
}
puts "spare_check: every island complete, tied and within reach"
exit 0
