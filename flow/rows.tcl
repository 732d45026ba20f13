# ==============================================================================
# rows.tcl: standard-cell rows cut round the macros
# ==============================================================================

# A cell's well reaches 0.24 um past its edge and the SRAM's 0.225 um past
# its outline, so a row must end at least 2.3 um from a macro for the kit's
# NW.b1 rule (1.8 um between wells). Run 8's fill cells in the row over an
# MX macro stood 2.18 um from it. Rows are cut 2.5 um from every macro edge.
cut_rows -halo_width_x 2.5 -halo_width_y 2.5
