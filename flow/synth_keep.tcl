# ==============================================================================
# synth_keep.tcl: pads survive synthesis even without a core load
# ==============================================================================

# scan_en has no load until the chains are stitched, and Yosys would remove
# its pad with the unused net. Every pad is kept, so the ring stays complete.
setattr -set keep 1 $::env(DESIGN_NAME)/c:u_pad_*
