# ============================================================================
# dont_use.tcl: cells barred before each repair
# ============================================================================

# The database does not keep barred cells, and the stock flow bars them only
# in some stages, so every stage that sizes or swaps cells bars them first.

set_dont_use $::env(DONT_USE_CELLS)
