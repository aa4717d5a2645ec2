# ============================================================================
# column_eco.tcl : router options of the column's last hold repair
# ============================================================================

# On extracted wires hold repair pads only the ends that miss the margin.
# Padding ends that met it took over 2,000 buffers (-hold_missed_only).
set hold_options {-hold_missed_only}
