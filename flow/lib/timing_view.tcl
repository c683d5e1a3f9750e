# ---------------------------------------------------------------
# timing_view.tcl  Liberty view of the final block, one corner
# ---------------------------------------------------------------

# One corner per session: with several loaded the fast view would take
# the slow clock-to-output. The SDC is read without its driving cells,
# which would otherwise add the port driver's delay to every arc.
set ::env(RPU_SDC_NO_DRIVERS) 1
set clock_tree_built 1
set load_corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/lib/load.tcl
set_propagated_clock [all_clocks]
set stem [file rootname $::env(STAGE_IN)]
read_spef $stem.spef
write_timing_model -library_name $block(top)_$::env(VIEW_CORNER) $stem.lib.tmp

# ---------------------------------------------------------------
# Arcs through the SRAMs
# ---------------------------------------------------------------
# The SRAM has a typical view only, so each arc of the model that an
# SRAM can set is listed in the Liberty header as an estimate. A port's
# arc counts when its timing cone reaches an SRAM pin, and a clock's
# minimum period when its worst path passes through one.
set srams {}
foreach cell [get_cells -filter "ref_name == $block(macro_master)" *] {
    dict set srams [get_full_name $cell] 1
}
if {[dict size $srams] == 0} { stage_fail "timing_view: no $block(macro_master) instance found" }

proc sram_pins {pins} {
    global srams
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash > 0 && [dict exists $srams [string range $name 0 [expr {$slash - 1}]]]} { lappend found $name }
    }
    return $found
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set estimates {}
set port_count 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} { continue }
    incr port_count
    set reached [sram_pins [get_fanout -from $port -endpoints_only -flat]]
    if {[llength $reached] > 0} {
        lappend estimates [format "%-22s setup and hold, to %d SRAM pins (%s)" $name [llength $reached] [lindex $reached 0]]
    }
}
foreach port [all_outputs] {
    set name [get_full_name $port]
    incr port_count
    set reached [sram_pins [get_fanin -to $port -startpoints_only -flat]]
    if {[llength $reached] > 0} {
        lappend estimates [format "%-22s clock to output, from %d SRAM pins (%s)" $name [llength $reached] [lindex $reached 0]]
    }
}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach path_end [find_timing_paths -path_delay max -to $clock -group_path_count 1] {
        set points {}
        foreach point [get_property $path_end points] { lappend points [get_property $point pin] }
        set reached [sram_pins $points]
        if {[llength $reached] > 0} {
            lappend estimates [format "%-22s minimum period, worst path through %s" $name [lindex $reached 0]]
        }
    }
}

# Header comment after the library line
set channel [open $stem.lib.tmp]
set text [read $channel]
close $channel
set library_line [regexp -indices -inline {library\s*\([^)]*\)\s*\{\n} $text]
if {[llength $library_line] == 0} { stage_fail "timing_view: no library group in $stem.lib.tmp" }
set insert_at [expr {[lindex $library_line 0 1] + 1}]
set comment "  /*\n"
append comment "   * SRAM estimates: the $block(macro_master) view is typical only, so the arcs\n"
append comment "   * below, which an SRAM can set, are estimates at this corner. They were\n"
append comment "   * found from the timing graph over $port_count ports and [llength [all_clocks]] clocks.\n"
foreach line $estimates { append comment "   *   $line\n" }
if {[llength $estimates] == 0} { append comment "   *   none\n" }
append comment "   */\n"
set text "[string range $text 0 [expr {$insert_at - 1}]]$comment[string range $text $insert_at end]"
set channel [open $stem.lib.tmp w]
puts -nonewline $channel $text
close $channel
puts "timing_view: [llength $estimates] arcs marked as SRAM estimates"
file rename -force $stem.lib.tmp ${stem}_$::env(VIEW_CORNER).lib
