# ============================================================================
# global_place.tcl : strip buffers and scan, after global placement
# ============================================================================

source [file join [file dirname [info script]] strips.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
