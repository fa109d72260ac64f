# Layout tool settings

# Build the tree with the flow's fan-out and buffer distance, and build the
# ideal latency that the layout constraints put on the SRAM clock pins as
# skew in the tree.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -repair_clock_nets -latency_as_skew

# Extract the routed wires for timing in the flow's own sessions.
export EXTRACT_ARGS = -for_timing
