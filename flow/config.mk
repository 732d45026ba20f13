# ==============================================================================
# config.mk: OpenROAD flow settings of the Magdalena-BF chip
# ==============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS  = RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_1P_256x64_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist \
               RM_IHPSG13_1P_256x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM         = ihp-sg13g2
export DESIGN_NAME      = magdalena
export DESIGN_NICKNAME  = magdalena
export VERILOG_FILES   ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE         = $(PROJECT_DIR)/constraints/flow.sdc

# The flow forgets SDC_FILE before the clock tree hook reads it again
export MAGDALENA_SDC    = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS  = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# Cells and pads are timed with the kit's Liberty (standard cells revision
# 0.1.4), in synthesis, repair and the ECO alike. The platform's own copies,
# an earlier revision with lower pin capacitances, are not read.
CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
IO_LIB_DIR   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(IO_LIB_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES      = $(TYP_LIB_FILES)

# The stock flow repairs a single corner unless both are named
export CORNERS = slow fast

# Pads would otherwise be taken by ABC as buffers
export DONT_USE_CELLS = sg13g2_IOPad*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Clock gates and synchronizers are instantiated in the RTL and none is
# inferred. ABC's area script maps for delay and gives faster logic on this kit
# than the speed script. func.sdc sources its clocks, so the platform cannot
# read the period from it and ABC gets it here, 20% short of 8.68 ns to leave
# room for the wires of a 2 mm core.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 6940
export REMOVE_ABC_BUFFERS     = 1

# ------------------------------------------------------------------------------
# Floorplan and pad ring
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/die_size.tcl
export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/pad_ring.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MAKE_TRACKS        = $(PROJECT_DIR)/flow/make_tracks.tcl
export DONT_BUFFER_PORTS  = 1

# The TAP state, instruction and test_mode registers stay off the chains,
# because they hold SCAN_MODE while the chains shift
export SCAN_EXCLUDE = *u_tap.state* *u_tap.instruction* *u_tap.test_mode*

# Cell utilization of the core from the first synthesis, macros included
export CORE_TARGET_UTILIZATION = 0.53

# Pad order follows the data flow. North and south rows run west to east,
# east and west rows run south to north.
export IO_NORTH_PINS = u_pad_iovdd_n u_pad_tck u_pad_tms u_pad_tdi u_pad_tdo u_pad_trst_n \
                       u_pad_vdd_n0 u_pad_clk u_pad_vss_n0 \
                       u_pad_rst_n u_pad_host_clk u_pad_scan_en u_pad_iovss_n
export IO_EAST_PINS  = u_pad_iovss_e \
                       u_pad_host_dout_ready u_pad_host_dout_valid \
                       u_pad_host_dout_0 u_pad_host_dout_1 u_pad_host_dout_2 u_pad_host_dout_3 \
                       u_pad_host_dout_4 u_pad_host_dout_5 u_pad_host_dout_6 u_pad_host_dout_7 \
                       u_pad_vdd_e0 u_pad_vss_e0 \
                       u_pad_host_din_0 u_pad_host_din_1 u_pad_host_din_2 u_pad_host_din_3 \
                       u_pad_host_din_4 u_pad_host_din_5 u_pad_host_din_6 u_pad_host_din_7 \
                       u_pad_host_din_valid u_pad_host_din_ready u_pad_iovdd_e
export IO_SOUTH_PINS = u_pad_vdd_s0 u_pad_pdm_dat_8 u_pad_pdm_dat_9 u_pad_pdm_clk_2 \
                       u_pad_pdm_dat_10 u_pad_pdm_dat_11 u_pad_vss_s0 \
                       u_pad_iovdd_s u_pad_iovss_s \
                       u_pad_vdd_s1 u_pad_pdm_dat_12 u_pad_pdm_dat_13 u_pad_pdm_clk_3 \
                       u_pad_pdm_dat_14 u_pad_pdm_dat_15 u_pad_vss_s1
export IO_WEST_PINS  = u_pad_vss_w0 u_pad_pdm_dat_0 u_pad_pdm_dat_1 u_pad_pdm_clk_0 \
                       u_pad_pdm_dat_2 u_pad_pdm_dat_3 u_pad_vdd_w0 \
                       u_pad_iovss_w u_pad_iovdd_w \
                       u_pad_vss_w1 u_pad_pdm_dat_4 u_pad_pdm_dat_5 u_pad_pdm_clk_1 \
                       u_pad_pdm_dat_6 u_pad_pdm_dat_7 u_pad_vdd_w1

# ------------------------------------------------------------------------------
# Macros and power grid
# ------------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export TAPCELL_TCL         = $(PROJECT_DIR)/flow/rows.tcl

# Each column stands 84 sites off its core edge. With the 35 um margin this
# leaves a 75 um strip, 156 vertical tracks on each of Metal2 and Metal4,
# for the nets that pass a column on its outer side: the pad routes beside
# the column and what channels A to D exchange with the south band.
export COLUMN_INSET = 40.32
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_DIR)/flow/pdn_trim.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Below the 50% that the corridor between the macro columns may hold
export PLACE_DENSITY = 0.45

# Timing-driven placement stops on an assertion in the rebuffering of its
# first timing pass (RequiredCmp::requiredsSave) on this design, so global
# placement is driven by wire length and routability alone
export GPL_TIMING_DRIVEN = 0

# Setup repair runs before legalization instead, with ideal clocks, and
# cells that repair left on a macro are lifted off it first
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl

# Clock gates are held in the root cluster and the SRAM interface registers
# at their pin edges, and the chains are stitched once the flops have their
# places
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/pre_place.tcl
export POST_GLOBAL_PLACE_TCL        = $(PROJECT_DIR)/flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters hold
# 8 sinks. Trunk buffers 300 um apart keep the 3 mm path from the north pad
# through the root cluster to channel B under the insertion limit; at 100 um
# the stock tree took 4.1 ns.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                  -distance_between_buffers 300 -apply_ndr none

# Repair runs in the hook, after the constraints are read against the tree
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/lift_cells.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.08
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL     = $(PROJECT_DIR)/flow/fastroute.tcl

# Every global route of the stage allows overflow, so that what is left is
# reported and read rather than stopping the stage; the floorplan is judged
# by it reaching zero
export GLOBAL_ROUTE_ARGS     = -congestion_report_iter_step 5 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_DIR)/flow/global_route_hook.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl

# Antenna diodes after global routing and after detailed routing, and repair
# of slew, capacitance and timing on global-route parasitics, the stock steps
# No decap in the fill, which breaks the kit's Metal1 rules beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Timing is judged by sign-off; the flow's own metrics cost minutes a stage
export SKIP_REPORT_METRICS = 1
