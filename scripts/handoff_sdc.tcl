# ---------------------------------------------------------------
# handoff_sdc.tcl  Self-contained hand-off SDC of one mode
# ---------------------------------------------------------------
# Usage: HANDOFF_NETLIST=final.v HANDOFF_SPEF=final.spef RPU_MODE=func
# RPU_GRADE=rpu HANDOFF_SDC=out.sdc, with the flow's environment.  The
# flow's SDC takes the mode and grade from the environment and the port
# budgets' reference from sign-off's helper.  Here both are resolved on
# the final layout and written in.

proc stage_fail {message} {
    puts "FLOW-ERROR $message"
    exit 1
}

# The reference register is chosen by the same timer as sign-off's, on
# all three corners at once, so that one register serves every corner.
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach lib $::env(LIB_[string toupper $corner]) { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $::env(MACRO_LIB)
}
read_verilog $::env(HANDOFF_NETLIST)
link_design rpu
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
if {[catch {uplevel #0 [list source $::env(SDC)]} message]} { stage_fail "handoff_sdc: $message" }

set mode  $::env(RPU_MODE)
set grade $::env(RPU_GRADE)
foreach name {pix_outside core_outside} {
    if {[llength [set $name]] != 4 || [lindex [set $name] 2] ne "-reference_pin"} {
        stage_fail "handoff_sdc: $name is '[set $name]', expected a clock and a reference pin"
    }
    # Brackets in a register's name are escaped, since get_pins reads a pattern.
    set reference($name) [string map {[ \\[ ] \\]} [get_full_name [lindex [set $name] 3]]]
}

# ---------------------------------------------------------------
# Text of the flow's SDC with the environment written in
# ---------------------------------------------------------------
set channel [open $::env(SDC)]
set text [read $channel]
close $channel

proc replace_once {text old new what} {
    set at [string first $old $text]
    if {$at < 0 || [string first $old $text [expr {$at + 1}]] >= 0} {
        stage_fail "handoff_sdc: the $what block is not found exactly once in $::env(SDC)"
    }
    return [string replace $text $at [expr {$at + [string length $old] - 1}] $new]
}

proc between {text first last what} {
    set start [string first $first $text]
    set end [string first $last $text $start]
    if {$start < 0 || $end < 0} { stage_fail "handoff_sdc: the $what block is not found in $::env(SDC)" }
    return [string range $text $start [expr {$end + [string length $last] - 1}]]
}

set file_name [file tail $::env(HANDOFF_SDC)]
set banner_end [string first "\n\n" $text]
set header "# ---------------------------------------------------------------\n"
append header "# $file_name  Hand-off constraints of $grade, mode $mode\n"
append header "# ---------------------------------------------------------------\n"
append header "# Times in ps, capacitances in fF.  Written from the block's own\n"
append header "# constraints for grade $grade and mode $mode, with the port budgets'\n"
append header "# reference taken from the final layout.  Nothing outside this file\n"
append header "# is read."
set text [string replace $text 0 [expr {$banner_end - 1}] $header]

set choice [between $text "if \{\[info exists SIGNOFF_MODE\]\}" "default  \{ error \"rpu.sdc: unknown grade \$grade\" \}\n\}" "mode and grade"]
set text [replace_once $text $choice \
    "set mode             $mode\nset grade            $grade\nset core_func_period $::core_func_period" "mode and grade"]

set text [replace_once $text \
    "if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n    set_propagated_clock \[all_clocks\]\n\}" \
    "set_propagated_clock \[all_clocks\]" "propagated clock"]

set drivers [between $text "if \{!\[info exists ::env(RPU_SDC_NO_DRIVERS)\]\}" "\n\}" "driving cell"]
set inner [string trim [lindex [split $drivers "\n"] 1]]
set text [replace_once $text $drivers $inner "driving cell"]

set arrival "# The register clock pin named in each budget is clocked at the mean\n"
append arrival "# arrival of its clock's registers in the final layout.\n"
append arrival "set pix_outside  \[list -clock clk_pix  -reference_pin \[get_pins \{$reference(pix_outside)\}\]\]\n"
append arrival "set core_outside \[list -clock clk_core -reference_pin \[get_pins \{$reference(core_outside)\}\]\]"
set text [replace_once $text \
    "source /opt/signoff/sdc.tcl\nset pix_outside  \[at_mean_arrival clk_pix\]\nset core_outside \[at_mean_arrival clk_core\]" \
    $arrival "port reference"]

# ---------------------------------------------------------------
# Nothing may still reach outside the file
# ---------------------------------------------------------------
foreach word {::env /opt/ at_mean_arrival SIGNOFF_ RPU_MODE RPU_GRADE clock_tree_built source} {
    if {[string first $word $text] >= 0} { stage_fail "handoff_sdc: '$word' is left in the hand-off SDC" }
}

set channel [open $::env(HANDOFF_SDC) w]
puts -nonewline $channel $text
close $channel
puts "handoff_sdc: $::env(HANDOFF_SDC) written, references $reference(pix_outside) and $reference(core_outside)"
