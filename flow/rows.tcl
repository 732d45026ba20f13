# ==============================================================================
# rows.tcl: standard-cell rows cut round the macros
# ==============================================================================

# The row above an MX macro starts 2.06 um over its edge, and the well of its
# fill cells then stood 2.18 um from the macro's well, under the kit's NW.b1
# spacing of 2.42 um (run 8). Rows within 2.5 um of a macro are cut.
cut_rows -halo_width_x 0 -halo_width_y 2.5
