# ---------------------------------------------------------------
# eco1_rpu.tcl  Metal-only change eco1 on the base of rpu
# ---------------------------------------------------------------
# output_stall_next = (reset_n AND NOT push_first AND output_stall)
#                     OR (reset_n AND stall_seen)
# The base stores push_beat[5] inverted in the output FIFO, so the new
# term enters as push_beat_n[5] AND (NOT push_first OR NOT output_stall).
# Every base net here is routed on M1 to M4 alone, so rerouting it
# leaves the upper masks as they are.

# Base nets and their drivers
set eco_taps {
    hold_enable     _050545_        _105480_/Y
    clear_enable    _050544_        _105479_/Y
    stall_seen      net16900        hold18666/Y
    push_first_n    _040648_        remap13376/Y
    push_beat5_n    _040666_        _096525_/Y
    stall_n         scan_73001_qn   spare_g82_0_sdfhx1/QN
}

# New nets
set eco_nets {
    eco1_stall
    eco1_reset_n
    eco1_stall_next
    eco1_push_beat5_n
}

# Pins moved onto a net: spare inputs leave their tie, the FIFO's
# bit-5 buffer leaves push_beat5_n
set eco_pins {
    spare_g82_9_invx1    A   stall_n
    spare_g82_9_invx1    Y   eco1_stall
    spare_g82_19_or2x2   A   hold_enable
    spare_g82_19_or2x2   B   clear_enable
    spare_g82_19_or2x2   Y   eco1_reset_n
    spare_g82_16_ao32x1  A1  hold_enable
    spare_g82_16_ao32x1  A2  eco1_stall
    spare_g82_16_ao32x1  A3  eco1_stall
    spare_g82_16_ao32x1  B1  stall_seen
    spare_g82_16_ao32x1  B2  eco1_reset_n
    spare_g82_16_ao32x1  Y   eco1_stall_next
    spare_g82_0_sdfhx1   D   eco1_stall_next
    spare_g82_5_oa21x2   A1  push_first_n
    spare_g82_5_oa21x2   A2  stall_n
    spare_g82_5_oa21x2   B   push_beat5_n
    spare_g82_5_oa21x2   Y   eco1_push_beat5_n
    rebuffer7135         A   eco1_push_beat5_n
}
