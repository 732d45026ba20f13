# ==============================================================================
# pdn.tcl: core ring, TopMetal mesh and Metal5 grids over the SRAMs
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The SRAM array supply joins the periphery supply on VDD
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}      -ground

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Supplies enter only at the six VDD and six VSS pads, which feed the ring.
# Each pad carries about 40 mA at the BIST peak, and a 5 um ring lost 1.8% of
# the supply between the pads and the straps, so the rings are 10 um wide and
# fill 26.5 um of the 35 um margin.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads

# The row rails end at the core edge. Extended to the ring, their via stacks
# to TopMetal1 under the ring took 42 of the 74 Metal2 and Metal4 tracks of
# each 35 um margin.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -pitch 7.56 -offset 0    -followpins
# With the activity of the bench's map window, the 2.2 um straps of run 8
# dropped 1.59% (VDD) and 1.77% (VSS) at 1.25 times the peak, worst at the
# clock root cluster and beside the west column. TopMetal2 carries no via
# stack down to the rows and no signal, so it is widened to 5 um for margin
# (1.38% and 1.67% on the same database). TopMetal1 stays at 2.2 um, since
# 3.2 um gained only 0.04% and its via stacks take Metal2 to Metal5 tracks in
# proportion to its width.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0  -pitch 75.6 -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}

# Metal5 pairs every 20 um cross the macros' Metal4 pins and reach the
# TopMetal1 straps. VDD! covers only the 38.8 um beside the signal pins and
# VDDARRAY! the array beyond 45.5 um, 19 um on the 64x64, so this pitch puts a
# VDD strap on both in either orientation. Each pair takes 16% of the Metal5
# tracks over a macro, and the rest carry the crossbar.
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 6.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
