# ============================================================================
# post_gp.tcl: after global placement, the scan chains, then the spare cells
# ============================================================================

# The spare flops come after the stitching, so that they join no chain
source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl
source $::env(FLOW_COMMON_DIR)/spares.tcl
