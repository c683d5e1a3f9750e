# ---------------------------------------------------------------
# clock_skew.tcl  Clock arrival spread at the clk_core registers
# ---------------------------------------------------------------

foreach library $::env(SKEW_LIBS) {
    read_liberty $library
}
read_verilog $::env(SKEW_NETLIST)
link_design $::env(SKEW_TOP)

# The constraints choose propagated clocks from this flag
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
read_spef $::env(SKEW_SPEF)
set_propagated_clock [all_clocks]

# Arrivals in ps
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set clock_name $::env(SKEW_CLOCK)
if {[llength [get_clocks -quiet $clock_name]] == 0} {
    puts "SKEW no clock $clock_name"
    exit 1
}
set early {}
set late {}
set count 0
foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    # Both ends use the late arrival. The early arrival carries the 5%
    # derate of the timing checks, which is on-chip variation and not a
    # difference between the tree's branches.
    set min_arrival [get_property $pin arrival_max_rise]
    set max_arrival [get_property $pin arrival_max_rise]
    if {$min_arrival eq "" || $max_arrival eq ""} {
        puts "SKEW unclocked [get_full_name $pin]"
        continue
    }
    set min_arrival [expr {$min_arrival * $to_ps}]
    set max_arrival [expr {$max_arrival * $to_ps}]
    if {$early eq "" || $min_arrival < [lindex $early 0]} {
        set early [list $min_arrival [get_full_name $pin]]
    }
    if {$late eq "" || $max_arrival > [lindex $late 0]} {
        set late [list $max_arrival [get_full_name $pin]]
    }
    incr count
}
if {$count == 0} {
    puts "SKEW no registers on $clock_name"
    exit 1
}
puts [format "SKEW registers %d earliest %.1f %s latest %.1f %s skew %.1f" \
    $count [lindex $early 0] [lindex $early 1] [lindex $late 0] [lindex $late 1] \
    [expr {[lindex $late 0] - [lindex $early 0]}]]

# SRAM clock pins, reported beside the registers
foreach macro [get_cells -filter "ref_name == fakeram_256x128"] {
    set pin [get_pins [get_full_name $macro]/clk]
    puts [format "SKEW macro %s %.1f" [get_full_name $pin] \
        [expr {[get_property $pin arrival_max_rise] * $to_ps}]]
}
