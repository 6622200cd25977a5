# ============================================================================
# global_place_post.tcl : scan stitching and checks after global placement
# ============================================================================

source $::env(STE_FLOW)/scan_stitch.tcl
source $::env(STE_FLOW)/spares.tcl
source $::env(STE_FLOW)/check_placed.tcl
