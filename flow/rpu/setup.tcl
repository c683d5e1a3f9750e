# ---------------------------------------------------------------
# setup.tcl  Block settings of rpu by flow stage
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------
set block(top)                 rpu
set block(site)                asap7sc7p5t
set block(dont_use)            {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}
set block(signal_layers)       M2-M7
set block(trunk_layers)        M5-M7
set block(layer_rc_m8)         8.4e-3
set block(layer_rc_m9)         8.9e-3

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------
set block(utilization)         0.52
set block(aspect)              2.0
set block(die_margin)          2.16
set block(macro_master)        fakeram_256x128
set block(macro_channel)       14.04
set block(macro_halo)          2.0
set block(tap_master)          TAPCELL_ASAP7_75t_R
set block(tap_distance)        25
set block(pin_layer_h)         M4
set block(pin_layer_v)         M5
set block(pin_pitch)           0.864
set block(region_density)      0.45

# Both designs take release 1.1's die as fixed numbers and every signal
# pin from that release's list, so that the spare cells, which move the
# placement and the chains, move no pin.
set block(grade)               [expr {[info exists ::env(RPU_GRADE)] ? $::env(RPU_GRADE) : "rpu"}]
set block(die_size)            {293.76 146.88}
set block(pin_list)            flow/rpu/pins.txt

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------
set block(rail_width)          0.018
set block(m5_width)            0.12
set block(m5_pitch)            5.12
set block(m8_width)            1.2
set block(m8_pitch)            5.12
set block(m9_width)            1.6
set block(m9_pitch)            20.48

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------
set block(scan_chains)         8
set block(scan_flop_from)      DFFHQNx1_ASAP7_75t_*
set block(scan_flop_to)        SDFHx1_ASAP7_75t_
set block(scan_pix_clock)      clk_pix
set block(scan_exclude)        {u_reset_sync_core.* u_reset_sync_pix.*}
set block(lockup_master)       DLLx1_ASAP7_75t_R
set block(scan_en_buffer)      BUFx6f_ASAP7_75t_R
set block(scan_en_fanout)      12
set block(port_buffer)         BUFx4_ASAP7_75t_R

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------
# A 10 x 5 grid of islands over the core, about 29 um apart, keeps every
# standard cell within 40 um of one, the corners of the macro row
# included. Channel islands hold the reduced mix.
set block(spare_prefix)        spare_
set block(spare_grid)          {10 5}
set block(spare_rows)          2
set block(spare_macro_clearance) 3.0
set block(spare_mix)           {
    INVx1_ASAP7_75t_L INVx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    XOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_L
    AO21x1_ASAP7_75t_L AO32x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L
    OA21x2_ASAP7_75t_L OA22x2_ASAP7_75t_L OA332x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
    FAx1_ASAP7_75t_L
}
set block(spare_channel_mix)   {
    INVx1_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    XOR2x2_ASAP7_75t_L AO21x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
}
set block(spare_flop)          SDFHx1_ASAP7_75t_R
set block(spare_flops)         2
set block(spare_channel_flops) 1
set block(spare_gate)          ICGx1_ASAP7_75t_R
set block(spare_gate_islands)  {{1 1} {3 1} {6 1} {8 1} {9 3}}
set block(spare_tie)           TIELOx1_ASAP7_75t_L
set block(spare_tie_fanout)    11
set block(spare_core_clock)    clk_core
set block(spare_pix_clock)     clk_pix
set block(spare_pix_region)    ingest
set block(spare_pix_islands)   2
set block(spare_reach)         40.0

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------
set block(place_density)       0.60
set block(slew_margin)         20

# Hold margin in ps, the constraints' time unit. Repair works to zero
# slack with the 8 ps hold uncertainty in, and pads endpoints that meet
# hold narrowly. A 10 ps margin cost 123 ps of setup before detailed
# routing and left the ECO more buffers than it could legalize (runs R16
# to R21).
set block(hold_margin)         0

# ---------------------------------------------------------------
# Routing
# ---------------------------------------------------------------
# Share of each layer's tracks held back from global routing for the
# wiring inside one gcell, which it does not see (specification, section 7).
set block(layer_adjustment)    {M2 0.12 M3 0.12 M4 0.05 M5 0.05 M6 0.02 M7 0.02}

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------
set block(cts_buffers)         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set block(cts_root_buffer)     BUFx24_ASAP7_75t_R
set block(cts_max_skew)        60

# ---------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------
set block(fill_masters)        {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
