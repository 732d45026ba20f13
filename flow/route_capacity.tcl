# ==============================================================================
# route_capacity.tcl: global-route capacity across the SRAM field
# ==============================================================================

# About 1,400 nets cross the height of the lower field (y = 1,450 um), 589 of
# them between points in one column, and only the corridor and the two outer
# strips give vertical tracks there: about 1,360 at the floorplan's reductions
# of 0.65 on Metal2 and 0.15 on Metal4, so global routing overflowed in the
# corridor and over the macros (run 15). At 0.5 and 0.1 the cut has about
# 1,600 tracks.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal4 0.1
