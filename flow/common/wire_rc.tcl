# ============================================================================
# wire_rc.tcl : wire estimates with clock nets on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, a figure for the lowest
# layers. The tree is routed from M4 up, and M5 (19 ohm/um) stands for it, so
# that the tree builder does not buffer against resistance it will not see.
set_wire_rc -clock -layer M5
