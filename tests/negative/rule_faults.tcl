# ---------------------------------------------------------------
# rule_faults.tcl  Layout with one fault against each rule
# ---------------------------------------------------------------
# Usage: STAGE_DEF=IN.def FAULTY_DEF=OUT.def (with the flow's environment)
# Writes a copy of a DEF with an M2 wire on a clock trunk net far from
# its pins, an M6 supply wire on a reserved track and one padded cell
# moved against its left neighbour.

source $::env(RULES)
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
read_lef $::env(MACRO_LEF)
read_def $::env(STAGE_DEF)
set db_block [ord::get_db_block]
set db_tech [ord::get_db_tech]
set micron [$db_block getDbUnitsPerMicron]
set die [$db_block getDieArea]

# Clock trunk wire on M2: on the net between the clock port and the first
# tree cell, in the middle of the die
set clock_net [[$db_block findBTerm clk_core] getNet]
set swire [odb::dbSWire_create $clock_net ROUTED]
set y [expr {[$die yMax] / 2}]
odb::dbSBox_create $swire [$db_tech findLayer M2] [expr {[$die xMax] / 2}] $y [expr {[$die xMax] / 2 + 10 * $micron}] [expr {$y + 18}] STRIPE

# Supply wire on the first reserved M6 track
lassign [lindex $rules(reserved) 0] layer axis first step width
set centre [expr {int(round($first * $micron))}]
set half [expr {int(round($width * $micron / 2))}]
set swire [odb::dbSWire_create [$db_block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$db_tech findLayer $layer] [expr {10 * $micron}] [expr {$centre - $half}] [expr {20 * $micron}] [expr {$centre + $half}] STRIPE

# A padded flop moved against its left neighbour
set padded {}
foreach name $rules(padded_masters) { dict set padded $name 1 }
set rows {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} { continue }
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set moved ""
dict for {y cells} $rows {
    set cells [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells]
    for {set i 1} {$i < [llength $cells] && $moved eq ""} {incr i} {
        set inst [lindex $cells $i]
        set left [lindex $cells [expr {$i - 1}]]
        if {![dict exists $padded [[$inst getMaster] getName]] || ![string match "SDFH*" [[$inst getMaster] getName]]} { continue }
        set gap [expr {[[$inst getBBox] xMin] - [[$left getBBox] xMax]}]
        if {$gap > 0} {
            $inst setLocation [[$left getBBox] xMax] [[$inst getBBox] yMin]
            set moved [$inst getName]
        }
    }
    if {$moved ne ""} { break }
}
puts "rule_faults: moved $moved"
write_def $::env(FAULTY_DEF)
