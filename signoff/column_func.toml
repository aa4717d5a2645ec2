# ============================================================================
# column_func.toml : functional power of the column
# ============================================================================

# Peak functional load is the bench's sustained run, with every channel
# issuing in every cycle.
[power]
mode     = "func"
workload = "test=workload"
