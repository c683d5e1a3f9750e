# ---------------------------------------------------------------
# eco1_rpu-1150.tcl  Metal-only change eco1 on the base of rpu-1150
# ---------------------------------------------------------------
# output_stall_next = (hold_enable AND output_stall)
#                     OR (reset_n AND NOT (tvalid_n OR tready))
# with hold_enable = reset_n AND NOT push_first. tready is taken from a
# hold-buffered branch off the east port's worst path. This base stores
# push_beat[5] true, so the new term enters as push_beat[5] OR
# (push_first AND output_stall). Every base net here is routed on M1 to
# M4 alone, so rerouting it leaves the upper masks as they are.

# Base nets and their drivers
set eco_taps {
    hold_enable     _051943_        _106943_/Y
    tvalid_n        net3108         _084465_/Y
    tready          net12426        hold13722/Y
    reset_n         net4743         rebuffer4743/Y
    push_first      _051031_        _106047_/Y
    push_beat5      _059455_        _113697_/Y
    stall_n         scan_73873_qn   spare_g83_0_sdfhx1/QN
}

# New nets
set eco_nets {
    eco1_stall
    eco1_stall_seen
    eco1_stall_next
    eco1_push_beat5
}

# Pins moved onto a net: spare inputs leave their tie, the FIFO's
# bit-5 buffer leaves push_beat5
set eco_pins {
    spare_g83_9_invx1    A   stall_n
    spare_g83_9_invx1    Y   eco1_stall
    spare_g83_20_nor2x1  A   tvalid_n
    spare_g83_20_nor2x1  B   tready
    spare_g83_20_nor2x1  Y   eco1_stall_seen
    spare_g83_16_ao32x1  A1  hold_enable
    spare_g83_16_ao32x1  A2  eco1_stall
    spare_g83_16_ao32x1  A3  eco1_stall
    spare_g83_16_ao32x1  B1  eco1_stall_seen
    spare_g83_16_ao32x1  B2  reset_n
    spare_g83_16_ao32x1  Y   eco1_stall_next
    spare_g83_0_sdfhx1   D   eco1_stall_next
    spare_g82_8_ao21x1   A1  push_first
    spare_g82_8_ao21x1   A2  eco1_stall
    spare_g82_8_ao21x1   B   push_beat5
    spare_g82_8_ao21x1   Y   eco1_push_beat5
    rebuffer4256         A   eco1_push_beat5
}
