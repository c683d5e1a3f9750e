# ---------------------------------------------------------------
# spare_faults.tcl  Layout with one spare-cell fault
# ---------------------------------------------------------------
# Usage: STAGE_DEF=IN.def FAULTY_DEF=OUT.def SPARE_FAULT=removed|floating|moved
# (with the flow's environment). Removes the XOR2 spare of island g00,
# leaves input A of its NAND2 spare floating, or moves island g94 85.5 um
# south.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(MACRO_LEF)
read_def $::env(STAGE_DEF)
set db_block [ord::get_db_block]

proc island_cells {pattern} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend cells $inst }
    }
    if {[llength $cells] == 0} {
        puts "spare_faults: nothing matches $pattern"
        exit 2
    }
    return $cells
}

switch $::env(SPARE_FAULT) {
    removed {
        foreach inst [island_cells spare_g00_*_xor2x2] { odb::dbInst_destroy $inst }
    }
    floating {
        foreach inst [island_cells spare_g00_*_nand2x1] { [$inst findITerm A] disconnect }
    }
    moved {
        foreach inst [island_cells spare_g94_*] {
            lassign [$inst getLocation] x y
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y - 85500}]
            $inst setPlacementStatus FIRM
        }
    }
    default {
        puts "spare_faults: unknown fault $::env(SPARE_FAULT)"
        exit 2
    }
}
write_def $::env(FAULTY_DEF)
