# ============================================================================
# grt_post.tcl: timing repair of the top on global-route parasitics
# ============================================================================

# The stock repair at this stage is skipped at the top, because its design
# repair buffered thousands of nets for crosstalk and overflowed the
# channels. Timing alone is repaired here: after the tree, the short scan
# links between the crossbar's queues and the mailbox inputs came out a few
# picoseconds short on routed wires.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
