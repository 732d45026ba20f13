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

# The global router takes the top routing layer for blocked wherever the
# layer below it is blocked, so with Metal5 on top it gave Metal5 no capacity
# over the macros, where Metal4 is blocked, and never saw the crossbar's
# crossing of the columns (review F14). Global routing runs up to TopMetal1
# with none of its tracks, and flow/route_layers.tcl gives the detailed
# router Metal2 to Metal5 back.
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment TopMetal1 1.0

# ------------------------------------------------------------------------------
# Horizontal capacity of the pin channels
# ------------------------------------------------------------------------------

# Every net that leaves a pin channel runs out through one of its two mouths,
# since no vertical track crosses a macro: 446 nets leave channel A and
# channel C each, against about 230 horizontal tracks a mouth at Metal3's
# reduction of 0.5. The router then ran them on Metal5 over the edge of the
# macro and stepped into the channel through gcells with no vertical track
# (59 of the 66 units left after the first route in run 23). Metal3 is
# reduced by 0.3. A smaller reduction in the channels alone does not serve,
# since the router's region adjustment wraps edge capacities round to 65,535
# (GRT-0113).
set_global_routing_layer_adjustment Metal3 0.3
