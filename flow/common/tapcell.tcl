# ============================================================================
# tapcell.tcl : well taps and end caps
# ============================================================================

# A tap every 20 um keeps each cell within 10 um of one along its row, well
# inside the 30 um that the ASAP7 rules allow.
tapcell \
    -distance       20 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME)
