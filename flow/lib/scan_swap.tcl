# ---------------------------------------------------------------
# scan_swap.tcl  Replace plain flops by scan flops
# ---------------------------------------------------------------

# The scan flop has two more pins than the plain one, so each flop is
# rebuilt under its own name with D, CLK and QN on their nets, SE on
# scan_en and SI left open for the stitch after global placement.
set scan_en_net [[$db_block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} { stage_fail "port scan_en has no net" }
set swapped 0
set kept 0
foreach inst [$db_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match $block(scan_flop_from) $master_name]} { continue }
    set name [$inst getName]
    set excluded 0
    foreach pattern $block(scan_exclude) {
        if {[string match $pattern [string map {\\ ""} $name]]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set flavour [lindex [split $master_name _] end]
    set scan_master [[ord::get_db] findMaster $block(scan_flop_to)$flavour]
    if {$scan_master eq "NULL"} { stage_fail "no scan flop $block(scan_flop_to)$flavour" }
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $db_block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    if {$group ne "NULL"} { $group addInst $scan_inst }
    incr swapped
}
global_connect
puts "scan_swap: $swapped flops swapped, $kept kept out of the chains"
if {$swapped == 0} { stage_fail "no flop matched $block(scan_flop_from)" }
