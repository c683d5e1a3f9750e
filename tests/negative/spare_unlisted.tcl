# ---------------------------------------------------------------
# spare_unlisted.tcl  Layout with a spare used outside the list
# ---------------------------------------------------------------
# Usage: STAGE_DEF=IN.def FAULTY_DEF=OUT.def (with the flow's
# environment). Puts input A of the NAND2 spare of island g00 on the
# m_axis_tready net, a use that no metal-only change lists.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(MACRO_LEF)
read_def $::env(STAGE_DEF)
set db_block [ord::get_db_block]

set net [$db_block findNet m_axis_tready]
if {$net eq "NULL"} {
    puts "spare_unlisted: no net m_axis_tready"
    exit 2
}
set spares {}
foreach inst [$db_block getInsts] {
    if {[string match spare_g00_*_nand2x1 [$inst getName]]} { lappend spares $inst }
}
if {[llength $spares] == 0} {
    puts "spare_unlisted: no NAND2 spare in island g00"
    exit 2
}
foreach inst $spares {
    set iterm [$inst findITerm A]
    $iterm disconnect
    $iterm connect $net
}
write_def $::env(FAULTY_DEF)
