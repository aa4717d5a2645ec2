# ============================================================================
# dont_use.tcl : cell bars for stages that leave them out
# ============================================================================

# The floorplan and post-placement repair steps do not set the bars
# themselves, and would otherwise size into the barred small cells.
set_dont_use $::env(DONT_USE_CELLS)
