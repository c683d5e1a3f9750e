# ---------------------------------------------------------------
# sdc_readback.tcl  Hand-off SDC timed on the final netlist
# ---------------------------------------------------------------
# Usage: READBACK_LIBS="..." READBACK_NETLIST=rpu.v READBACK_SPEF=x.spef
# READBACK_SDC=rpu_func.sdc READBACK_OUT=result.txt, one corner a session.
# Started with a bare environment, so nothing but these files is read.

if {[catch {
    foreach lib $::env(READBACK_LIBS) { read_liberty $lib }
    read_verilog $::env(READBACK_NETLIST)
    link_design rpu
    read_spef $::env(READBACK_SPEF)
    read_sdc $::env(READBACK_SDC)
} message]} {
    puts "sdc_readback: cannot check: $message"
    exit 2
}

report_parasitic_annotation
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set channel [open $::env(READBACK_OUT) w]
puts $channel [format "setup_ps %.2f" [sta::time_sta_ui $setup]]
puts $channel [format "hold_ps %.2f" [sta::time_sta_ui $hold]]
close $channel

# Worst paths, one per endpoint, for the run records
set stem [file rootname $::env(READBACK_OUT)]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 -format full_clock_expanded > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 -format full_clock_expanded > $stem.hold.rpt
puts [format "sdc_readback: setup %.2f ps, hold %.2f ps" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
