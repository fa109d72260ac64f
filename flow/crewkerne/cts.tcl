# Top-level clock tree

# Count the tree's wires as Metal4 and Metal5, where global routing puts the
# trunk, so that the builder spaces its buffers for those layers.
set_wire_rc -clock -layers {Metal4 Metal5}

# Tap the divider's clock pin 1.2 ns before the core registers, so that the
# control registers' mean arrival, which follows the divider, meets the core
# registers' mean arrival. The tree builder builds this ideal latency as
# skew. It is set here and not in the constraints, because the scan swap
# makes the divider anew after the constraints are read.
set_clock_latency -1.2 [get_pins u_clocks.u_divider.clk_out*/CLK]
