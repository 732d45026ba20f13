# ==============================================================================
# post_global_place.tcl: scan chains and channel exits after global placement
# ==============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] channel_exits.tcl]
