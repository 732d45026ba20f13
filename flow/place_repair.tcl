# ==============================================================================
# place_repair.tcl: setup repair between resizing and legalization
# ==============================================================================

# Global placement runs without timing, so repair_design leaves long fanout
# trees of weak buffers; sizing and rebuffering them here keeps the placed
# slack meaningful before the clock tree is built
source [file join [file dirname [info script]] lift_cells.tcl]

estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -repair_tns 50 -verbose
