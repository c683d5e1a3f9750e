# ---------------------------------------------------------------
# power_modes.tcl  Power of one mode at its own clock periods
# ---------------------------------------------------------------
# Runs scripts/power_share.tcl on the mode's activity and constraints,
# then writes POWER_SUMMARY. Exits 2 when it cannot report.

foreach name {POWER_CORE_PERIOD_PS POWER_PIX_PERIOD_PS POWER_SUMMARY} {
    if {![info exists ::env($name)]} {
        puts "power_modes: cannot report: $name is not set"
        exit 2
    }
}
source [file join [file dirname [info script]] power_share.tcl]

proc give_up {message} {
    puts "power_modes: cannot report: $message"
    exit 2
}

# ---------------------------------------------------------------
# Clock periods of the constraints
# ---------------------------------------------------------------
set summary {}
foreach {clock expected} [list clk_core $::env(POWER_CORE_PERIOD_PS) clk_pix $::env(POWER_PIX_PERIOD_PS)] {
    set period [get_property [get_clocks $clock] period]
    if {abs($period - $expected) > 0.001 * $expected} {
        give_up "the constraints give $clock [format %.1f $period] ps, the mode runs it at $expected ps"
    }
    lappend summary "clock $clock [format %.1f $period]"
}

# ---------------------------------------------------------------
# Clock ports in the activity
# ---------------------------------------------------------------
# An activity of another mode, or one without toggles, still annotates
# every pin, so each clock port must toggle at the mode's period.
foreach {clock expected} [list clk_core $::env(POWER_CORE_PERIOD_PS) clk_pix $::env(POWER_PIX_PERIOD_PS)] {
    if {![dict exists $activity $clock]} { give_up "$clock is not in the activity" }
    set toggles [lindex [dict get $activity $clock] 0]
    if {$toggles == 0} { give_up "$clock does not toggle in the activity, the mode runs it at $expected ps" }
    set measured [expr {2e12 * $seconds / $toggles}]
    if {abs($toggles - 2e12 * $seconds / $expected) > max(2, 0.002 * $toggles)} {
        give_up "$clock runs at [format %.1f $measured] ps in the activity, the mode runs it at $expected ps"
    }
}

# ---------------------------------------------------------------
# Clock pins against the activity
# ---------------------------------------------------------------
# A pin that the clock reaches through buffers alone takes its rate from
# the constraints and not from the activity that power_share.tcl set, so
# every clock pin is held to its net's toggle rate in the activity.
# power_share.tcl leaves the activity by net in activity and the window
# in seconds.
set checked 0
set from_constraints 0
set from_activity 0
set differing {}
foreach pin [concat [get_pins */CLK] [get_pins */clk]] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { continue }
    set name [string map {\\ ""} [get_full_name $net]]
    if {![dict exists $activity $name]} { give_up "net $name of clock pin [get_full_name $pin] has no activity" }
    set expected [expr {[lindex [dict get $activity $name] 0] / $seconds}]
    lassign [get_property $pin activity] density duty origin
    incr checked
    if {$origin eq "clock"} { incr from_constraints } elseif {$origin eq "user"} { incr from_activity }
    if {abs($density - $expected) > 0.01 * max($expected, 1.0)} {
        lappend differing "[get_full_name $pin] $origin [format %.4g $density] against [format %.4g $expected]"
    }
}
if {$checked == 0} { give_up "no clock pin found" }
if {[llength $differing] > 0} {
    foreach line [lrange $differing 0 4] { puts "power_modes: $line toggles a second" }
    give_up "[llength $differing] of $checked clock pins differ from their activity"
}
lappend summary "clock_pins $checked $from_constraints $from_activity"

# ---------------------------------------------------------------
# Groups, macros and annotation
# ---------------------------------------------------------------
# power_share.tcl's own JSON keeps three digits, too few for idle.
report_power -format json -digits 6 > [file join $work power_mode.json]

set macro [file rootname [file tail $::env(MACRO_LIB)]]
lappend summary "macro $macro [llength [get_cells -filter "ref_name == $macro" *]]"
lappend summary "annotated $annotated [expr {$annotated + $unannotated}]"

set channel [open $::env(POWER_SUMMARY) w]
puts $channel [join $summary \n]
close $channel
puts "power_modes: [join $summary {; }]"
