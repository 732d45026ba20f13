# ==============================================================================
# Makefile: Magdalena-BF chip build
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
FLOW_VARIANT ?= base
THREADS      ?= 4

export FLOW_HOME PDK_ROOT

WORK_HOME = $(CURDIR)/build/flow
ORFS      = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
            FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS)

.PHONY: synth floorplan place check-floorplan ci-flow clean-flow

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Runs through global placement and keeps the database of every step
place:
	$(ORFS) 3_3_place_gp

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# The flow does not see edits to the sourced constraints and hooks, so CI
# starts from an empty variant
ci-flow:
	$(MAKE) clean-flow
	$(MAKE) check-floorplan

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

clean-flow:
	rm -rf $(foreach dir,results logs reports objects,$(WORK_HOME)/$(dir)/ihp-sg13g2/magdalena/$(FLOW_VARIANT))
