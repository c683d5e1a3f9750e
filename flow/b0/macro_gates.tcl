# ---------------------------------------------------------------
# macro_gates.tcl  SRAM clock gates: find them, check the path
# ---------------------------------------------------------------

# The clock gate that drives a macro's clock pin before the tree is
# built, or NULL for a macro clocked from the tree itself
proc macro_gate_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return NULL }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] findITerm GCLK] ne "NULL"} {
            return [$other getInst]
        }
    }
    return NULL
}

# Each macro's own gate, named by the wrapper that holds both
proc macro_gate_name {macro_name} {
    return [regsub {\.u_macro$} $macro_name {}].u_clock_gate.u_icg
}

# Misses on the path from each macro's clock pin back to its gate.
# Between gate and pin only buffers may stand, the gate's clock must
# come from the ungated tree of the macro's own clock, and with
# required set every macro must have a gate.
proc macro_gate_misses {master pin required} {
    set db_block [ord::get_db_block]
    set misses {}
    set gated 0
    foreach inst [$db_block getInsts] {
        if {[[$inst getMaster] getName] ne $master} { continue }
        set name [$inst getName]
        set gate [$db_block findInst [macro_gate_name $name]]
        if {$gate eq "NULL"} {
            if {$required} { lappend misses "$name has no clock gate [macro_gate_name $name]" }
            continue
        }
        incr gated

        # Back from the pin through buffers
        set net [[$inst findITerm $pin] getNet]
        set buffers 0
        while {1} {
            if {$net eq "NULL"} {
                lappend misses "clock pin of $name is not connected"
                break
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "NULL"} {
                lappend misses "clock pin of $name is reached past its gate, from port [clock_root $net]"
                break
            }
            if {$driver eq $gate} { break }
            set driver_master [[$driver getMaster] getName]
            if {![string match BUF* $driver_master] || $buffers >= 8} {
                lappend misses "clock pin of $name is reached past its gate, from [$driver getName] ($driver_master)"
                break
            }
            incr buffers
            set net [[$driver findITerm A] getNet]
        }

        # The gate's own clock
        set clock_net [[$gate findITerm CLK] getNet]
        if {$clock_net eq "NULL"} {
            lappend misses "clock gate of $name has no clock"
        } elseif {[clock_gated $clock_net]} {
            lappend misses "clock gate of $name is behind another gate"
        } elseif {[clock_root $clock_net] eq ""} {
            lappend misses "clock gate of $name reaches no clock port"
        }
    }
    return [list $gated $misses]
}
