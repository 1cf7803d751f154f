# ============================================================================
# global_place_post.tcl : scan stitching, then SLVT on the lane loops
# ============================================================================

if {[env_var_exists_and_non_empty SCAN_STITCH_TCL]} {
  source $::env(SCAN_STITCH_TCL)
}

source [file join [file dirname [info script]] loop_vt.tcl]
