# ==============================================================================
# Makefile: Magdalena-BF chip build
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
FLOW_VARIANT ?= base
THREADS      ?= 8

export FLOW_HOME PDK_ROOT

WORK_HOME = $(CURDIR)/build/flow
ORFS      = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
            FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(THREADS)

.PHONY: synth floorplan place placement clock-tree global-route layout eco final-gds eco-database final-gds-file chains scan-shift power-up bist-sim activity \
        physical-checks checks signoff views timing-place congestion picture check-floorplan ci-flow clean-flow \
        stale-congestion antenna-recovery clock-split lanes-bench lanes-bench-2 lanes-bench-3 lanes-bench-fault wide-metal-space wide-metal-space-fault \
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

clock-tree:
	$(ORFS) cts

global-route:
	$(ORFS) grt

# The routing stage's first global route through the hook, on the clock-tree
# database after a route with overflow
stale-congestion: clock-tree
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/stale_congestion.tcl RUN_LOG_NAME_STEM=stale_congestion
	grep "^RESULT stale-congestion" $(WORK_HOME)/logs/ihp-sg13g2/magdalena/$(FLOW_VARIANT)/stale_congestion.log
	grep -q "^RESULT stale-congestion PASS" $(WORK_HOME)/logs/ihp-sg13g2/magdalena/$(FLOW_VARIANT)/stale_congestion.log

# The routing stage's antenna repair on a route with overflow
antenna-recovery: clock-tree
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/antenna_recovery.tcl RUN_LOG_NAME_STEM=antenna_recovery
	grep "^RESULT antenna-recovery" $(WORK_HOME)/logs/ihp-sg13g2/magdalena/$(FLOW_VARIANT)/antenna_recovery.log
	grep -q "^RESULT antenna-recovery PASS" $(WORK_HOME)/logs/ihp-sg13g2/magdalena/$(FLOW_VARIANT)/antenna_recovery.log

# The ECO clock step in two sessions on a root clock buffer with 32 loads
CLOCK_SPLIT_LOGS = $(WORK_HOME)/logs/ihp-sg13g2/magdalena/$(FLOW_VARIANT)/clock_split
clock-split: clock-tree
	CLOCK_SPLIT_SESSION=1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_split.tcl RUN_LOG_NAME_STEM=clock_split_1
	grep -q "^RESULT clock-split session 1 done" $(CLOCK_SPLIT_LOGS)_1.log || { grep "^RESULT" $(CLOCK_SPLIT_LOGS)_1.log; exit 1; }
	CLOCK_SPLIT_SESSION=2 $(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/clock_split.tcl RUN_LOG_NAME_STEM=clock_split_2
	grep "^RESULT clock-split" $(CLOCK_SPLIT_LOGS)_2.log
	grep -q "^RESULT clock-split PASS" $(CLOCK_SPLIT_LOGS)_2.log

# Clock tree, routing, fill and the merged GDS
layout:
	$(ORFS) finish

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
# Final GDS, sign-off and the project's own checks
# ------------------------------------------------------------------------------

# The routed database of the flow variant is repaired in a variant of its
# own, whose results are the ones signed off
FLOW_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/magdalena/$(FLOW_VARIANT)
ECO_VARIANT  = $(FLOW_VARIANT)_eco
RESULTS      = $(WORK_HOME)/results/ihp-sg13g2/magdalena/$(ECO_VARIANT)
FINAL        = build/final/$(ECO_VARIANT)
CHECKS       = build/checks/$(FLOW_VARIANT)
VIEWS        = build/views/$(FLOW_VARIANT)
ORFS_ECO     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
               FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(THREADS)
OPENROAD_SCRIPT = openroad -exit -no_init -threads $(THREADS)

# Each pass repairs the routed database in every sign-off mode in turn, each
# mode in a session of its own on the parasitics extracted from the database
# before it, and then routes the nets that changed. A pass times the nets
# that its earlier modes changed without wire load, so the next pass repairs
# them on their extraction. The final pass adds no buffer sized from an
# estimate. Then the final report and stream of the repaired layout, and the
# net names. ECO_START=N starts again from the routed database of pass N-1.
ECO_MODES      = func shift capture bist
ECO_PASSES     = 1 2 3 4
ECO_FINAL_PASS = 4
ECO_START      = 1
ECO_LOGS       = $(WORK_HOME)/logs/ihp-sg13g2/magdalena/$(ECO_VARIANT)

eco: layout
	mkdir -p $(RESULTS)
	cp $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_2_yosys.v $(RESULTS)/
	input=$(FLOW_RESULTS)/6_final.odb; \
	for pass in $(ECO_PASSES); do \
	  if [ $$pass -lt $(ECO_START) ]; then \
	    input=$(RESULTS)/pass$${pass}_routed.odb; \
	    test -f $$input || { echo "$$input does not exist: start from an earlier pass"; exit 1; }; \
	    continue; \
	  fi; \
	  final=$$([ $$pass = $(ECO_FINAL_PASS) ] && echo 1 || echo 0); \
	  for mode in $(ECO_MODES); do \
	    stem=$(RESULTS)/pass$${pass}_$$mode; \
	    ECO_INPUT=$$input SPEF_STEM=$$stem \
	      $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_$${pass}_$$mode \
	      > /dev/null || exit 1; \
	    MODE=$$mode ECO_PASS=$$pass ECO_FINAL=$$final ECO_INPUT=$$input SPEF_STEM=$$stem ECO_OUTPUT=$$stem.odb \
	      $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=eco_repair_$${pass}_$$mode \
	      > /dev/null || { tail -20 $(ECO_LOGS)/eco_repair_$${pass}_$$mode.log; exit 1; }; \
	    grep -h "^before\|^repaired\|^Long\|^Macro inputs\|^Macro outputs\|^Slow stages\|^Endpoints with\|^Delay cells\|^Hold endpoints left under the margin for setup:\|^Clock net\|^Pins over\|^Cells\|^Nets changed" \
	      $(ECO_LOGS)/eco_repair_$${pass}_$$mode.log; \
	    input=$$stem.odb; \
	  done; \
	  ECO_INPUT=$$input ECO_OUTPUT=$(RESULTS)/pass$${pass}_routed.odb \
	    $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route_$$pass \
	    > /dev/null || { tail -20 $(ECO_LOGS)/eco_route_$$pass.log; exit 1; }; \
	  grep -h "^Nets to route\|Number of violations\|net violations" $(ECO_LOGS)/eco_route_$$pass.log | tail -4; \
	  input=$(RESULTS)/pass$${pass}_routed.odb; \
	done; \
	cp $$input $(RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) do-6_report do-gds
	DATABASE=$(RESULTS)/6_final.odb OUTPUT=$(RESULTS)/6_final_eco.odb \
	  $(OPENROAD_SCRIPT) flow/eco.tcl > $(RESULTS)/eco.log 2>&1 || (tail -20 $(RESULTS)/eco.log; exit 1)

# Seal ring and fill join the streamed layout in its own top cell
final-gds: eco
	mkdir -p $(FINAL)
	klayout -b -r scripts/finish_gds.py -rd input=$(RESULTS)/6_final.gds -rd output=$(FINAL)/magdalena.gds \
	  > $(FINAL)/finish_gds.log 2>&1 || (tail -20 $(FINAL)/finish_gds.log; exit 1)
	tail -3 $(FINAL)/finish_gds.log

# The checks and views read the ECO's results and never start the ECO again
eco-database:
	@test -f $(RESULTS)/6_final_eco.odb || { echo "$(RESULTS)/6_final_eco.odb does not exist: run make eco"; exit 1; }

final-gds-file:
	@test -f $(FINAL)/magdalena.gds || { echo "$(FINAL)/magdalena.gds does not exist: run make final-gds"; exit 1; }

chains: eco-database
	mkdir -p $(CHECKS)
	DATABASE=$(RESULTS)/6_final_eco.odb CHAINS=$(CHECKS)/chains.txt \
	  $(OPENROAD_SCRIPT) scripts/check_chains.tcl > $(CHECKS)/chains.log 2>&1 || (tail -30 $(CHECKS)/chains.log; exit 1)
	grep -A18 "^chain " $(CHECKS)/chains.log; grep RESULT $(CHECKS)/chains.log

scan-shift: chains
	python3 scripts/scan_shift_sim.py --database $(RESULTS)/6_final_eco.odb --netlist $(RESULTS)/6_final_eco.v \
	  --chains $(CHECKS)/chains.txt --work $(CHECKS)/scan_shift

power-up:
	scripts/power_up_sim.sh build/checks/power_up

# March C- of all twelve SRAMs through the TAP, fault-free and with a stuck
# read-data bit in auto_ram
bist-sim:
	python3 scripts/bist_sim.py --netlist $(RESULTS)/6_final_eco.v --work $(CHECKS)/bist_sim

# Gate-level runs of the bench on the final netlist, one SAIF file for each
# window of activity: idle, a hop of imaging, a hop of the map and BIST
ACTIVITY ?= $(CHECKS)/activity

activity: eco-database
	mkdir -p $(ACTIVITY)
	python3 scripts/activity_sim.py --netlist $(RESULTS)/6_final_eco.v --work $(ACTIVITY) --jobs 4 \
	  > $(ACTIVITY)/activity_sim.log 2>&1 || (tail -20 $(ACTIVITY)/activity_sim.log; exit 1)
	tail -5 $(ACTIVITY)/activity_sim.log

# The idle and peak powers come first, since the drop is solved at the peak
physical-checks: eco-database activity
	mkdir -p $(CHECKS)
	status=0; \
	DATABASE=$(RESULTS)/6_final_eco.odb SYNTH_DATABASE=$(RESULTS)/1_synth.odb REPORT=$(CHECKS)/utilization.rpt \
	  $(OPENROAD_SCRIPT) scripts/utilization.tcl > $(CHECKS)/utilization.log 2>&1 || status=1; \
	DATABASE=$(RESULTS)/6_final_eco.odb REPORT=$(CHECKS)/hold_buffers.rpt \
	  $(OPENROAD_SCRIPT) scripts/hold_buffers.tcl > $(CHECKS)/hold_buffers.log 2>&1 || status=1; \
	DATABASE=$(RESULTS)/6_final_eco.odb SPEF=$(RESULTS)/6_final.spef REPORT=$(CHECKS)/insertion_delay.rpt \
	  $(OPENROAD_SCRIPT) scripts/insertion_delay.tcl > $(CHECKS)/insertion_delay.log 2>&1 || status=1; \
	DATABASE=$(RESULTS)/6_final_eco.odb SPEF=$(RESULTS)/6_final.spef REPORT=$(CHECKS)/clock_branches.rpt \
	  $(OPENROAD_SCRIPT) scripts/clock_branches.tcl > $(CHECKS)/clock_branches.log 2>&1 || status=1; \
	for corner in slow typ fast; do \
	  CORNER=$$corner DATABASE=$(RESULTS)/6_final_eco.odb SPEF=$(RESULTS)/6_final.spef REPORT=$(CHECKS)/clock_branches.rpt \
	    $(OPENROAD_SCRIPT) scripts/macro_clock_slew.tcl > $(CHECKS)/macro_clock_slew_$$corner.log 2>&1 || status=1; \
	done; \
	DATABASE=$(RESULTS)/6_final_eco.odb \
	  $(OPENROAD_SCRIPT) scripts/clock_layers.tcl > $(CHECKS)/clock_layers.rpt 2>&1 || status=1; \
	DATABASE=$(RESULTS)/6_final_eco.odb SPEF=$(RESULTS)/6_final.spef REPORT=$(CHECKS)/idle_power.rpt \
	  ACTIVITY=$(ACTIVITY) INSTANCE_POWER=$(CHECKS)/peak_power.tsv \
	  $(OPENROAD_SCRIPT) scripts/idle_power.tcl > $(CHECKS)/idle_power.log 2>&1 || status=1; \
	DATABASE=$(RESULTS)/6_final_eco.odb REPORT=$(CHECKS)/ir_drop.rpt INSTANCE_POWER=$(CHECKS)/peak_power.tsv \
	  $(OPENROAD_SCRIPT) scripts/ir_drop.tcl > $(CHECKS)/ir_drop.log 2>&1 || status=1; \
	grep -h RESULT $(CHECKS)/*.rpt; \
	exit $$status

# TopMetal2 space beside lines over 5 um wide (rule TM2.bR) on the final GDS.
# The kit's deck, as KLayout runs it here, never marks two wide lines side by
# side under that rule.
wide-metal-space: final-gds-file
	mkdir -p $(CHECKS)
	python3 scripts/wide_metal_space.py --gds $(FINAL)/magdalena.gds > $(CHECKS)/wide_metal_space.rpt 2>&1; \
	status=$$?; cat $(CHECKS)/wide_metal_space.rpt; exit $$status

# Every own check runs, and the target fails at the end if any of them did
checks:
	status=0; \
	for target in chains scan-shift power-up bist-sim physical-checks wide-metal-space; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Sign-off of the whole chip from the final layout, with its figures
# recorded, and the project's own checks beside it. The sign-off's longest
# check (LVS, over an hour) sets the time, so it gets ten jobs and the checks
# the other cores.
signoff: final-gds
	mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) -D variant=$(ECO_VARIANT) -j 10 --record --out build/signoff/magdalena \
	  > build/signoff/magdalena.log 2>&1 & signoff=$$!; \
	$(MAKE) --no-print-directory checks || status=1; \
	wait $$signoff || status=1; \
	tail -40 build/signoff/magdalena.log; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_DATABASE = $(RESULTS)/6_final_eco.odb
VIEW_CORNERS  = slow typ fast
VIEW_MODES    = func bist shift capture
VIEW_LOGS     = $(VIEWS)/logs
VIEW_SESSION  = timeout 30m openroad -exit -no_init -threads 1
STA_SESSION   = timeout 30m sta -no_init -exit -threads 1

# One OpenROAD session a corner, since with several corners loaded the fast
# model takes the slow clock-to-output delays. The sessions of a step run side
# by side with one thread each, and a session that fails leaves its log name
# in failed.
views: final-gds-file
	rm -rf $(VIEWS)
	mkdir -p $(VIEW_LOGS)
	for corner in $(VIEW_CORNERS); do \
	  ( CORNER=$$corner DATABASE=$(VIEW_DATABASE) VIEWS=$(VIEWS) \
	      $(VIEW_SESSION) scripts/write_views.tcl > $(VIEW_LOGS)/write_$$corner.log 2>&1 \
	    || echo write_$$corner.log >> $(VIEW_LOGS)/failed ) & \
	done; \
	for mode in $(VIEW_MODES); do \
	  MODE=$$mode DATABASE=$(VIEW_DATABASE) VIEWS=$(VIEWS) \
	    $(VIEW_SESSION) scripts/write_constraints.tcl > $(VIEW_LOGS)/write_$$mode.log 2>&1 \
	    || echo write_$$mode.log >> $(VIEW_LOGS)/failed; \
	done; \
	DATABASE=$(VIEW_DATABASE) SCAN_CHAINS=$(VIEWS)/scan_chains.txt \
	  $(VIEW_SESSION) scripts/check_chains.tcl > $(VIEW_LOGS)/scan_chains.log 2>&1 \
	  || echo scan_chains.log >> $(VIEW_LOGS)/failed; \
	wait
	cp $(FINAL)/magdalena.gds $(VIEWS)/
	if [ -s $(VIEW_LOGS)/failed ]; then \
	  for log in $$(cat $(VIEW_LOGS)/failed); do echo "== $$log"; tail -20 $(VIEW_LOGS)/$$log; done; exit 1; \
	fi

# Every view is read back by the tool that consumes it, and each read-back
# gives one line of views_readback.txt
	run() { log=$(VIEW_LOGS)/$$1; shift; "$$@" > $$log 2>&1 || echo "READBACK FAIL $$(basename $$log): exit status $$?" >> $$log; }; \
	run read_cells.log env VIEWS=$(VIEWS) $(VIEW_SESSION) scripts/read_cell_views.tcl; \
	run read_gds.log timeout 30m klayout -b -r scripts/read_gds.py -rd gds=$(VIEWS)/magdalena.gds -rd lef=$(VIEWS)/magdalena.lef; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    listing=$$([ $$mode$$corner = functyp ] && echo $(VIEWS)/scan_chains.txt); \
	    run read_$${mode}_$$corner.log env MODE=$$mode CORNER=$$corner VIEWS=$(VIEWS) SCAN_CHAINS=$$listing \
	      $(STA_SESSION) scripts/read_views.tcl & \
	  done; \
	  wait; \
	done
	for log in $(VIEW_LOGS)/read_*.log; do \
	  grep -h "^READBACK" $$log || echo "READBACK FAIL $$(basename $$log): no result line"; \
	done > $(VIEWS)/views_readback.txt
	cat $(VIEWS)/views_readback.txt
	ls -l $(VIEWS)
	! grep -q "^READBACK FAIL" $(VIEWS)/views_readback.txt

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

SIGNOFF  = signoff run signoff/magdalena.toml
CI_PLACE = $(WORK_HOME)/results/ihp-sg13g2/magdalena/ci/3_3_place_gp.odb

# Simulation and flow run side by side: make -j3 ci
ci: ci-sim ci-model ci-early lanes-bench wide-metal-space-fault

ci-sim:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci-sim

# The sign-off bench runs the product's single lane. These runs build the
# same bench on a core of two and of three lanes, which share the map's
# second-lane paths, and show that the map's lane select fault in tests/faults
# fails the workload there.
LANES_BENCH = python3 scripts/lanes_bench.py

lanes-bench: lanes-bench-2 lanes-bench-3 lanes-bench-fault

lanes-bench-2:
	$(LANES_BENCH) --lanes 2 --work build/lanes/2

lanes-bench-3:
	$(LANES_BENCH) --lanes 3 --work build/lanes/3

lanes-bench-fault:
	$(LANES_BENCH) --lanes 3 --work build/lanes/3-fault --patch tests/faults/map_source_lane.patch --expect-fail test=workload

ci-model:
	python3 model/test_model.py

# The TM2.bR check on small layouts: wide rails 2 um apart and a narrow line
# 3 um from a wide rail must fail, and rails 5 um apart, a short run and two
# 5 um straps must pass
WIDE_METAL_CASES = build/checks/wide_metal_space_cases

wide-metal-space-fault:
	rm -rf $(WIDE_METAL_CASES)
	mkdir -p $(WIDE_METAL_CASES)
	python3 tests/cases/wide_metal_space.py $(WIDE_METAL_CASES) > $(WIDE_METAL_CASES)/cases.txt
	status=0; \
	while read name outcome; do \
	  python3 scripts/wide_metal_space.py --gds $(WIDE_METAL_CASES)/$$name.gds > $(WIDE_METAL_CASES)/$$name.log 2>&1; \
	  code=$$?; \
	  markers=$$(sed -n 's/^Markers: //p' $(WIDE_METAL_CASES)/$$name.log); \
	  if [ $$outcome = fail ] && [ $$code = 1 ] && [ -n "$$markers" ] && [ "$$markers" -gt 0 ]; then \
	    echo "$$name: fails as it must (markers: $$markers)"; \
	  elif [ $$outcome = pass ] && [ $$code = 0 ] && [ "$$markers" = 0 ]; then \
	    echo "$$name: passes as it must"; \
	  else \
	    echo "$$name: exit $$code, markers '$$markers', where it must $$outcome"; status=1; \
	  fi; \
	done < $(WIDE_METAL_CASES)/cases.txt; \
	test -s $(WIDE_METAL_CASES)/cases.txt || status=1; \
	exit $$status

ci-early:
	$(MAKE) ci-flow FLOW_VARIANT=ci
	mkdir -p build/checks/ci
	DATABASE=$(CI_PLACE) CHAINS=build/checks/ci/chains.txt \
	  openroad -exit -no_init -threads 4 scripts/check_chains.tcl > build/checks/ci/chains.log 2>&1 \
	  || (tail -30 build/checks/ci/chains.log; exit 1)
	grep RESULT build/checks/ci/chains.log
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
