# ---------------------------------------------------------------
# power_share.tcl  Workload power of the final layout by group
# ---------------------------------------------------------------
# Usage: POWER_DEF=... POWER_SPEF=... POWER_SAIF=... POWER_SCOPE=rpu_tb/dut
# REPORT=... (with the flow's environment) openroad -exit scripts/power_share.tcl
# Exits 2 when it cannot report.

package require json

proc give_up {message} {
    puts "power_share: cannot report: $message"
    exit 2
}

foreach name {POWER_DEF POWER_SPEF POWER_SAIF POWER_SCOPE REPORT} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
foreach name {POWER_DEF POWER_SPEF POWER_SAIF} {
    if {![file readable $::env($name)]} { give_up "cannot read $::env($name)" }
}
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------
# Workload activity by net
# ---------------------------------------------------------------
set channel [open $::env(POWER_SAIF)]
set lines [split [read $channel] \n]
close $channel
set scope [split $::env(POWER_SCOPE) /]
set depth 0
set in_scope 0
set activity {}
foreach line $lines {
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> count unit]} {
        set scale [expr {$count * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
        continue
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        if {$depth < [llength $scope] && [string map {\\ ""} $name] eq [lindex $scope $depth]} {
            incr depth
            set in_scope [expr {$depth == [llength $scope]}]
        } else {
            set in_scope 0
        }
    } elseif {$in_scope && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx toggles]} {
        dict set activity [string map {\\ ""} $name] [list $toggles $t1]
    }
}
if {![info exists scale] || ![info exists duration] || $duration == 0} { give_up "no TIMESCALE or DURATION in $::env(POWER_SAIF)" }
if {[dict size $activity] == 0} { give_up "no nets under $::env(POWER_SCOPE) in $::env(POWER_SAIF)" }
set seconds [expr {$duration * $scale}]

# ---------------------------------------------------------------
# Layout, typical corner, parasitics
# ---------------------------------------------------------------
# The typical corner matches the SRAM's only timing and power view.
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(MACRO_LEF)
foreach lib $::env(LIB_TYP) { read_liberty $lib }
read_liberty $::env(MACRO_LIB)
read_def $::env(POWER_DEF)
if {[catch {read_sdc $::env(SDC)} message]} { give_up "constraints: $message" }
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ---------------------------------------------------------------
# Activity on the pins
# ---------------------------------------------------------------
# The simulator lists a flat netlist's nets at the block's scope, where
# the SAIF reader finds only the ports, so each net's toggle density and
# duty are set on the pins of that net here.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# set_power_activity takes a density per command time unit.
set unit_seconds [sta::time_ui_sta 1.0]

set nets_set 0
foreach net [get_nets *] {
    set name [string map {\\ ""} [get_full_name $net]]
    if {![dict exists $activity $name]} { continue }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 0} { continue }
    lassign [dict get $activity $name] toggles high
    set_power_activity -pins $pins -density [expr {$toggles / $seconds * $unit_seconds}] -duty [expr {double($high) / $duration}]
    incr nets_set
}
puts [format "power_share: activity of %d nets over %.1f us" $nets_set [expr {$seconds * 1e6}]]

set work [file dirname $::env(REPORT)]
report_activity_annotation > $work/power_annotation.rpt
set channel [open $work/power_annotation.rpt]
set annotation [read $channel]
close $channel
set annotated 0
set unannotated 0
foreach {line source count} [regexp -all -inline {(\w+)\s+(\d+)} $annotation] {
    if {$source eq "unannotated"} { set unannotated $count } else { incr annotated $count }
}
if {$annotated == 0 || $annotated < 0.95 * ($annotated + $unannotated)} {
    give_up "activity on $annotated of [expr {$annotated + $unannotated}] pins, under 95%"
}

# ---------------------------------------------------------------
# Power by group
# ---------------------------------------------------------------
report_power > $work/power.rpt
report_power -format json > $work/power.json
set channel [open $work/power.json]
set power [json::json2dict [read $channel]]
close $channel

set sram_count [llength [get_cells -filter "ref_name == [file rootname [file tail $::env(MACRO_LIB)]]" *]]
if {$sram_count == 0} { give_up "no SRAM instance found" }
set sram_budget_mw [expr {[info exists ::env(SRAM_MW)] ? $::env(SRAM_MW) : 3.0}]

proc group_mw {power names} {
    set total 0.0
    foreach name $names {
        set found 0
        dict for {key value} $power {
            if {[string equal -nocase $key $name] && [dict exists $value total]} {
                set total [expr {$total + 1000.0 * [dict get $value total]}]
                set found 1
            }
        }
        if {!$found} { give_up "no power group $name in the report" }
    }
    return $total
}

set clock_mw [group_mw $power clock]
set sram_mw [group_mw $power macro]
set logic_mw [group_mw $power {sequential combinational}]
set total_mw [expr {$clock_mw + $sram_mw + $logic_mw}]
set budget_sram_mw [expr {$sram_count * $sram_budget_mw}]
set budget_total_mw [expr {$clock_mw + $budget_sram_mw + $logic_mw}]

set report [open $::env(REPORT) w]
puts $report "Workload power of $::env(POWER_DEF)"
puts $report "Activity $::env(POWER_SAIF) (scope $::env(POWER_SCOPE))"
puts $report [string trim $annotation]
puts $report ""
puts $report [format "%-28s %10s %8s %14s %8s" Group "mW" Share "mW, budget" Share]
foreach {name value budget} [list "Clock network" $clock_mw $clock_mw \
                                  "SRAMs ($sram_count)" $sram_mw $budget_sram_mw \
                                  "Logic" $logic_mw $logic_mw] {
    puts $report [format "%-28s %10.2f %7.1f%% %14.2f %7.1f%%" $name $value [expr {100.0 * $value / $total_mw}] \
        $budget [expr {100.0 * $budget / $budget_total_mw}]]
}
puts $report [format "%-28s %10.2f %8s %14.2f" Total $total_mw "" $budget_total_mw]
close $report
puts [format "power_share: %.2f mW (clock %.2f, SRAMs %.2f, logic %.2f), %.2f mW with %.1f mW per SRAM" \
    $total_mw $clock_mw $sram_mw $logic_mw $budget_total_mw $sram_budget_mw]
