# ---------------------------------------------------------------
# rule_report.tcl  Manufacturability rule report of the final layout
# ---------------------------------------------------------------
# Usage: STAGE_DEF=build/rpu/6_final/rpu.def REPORT=... (with the
# flow's environment) $(PNR_RUN) scripts/rule_report.tcl
# Exits 1 on a violation, and 2 when it cannot check.

if {[catch {
    source $::env(RULES)
    source $::env(FLOW_DIR)/lib/util.tcl
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) { read_lef $lef }
    read_lef $::env(MACRO_LEF)
    read_def $::env(STAGE_DEF)
    set report [open $::env(REPORT).tmp w]
} message]} {
    puts "rule_report: cannot check: $message"
    exit 2
}
set db_block [ord::get_db_block]
set db_tech [ord::get_db_tech]

# A clock wire below the trunk layers counts as pin access when it lies
# within this distance of a pin of its own net.
set access_margin [dbu 1.0]
set listed 50

proc report_line {text} {
    global report
    puts $report $text
}

set layer_index {}
set index 0
foreach layer [$db_tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set layer_index [$layer getName] [incr index] }
}
set trunk_low [dict get $layer_index [lindex $rules(trunk_layers) 0]]
set trunk_high [dict get $layer_index [lindex $rules(trunk_layers) end]]

# Calls $body with layer, x0, y0, x1, y1 for each wire and via pad of a net.
proc foreach_shape {net body} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} { continue }
                    lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach via_box [$box getViaBoxes] {
                    set layer [$via_box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} { continue }
                    lappend shapes [list [$layer getName] [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
                }
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach item $shapes {
        uplevel 1 [list lassign $item layer x0 y0 x1 y1]
        uplevel 1 $body
    }
}

report_line "Manufacturability rule report"
report_line "Layout: $::env(STAGE_DEF)"
report_line "Rules:  $::env(RULES)"
report_line ""

# ---------------------------------------------------------------
# Rule 1: clock trunk on the trunk layers outside pin access
# ---------------------------------------------------------------
# Clock nets are traced from the clock ports through buffers, inverters
# and clock gates. A trunk net reaches no clock pin of a register or
# macro.
set frontier {}
foreach bterm [$db_block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} { continue }
    if {[[$bterm getNet] getSigType] eq "CLOCK"} { lappend frontier [$bterm getNet] }
}
if {[llength $frontier] == 0} {
    foreach name {clk_core clk_pix} {
        set bterm [$db_block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend frontier [$bterm getNet] }
    }
}
set trunk_nets {}
set leaf_nets 0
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
        set master [$inst getMaster]
        set output NULL
        foreach pin {GCLK Y} {
            if {[$inst findITerm $pin] ne "NULL"} { set output [$inst findITerm $pin] }
        }
        if {$output ne "NULL" && ![$master isBlock]} {
            if {[$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
        } else {
            set reaches_register 1
        }
    }
    if {$reaches_register} { incr leaf_nets } else { lappend trunk_nets $net }
}
set trunk_misses {}
set trunk_checked 0
foreach net $trunk_nets {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    set wired 0
    foreach_shape $net {
        set wired 1
        set level [dict get $layer_index $layer]
        if {$level >= $trunk_low && $level <= $trunk_high} { continue }
        set access 0
        foreach box $pins {
            if {$x0 >= [$box xMin] - $access_margin && $x1 <= [$box xMax] + $access_margin &&
                $y0 >= [$box yMin] - $access_margin && $y1 <= [$box yMax] + $access_margin} {
                set access 1
                break
            }
        }
        if {!$access && $level < $trunk_low} {
            lappend trunk_misses [format "%s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] $layer [um $x0] [um $y0] [um $x1] [um $y1]]
        } elseif {$level > $trunk_high} {
            lappend trunk_misses [format "%s %s above the trunk layers" [$net getName] $layer]
        }
    }
    if {$wired} { incr trunk_checked }
}
report_line "1 Clock trunk on $rules(trunk_layers)"
report_line "  Trunk nets: [llength $trunk_nets] ($trunk_checked routed), leaf nets: $leaf_nets"
report_line "  Wires below the trunk layers outside pin access: [llength $trunk_misses]"
foreach line [lrange $trunk_misses 0 $listed] { report_line "    $line" }
if {[llength $trunk_nets] == 0} { lappend trunk_misses "no clock trunk net found" }
if {$trunk_checked < [llength $trunk_nets]} { lappend trunk_misses "[expr {[llength $trunk_nets] - $trunk_checked}] trunk nets without wires" }
report_line ""

# ---------------------------------------------------------------
# Rule 2: no wire on a reserved track
# ---------------------------------------------------------------
set track_misses {}
set track_shapes 0
foreach reserved $rules(reserved) {
    lassign $reserved layer_name axis first step width
    set reserved_layer($layer_name) [list $axis [dbu $first] [dbu $step] [dbu [expr {$width / 2.0}]]]
}
foreach net [$db_block getNets] {
    foreach_shape $net {
        if {![info exists reserved_layer($layer)]} { continue }
        incr track_shapes
        lassign $reserved_layer($layer) axis first step half
        if {$axis eq "y"} { lassign [list $y0 $y1] low high } else { lassign [list $x0 $x1] low high }
        # The nearest reserved track at or above the shape's low edge
        set track [expr {$first + max(0, ($low - $half - $first + $step - 1) / $step) * $step}]
        if {$track - $half < $high} {
            lappend track_misses [format "%s %s (%.3f %.3f) (%.3f %.3f) on the track at %.3f" [$net getName] $layer [um $x0] [um $y0] [um $x1] [um $y1] [um $track]]
        }
    }
}
report_line "2 Reserved tracks, every fifth on [join [array names reserved_layer] { and }]"
report_line "  Shapes checked on those layers: $track_shapes"
report_line "  Shapes on a reserved track: [llength $track_misses]"
foreach line [lrange $track_misses 0 $listed] { report_line "    $line" }
report_line ""

# ---------------------------------------------------------------
# Rule 3: padding of the listed cells
# ---------------------------------------------------------------
set padded_masters {}
foreach name $rules(padded_masters) { dict set padded_masters $name 1 }
set site_width 0
foreach row [$db_block getRows] {
    set site_width [[$row getSite] getWidth]
    break
}
set padding [expr {$rules(padding_sites) * $site_width}]
set rows {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} { continue }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padding_misses {}
set padded_count 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $cells $i] x0 x1 inst
        if {![dict exists $padded_masters [[$inst getMaster] getName]]} { continue }
        incr padded_count
        set left_gap [expr {$i > 0 ? $x0 - [lindex [lindex $cells [expr {$i - 1}]] 1] : $padding}]
        set right_gap [expr {$i < $count - 1 ? [lindex [lindex $cells [expr {$i + 1}]] 0] - $x1 : $padding}]
        if {$left_gap < $padding || $right_gap < $padding} {
            lappend padding_misses [format "%s (%s) at (%.3f %.3f), gaps %.3f and %.3f um" [$inst getName] [[$inst getMaster] getName] [um $x0] [um $y] [um $left_gap] [um $right_gap]]
        }
    }
}
report_line "3 Placement padding of $rules(padding_sites) site on each side"
report_line "  Listed instances: $padded_count"
report_line "  Instances with a neighbour in a padding site: [llength $padding_misses]"
foreach line [lrange $padding_misses 0 $listed] { report_line "    $line" }
if {$padded_count == 0} { lappend padding_misses "no listed instance found" }
report_line ""

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------
set violations [expr {[llength $trunk_misses] + [llength $track_misses] + [llength $padding_misses]}]
report_line [expr {$violations == 0 ? "Result: clean" : "Result: $violations violations"}]
close $report
file rename -force $::env(REPORT).tmp $::env(REPORT)
puts "rule_report: [llength $trunk_misses] trunk, [llength $track_misses] reserved-track and [llength $padding_misses] padding violations, see $::env(REPORT)"
exit [expr {$violations == 0 ? 0 : 1}]
