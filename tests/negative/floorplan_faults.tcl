# ---------------------------------------------------------------
# floorplan_faults.tcl  Placed layout with three floorplan faults
# ---------------------------------------------------------------
# Usage: STAGE_DEF=IN.def FAULTY_DEF=OUT.def (with the flow's environment)
# Writes a copy of a placed DEF with one macro turned R180, one east pin
# moved to the west edge and chain 3 cut before its scan output.

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(MACRO_LEF)
read_def $::env(STAGE_DEF)
set db_block [ord::get_db_block]

# Macro turned
foreach inst [$db_block getInsts] {
    if {[string match "*u_sram_b1*" [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
    }
}

# East pin on the west edge
foreach bpin [[$db_block findBTerm "m_axis_tdata\[0\]"] getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x1 [expr {[$box xMax] - [$box xMin]}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer 0 $y0 $x1 $y1
}

# Chain 3 cut: its scan output gets a net of its own
set scan_out [$db_block findBTerm "scan_out\[3\]"]
$scan_out disconnect
$scan_out connect [odb::dbNet_create $db_block scan_out_cut]

write_def $::env(FAULTY_DEF)
