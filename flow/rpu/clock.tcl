# ---------------------------------------------------------------
# clock.tcl  Clock tree settings of rpu
# ---------------------------------------------------------------

# Tree cells and limits
set clock(buffers)      $block(cts_buffers)
set clock(root_buffer)  $block(cts_root_buffer)
set clock(max_skew)     $block(cts_max_skew)
set clock(sink_cluster) 24

# The SRAM clock pins leave the tree while it is built and then join
# the leaf net nearest to each pin, so that the macros are clocked with
# the registers and not on a tree of their own.
set clock(macro_master) $block(macro_master)
set clock(macro_pin)    clk
set clock(macro_buffer) BUFx8_ASAP7_75t_R
