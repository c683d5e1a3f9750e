# ---------------------------------------------------------------
# path_groups.tcl  Worst path of each closing path group
# ---------------------------------------------------------------
# Usage: the read-back environment of sdc_readback.tcl, with
# GROUPS_OUT=report.  Slow corner, functional mode.

if {[catch {
    foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
    read_verilog $::env(READBACK_NETLIST)
    link_design rpu
    read_spef $::env(READBACK_SPEF)
    read_sdc $::env(READBACK_SDC)
} message]} {
    puts "path_groups: cannot check: $message"
    exit 2
}

# Groups of the run records, by start and end registers
set groups {
    "Solver held registers to the warp's pixel accumulators"
        {-from [get_cells u_solver.elements*held*] -to [get_cells u_warp.term*pixel_acc*]}
    "Reciprocal, stage 5 to the stage 6 remainder"
        {-from [get_cells u_warp.u_reciprocal.stage\[5\]*] -to [get_cells u_warp.u_reciprocal.stage\[6\]*remainder*]}
    "Solver update, held register to held register"
        {-from [get_cells u_solver.elements*held*] -to [get_cells u_solver.elements*held*]}
    "m_axis_tready to the output registers"
        {-from [get_ports m_axis_tready]}
    "Output registers to the east outputs"
        {-to [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]}
}

set paths [file rootname $::env(GROUPS_OUT)]_paths.rpt
file delete $paths
set channel [open $::env(GROUPS_OUT) w]
puts $channel [format "%-56s %10s  %s" "Group" "Slack ps" "Worst path"]
foreach {name selection} $groups {
    set ends [eval [list find_timing_paths -path_delay max -group_path_count 1] $selection]
    if {[llength $ends] == 0} {
        puts "path_groups: cannot check: no path in group $name"
        exit 2
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $channel [format "%-56s %10.1f  %s to %s" $name [get_property $end slack] $start $finish]
    eval [list report_checks -path_delay max -fields {fanout cap slew} -digits 1 -format full_clock_expanded] \
        $selection >> $paths
}
close $channel
puts "path_groups: [expr {[llength $groups] / 2}] groups written to $::env(GROUPS_OUT)"
