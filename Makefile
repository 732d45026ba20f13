# ==============================================================================
# Makefile: Magdalena-BF chip build
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
FLOW_VARIANT ?= base
THREADS      ?= 4

export FLOW_HOME PDK_ROOT

WORK_HOME = $(CURDIR)/build/flow
ORFS      = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
            FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS)

.PHONY: synth floorplan place placement timing-place congestion picture check-floorplan ci-flow clean-flow \
        ci ci-sim ci-model ci-early vectors roms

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

# Whole placement: resizing, setup repair and legalization
placement:
	$(ORFS) place

# ------------------------------------------------------------------------------
# Placed reports
# ------------------------------------------------------------------------------

PLACED  = $(WORK_HOME)/results/ihp-sg13g2/magdalena/$(FLOW_VARIANT)/3_place.odb
REPORTS = build/reports/$(FLOW_VARIANT)

timing-place: placement
	mkdir -p $(REPORTS)
	for mode in func bist shift capture; do \
	  for corner in slow fast; do \
	    DATABASE=$(PLACED) MODE=$$mode CORNER=$$corner OUTPUT=$(REPORTS)/place_$$mode.$$corner.txt \
	      openroad -exit -no_init -threads 1 scripts/report_modes.tcl > $(REPORTS)/place_$$mode.$$corner.log || exit 1; \
	  done; \
	done
	cat $(REPORTS)/place_*.txt

congestion: placement
	mkdir -p $(REPORTS)
	DATABASE=$(PLACED) REPORT=$(CURDIR)/$(REPORTS)/congestion.rpt \
	  openroad -exit -no_init -threads $(THREADS) scripts/congestion.tcl > $(REPORTS)/congestion.log

picture: placement
	mkdir -p $(REPORTS)
	DATABASE=$(PLACED) RESOLUTION=1.2 PICTURE=$(CURDIR)/$(REPORTS)/placed.png \
	  xvfb-run -a openroad -no_init -exit scripts/layout_picture.tcl > $(REPORTS)/picture.log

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
# Continuous integration
# ------------------------------------------------------------------------------

SIGNOFF  = signoff run signoff/magdalena.toml
CI_PLACE = $(WORK_HOME)/results/ihp-sg13g2/magdalena/ci/3_3_place_gp.odb

# Simulation and flow run side by side: make -j3 ci
ci: ci-sim ci-model ci-early

ci-sim:
	$(SIGNOFF) --only lock,design,bench,mutants -j 8 --out build/signoff/ci-sim

ci-model:
	python3 model/test_model.py

ci-early:
	$(MAKE) ci-flow FLOW_VARIANT=ci
	$(SIGNOFF) --early $(CI_PLACE) -j 4 --out build/signoff/ci-early

# ------------------------------------------------------------------------------
# Generated sources
# ------------------------------------------------------------------------------

vectors:
	python3 model/make_vectors.py

roms:
	python3 model/make_rom_tables.py

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

clean-flow:
	rm -rf $(foreach dir,results logs reports objects,$(WORK_HOME)/$(dir)/ihp-sg13g2/magdalena/$(FLOW_VARIANT))
