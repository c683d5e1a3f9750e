# ---------------------------------------------------------------
# pdn.tcl  Rails, M5 straps, M8 and M9 supply straps
# ---------------------------------------------------------------

# Returns the first centre at or above $start, on the track grid of
# $grid_layer, of a strap whose via pad of $width on $pad_layer keeps $spacing
# from the reserved tracks of $pad_layer, and the period of such centres.
proc strap_site {grid_layer pad_layer width spacing start} {
    global rules
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $grid_layer]]
    set axis [expr {[[[ord::get_db_tech] findLayer $pad_layer] getDirection] eq "VERTICAL" ? "x" : "y"}]
    if {$axis eq "x"} {
        set origin [lindex [$grid getGridX] 0]
        set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
    } else {
        set origin [lindex [$grid getGridY] 0]
        set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
    }
    foreach reserved $rules(reserved) {
        lassign $reserved layer reserved_axis first step track_width
        if {$layer ne $pad_layer} { continue }
        set first [dbu $first]
        set step [dbu $step]
        set keep [expr {[dbu $track_width] / 2 + [dbu $spacing] + [dbu $width] / 2}]
        set a $step
        set b $pitch
        while {$b != 0} { lassign [list $b [expr {$a % $b}]] a b }
        set period [expr {$step * $pitch / $a}]
        set start_dbu [dbu $start]
        set centre [expr {$origin + (($start_dbu - $origin + $pitch - 1) / $pitch) * $pitch}]
        for {set last [expr {$centre + $period}]} {$centre < $last} {incr centre $pitch} {
            set distance [expr {($centre - $first) % $step}]
            if {$distance >= $keep && $step - $distance >= $keep} {
                return [list [um $centre] [um $period]]
            }
        }
    }
    stage_fail "strap_site: no place for straps on the $grid_layer grid between reserved $pad_layer tracks"
}

set core [$db_block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
# The stacked vias are single cuts, so their M6 and M7 pads have the
# layers' least width and spacing.
set pad_width 0.054
set pad_spacing 0.032

# Global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M5 straps sit between reserved M7 tracks, M8 straps between reserved
# M6 tracks, so the stacked vias from M5 to M8 keep off both.
lassign [strap_site M5 M7 $pad_width $pad_spacing $core_x] m5_centre m5_period
lassign [strap_site M6 M6 $pad_width $pad_spacing $core_y] m8_centre m8_period
set m5_pitch [expr {ceil($block(m5_pitch) / $m5_period) * $m5_period}]
set m8_pitch [expr {ceil($block(m8_pitch) / $m8_period) * $m8_period}]
set m5_spacing [expr {$m5_pitch / 2.0 - $block(m5_width)}]
set m8_spacing [expr {$m8_pitch / 2.0 - $block(m8_width)}]
puts [format "pdn: M5 straps from x %.3f every %.3f um, M8 straps from y %.3f every %.3f um" $m5_centre $m5_pitch $m8_centre $m8_pitch]

# Core grid
# A strap's offset places its centre line.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $block(rail_width) -followpins
add_pdn_stripe -grid core -layer M2 -width $block(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 -width $block(m5_width) -spacing $m5_spacing -pitch $m5_pitch \
    -offset [expr {$m5_centre - $core_x}]
add_pdn_stripe -grid core -layer M8 -width $block(m8_width) -spacing $m8_spacing -pitch $m8_pitch \
    -offset [expr {$m8_centre - $core_y}] -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $block(m9_width) -spacing [expr {$block(m9_pitch) / 2.0 - $block(m9_width)}] \
    -pitch $block(m9_pitch) -offset [expr {$block(m9_pitch) / 4.0}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros join the M5 straps from their M4 stripes.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $block(macro_master) -halo $block(macro_halo)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
