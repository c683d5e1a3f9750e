# ---------------------------------------------------------------
# worst_paths.tcl  Worst setup or hold endpoints of one mode
# ---------------------------------------------------------------
# Usage: the read-back environment of sdc_readback.tcl, with
# PATHS_CHECK=setup|hold, PATHS_COUNT=N and PATHS_OUT=report, and
# PATHS_FROM=PORT for the paths of one input port alone, or
# PATHS_FROM_PINS / PATHS_TO_PINS (pin patterns) for the paths from or
# to those pins.

if {[catch {
    foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
    read_verilog $::env(READBACK_NETLIST)
    link_design rpu
    read_spef $::env(READBACK_SPEF)
    read_sdc $::env(READBACK_SDC)
} message]} {
    puts "worst_paths: cannot check: $message"
    exit 2
}

# The unit of a pin or port: the instance path's first level, or the port
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} { return "port" }
    regsub {/[^/]*$} $name "" instance
    return [lindex [split $instance .] 0]
}

set delay [expr {$::env(PATHS_CHECK) eq "setup" ? "max" : "min"}]
set from {}
if {[info exists ::env(PATHS_FROM)] && $::env(PATHS_FROM) ne ""} {
    set ports [get_ports -quiet $::env(PATHS_FROM)]
    if {[llength $ports] == 0} {
        puts "worst_paths: cannot check: no port $::env(PATHS_FROM)"
        exit 2
    }
    set from [list -from $ports]
}
foreach {variable option} {PATHS_FROM_PINS -from PATHS_TO_PINS -to} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} { continue }
    set pins [get_pins -quiet $::env($variable)]
    if {[llength $pins] == 0} {
        puts "worst_paths: cannot check: no pin $::env($variable)"
        exit 2
    }
    lappend from $option $pins
}
set ends [find_timing_paths {*}$from -path_delay $delay -group_path_count $::env(PATHS_COUNT) \
    -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
    puts "worst_paths: cannot check: no timed path"
    exit 2
}
# Each path group gives its own worst endpoints, so the list is sorted
# again and cut to the count over all groups.
set sorted {}
foreach end $ends { lappend sorted [list [get_property $end slack] $end] }
set ends {}
foreach item [lrange [lsort -real -index 0 $sorted] 0 [expr {$::env(PATHS_COUNT) - 1}]] {
    lappend ends [lindex $item 1]
}
set channel [open $::env(PATHS_OUT) w]
puts $channel [format "%9s  %-14s %-14s %s" "Slack ps" "From unit" "To unit" "Startpoint -> endpoint"]
foreach end $ends {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts $channel [format "%9.1f  %-14s %-14s %s -> %s" [get_property $end slack] \
        [unit_of $start] [unit_of $finish] [get_full_name $start] [get_full_name $finish]]
}
close $channel
puts "worst_paths: [llength $ends] $::env(PATHS_CHECK) endpoints written to $::env(PATHS_OUT)"
