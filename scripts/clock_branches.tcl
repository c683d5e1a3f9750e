# ---------------------------------------------------------------
# clock_branches.tcl  clk_core insertion delay by kind of branch
# ---------------------------------------------------------------

foreach library $::env(SKEW_LIBS) {
    read_liberty $library
}
read_verilog $::env(SKEW_NETLIST)
link_design $::env(SKEW_TOP)
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
read_spef $::env(SKEW_SPEF)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] .. flow b0 branches.tcl]
if {[catch {report_branches [branch_arrivals $::env(SKEW_CLOCK) $::env(SKEW_MACRO)] $::env(BRANCH_REPORT)} summary]} {
    puts "clock_branches: $summary"
    exit 1
}
foreach kind {ungated gated sram all} {
    puts [format "clock_branches: %-8s %6d pins %8.1f %8.1f %8.1f ps" $kind {*}[dict get $summary $kind]]
}
