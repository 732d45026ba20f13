# ==============================================================================
# pre_place.tcl: cells held in place before global placement
# ==============================================================================

source [file join [file dirname [info script]] clock_root.tcl]
source [file join [file dirname [info script]] interface_place.tcl]
