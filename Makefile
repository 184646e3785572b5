FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 14
BUILD := build/flow
RESULTS := $(BUILD)/results/asap7/dunnart_cre/base
LOGS := $(BUILD)/logs/asap7/dunnart_cre/base
REPORTS := $(BUILD)/reports/asap7/dunnart_cre/base
STAMPS := $(BUILD)/stamps
SIGNOFF_CONFIG := signoff/dunnart_cre.toml
FLOW_SDC := constraints/dunnart_cre_flow.sdc
TREE_SDC := constraints/dunnart_cre_flow_tree.sdc

# The platform's own list is replaced on the command line, because the platform file
# overwrites it. DFFHQx4 has no scan twin, so synthesis must not use it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan place_global place cts grt route eco finish views early check timing image model bench ci ci_flow signoff clean

all: place

# STAGE HASHES
# A stage is rebuilt when the content of its inputs changes. Each stamp is named by the hash
# of its inputs and of the stage before it.
RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
digest = $(shell cat $(1) | sha256sum | cut -c1-16)
SYNTH_HASH := $(call digest,design.json $(RTL) flow/config.mk flow/synth.tcl)
FLOORPLAN_HASH := $(shell echo $(SYNTH_HASH) $(call digest,$(wildcard constraints/*.sdc) flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl) | sha256sum | cut -c1-16)
GLOBAL_HASH := $(shell echo $(FLOORPLAN_HASH) $(call digest,flow/scan_stitch.tcl flow/check_constraints.tcl) | sha256sum | cut -c1-16)
PLACE_HASH := $(shell echo $(GLOBAL_HASH) $(call digest,flow/check_supply.tcl) | sha256sum | cut -c1-16)
CTS_HASH := $(shell echo $(PLACE_HASH) $(call digest,flow/config_route.mk flow/cts_prepare.tcl flow/cts.tcl) | sha256sum | cut -c1-16)
GRT_HASH := $(shell echo $(CTS_HASH) $(call digest,flow/route_layers.tcl flow/grt_check.tcl) | sha256sum | cut -c1-16)
# The detailed router stops after this many iterations, so that a run that does not converge
# still leaves a routed database, with its markers, for the ECO and the sign-off run. Pass-2's
# router took 11 to 37 minutes an iteration and had not converged after nine (runs/first_full_pass.rst).
ROUTE_END_ITERATION := 8
ROUTE_HASH := $(shell echo $(GRT_HASH) $(ROUTE_END_ITERATION) | sha256sum | cut -c1-16)
# ECO = 0 takes the routed database to the finish stage unchanged (see ECO below).
ECO ?= 1
ECO_HOLD_MARGIN := 5
ECO_CLOCK_MARGIN := 3
ECO_SETUP_MARGIN := 3
ECO_HASH := $(shell echo $(ROUTE_HASH) $(ECO) $(ECO_HOLD_MARGIN) $(ECO_CLOCK_MARGIN) $(ECO_SETUP_MARGIN) $(call digest,flow/eco.tcl flow/final_prepare.tcl) | sha256sum | cut -c1-16)
FINISH_HASH := $(shell echo $(ECO_HASH) | sha256sum | cut -c1-16)

# SYNTHESIS
synth: $(STAMPS)/synth.$(SYNTH_HASH)
$(STAMPS)/synth.$(SYNTH_HASH):
	@test -n "$(RTL)" || { echo "design.json lists no RTL"; exit 1; }
	rm -f $(STAMPS)/synth.* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(FLOW_SDC) $(RESULTS)/1_synth.sdc
	mkdir -p $(STAMPS) && touch $@

# FLOORPLAN
# Each stage reads the flow constraints as written, because the timer's own rewrite of them
# loses the port budgets' reference to the clock tree. A constraint that matches nothing is
# only a warning in the timer, so the log is searched.
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan.*
	$(ORFS) do-2_1_floorplan
	cp $(FLOW_SDC) $(RESULTS)/2_1_floorplan.sdc
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	! grep -E "STA-0(349|351|354|363|366|471)\]" $(LOGS)/2_1_floorplan.log
	touch $@

# PLACEMENT
place_global: $(STAMPS)/place_global.$(GLOBAL_HASH)
$(STAMPS)/place_global.$(GLOBAL_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place_global.*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

place: $(STAMPS)/place.$(PLACE_HASH)
$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/place_global.$(GLOBAL_HASH)
	rm -f $(STAMPS)/place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

# CLOCK TREE, ROUTING AND VIEWS
# From the tree on, each stage reads the flow constraints again with the tree marked as built,
# in place of the timer's rewrite, which loses the port budgets' reference pins.
cts: $(STAMPS)/cts.$(CTS_HASH)
$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(STAMPS)/cts.*
	$(ORFS) do-cts
	cp $(TREE_SDC) $(RESULTS)/4_cts.sdc
	touch $@

grt: $(STAMPS)/grt.$(GRT_HASH)
$(STAMPS)/grt.$(GRT_HASH): $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(STAMPS)/grt.*
	$(ORFS) do-5_1_grt
	cp $(TREE_SDC) $(RESULTS)/5_1_grt.sdc
	rm -f $(BUILD)/grt_slew.failed
	grep -q "^SLEW CHECK: 0 pins" $(LOGS)/5_1_grt.log || \
		{ grep "^SLEW CHECK" $(LOGS)/5_1_grt.log; echo "FAIL slew at global route, and make signoff fails"; \
		  touch $(BUILD)/grt_slew.failed; }
	touch $@

route: $(STAMPS)/route.$(ROUTE_HASH)
$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/grt.$(GRT_HASH)
	rm -f $(STAMPS)/route.*
	$(ORFS) DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) do-5_2_route do-5_3_fillcell
	touch $@

# ECO
# The mesh tree's insertion and the hold misses left after routing are mended on the routed
# database by threshold-voltage swaps (flow/eco.tcl), which change no wire: an extraction, a
# clock session at SS that swaps the trunk cells shared by the mesh registers until the
# earliest arrival lies ECO_CLOCK_MARGIN inside the window, a setup session at SS for func and
# capture that swaps faster flavours on paths under ECO_SETUP_MARGIN, one hold session for
# each mode at FF that never slows those cells, each from the database of the one before,
# then a setup check for each mode at SS. The result becomes
# 5_route.odb. A failed ECO lets the routed database go on, so that the sign-off run still
# judges it, but it leaves a file that fails make signoff. With ECO = 0 the routed database
# goes on unchanged.
ECO_MODES := func shift capture
ECO_SETUP_MODES := func capture
ECO_RUN = $(ORFS) run ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_MARGIN=$(ECO_CLOCK_MARGIN) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	ECO_SPEF=$(abspath $(RESULTS))/5_4_eco.spef \
	ECO_SWAPS=$(abspath $(REPORTS))/5_4_eco_swaps.txt
eco: $(STAMPS)/eco.$(ECO_HASH)
$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(STAMPS)/eco.* $(RESULTS)/5_route.odb $(RESULTS)/5_4_eco*.odb $(RESULTS)/5_4_eco.spef \
		$(REPORTS)/5_4_eco_swaps.txt $(BUILD)/eco.failed
ifeq ($(ECO),0)
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb
else
	mkdir -p $(REPORTS) && touch $(REPORTS)/5_4_eco_swaps.txt
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_4_eco_start.odb
	$(ECO_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract CORNERS=fast ECO_MODE=extract \
		ECO_DB_IN=$(abspath $(RESULTS))/5_4_eco_start.odb || \
		{ echo "ECO FAILED in extraction, and make signoff fails"; touch $(BUILD)/eco.failed; }
	previous=5_4_eco_start; \
	$(ECO_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_clock CORNERS=slow ECO_MODE=clock \
		ECO_DB_IN=$(abspath $(RESULTS))/$$previous.odb ECO_DB_OUT=$(abspath $(RESULTS))/5_4_eco_clock.odb || \
		{ echo "ECO FAILED in the clock step, and make signoff fails"; touch $(BUILD)/eco.failed; }; \
	test -e $(RESULTS)/5_4_eco_clock.odb && previous=5_4_eco_clock; \
	for mode in $(ECO_SETUP_MODES); do \
		$(ECO_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_setup_$$mode CORNERS=slow ECO_MODE=$$mode \
			ECO_SETUP=1 ECO_DB_IN=$(abspath $(RESULTS))/$$previous.odb \
			ECO_DB_OUT=$(abspath $(RESULTS))/5_4_eco_setup_$$mode.odb || \
			{ echo "ECO FAILED in the $$mode setup step, and make signoff fails"; touch $(BUILD)/eco.failed; }; \
		test -e $(RESULTS)/5_4_eco_setup_$$mode.odb && previous=5_4_eco_setup_$$mode; \
	done; \
	for mode in $(ECO_MODES); do \
		$(ECO_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode CORNERS=fast ECO_MODE=$$mode \
			ECO_DB_IN=$(abspath $(RESULTS))/$$previous.odb ECO_DB_OUT=$(abspath $(RESULTS))/5_4_eco_$$mode.odb || \
			{ echo "ECO FAILED in $$mode, and make signoff fails"; touch $(BUILD)/eco.failed; }; \
		test -e $(RESULTS)/5_4_eco_$$mode.odb && previous=5_4_eco_$$mode; \
	done; \
	cp $(RESULTS)/$$previous.odb $(RESULTS)/5_route.odb
	for mode in $(ECO_MODES); do \
		$(ECO_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_check_$$mode CORNERS=slow ECO_MODE=$$mode \
			ECO_CHECK=1 ECO_DB_IN=$(abspath $(RESULTS))/5_route.odb || \
			{ echo "ECO FAILED: $$mode misses setup at SS, and make signoff fails"; touch $(BUILD)/eco.failed; }; \
	done
	cat $(REPORTS)/5_4_eco_swaps.txt
endif
	$(ORFS) do-5_route.sdc
	touch $@

finish: $(STAMPS)/finish.$(FINISH_HASH)
$(STAMPS)/finish.$(FINISH_HASH): $(STAMPS)/eco.$(ECO_HASH)
	rm -f $(STAMPS)/finish.*
	$(ORFS) do-finish do-gds
	touch $@

# HAND-OFF VIEWS
# From the final database: GDS, abstract LEF, netlist, and a SPEF and a Liberty model for each
# corner, then the mode constraints written as standalone SDC (their port references need the
# SPEF) and the scan chains. Each SDC must read alone in OpenSTA with no warning, and each
# model must match the block's own timing at its ports (tools/check_timing_model.tcl).
VIEWS := build/views
VIEWS_CORNERS := slow fast typical
VIEWS_MODES := func shift capture
VIEWS_RUN = $(ORFS) run VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_DB=$(abspath $(RESULTS))/6_final.odb
VIEWS_UNMATCHED := STA-0(349|351|354|363|366|471)\]
views: finish
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_RUN) RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; \
		! grep -E "$(VIEWS_UNMATCHED)" $(LOGS)/views_$$corner.log || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
		$(VIEWS_RUN) RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode \
			CORNERS='$(VIEWS_CORNERS)' VIEWS_MODE=$$mode || exit 1; \
		! grep -E "$(VIEWS_UNMATCHED)" $(LOGS)/views_sdc_$$mode.log || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/dunnart_cre.gds
	python3 tools/write_scan_chains.py $(VIEWS)/dunnart_cre.v --out $(VIEWS)/dunnart_cre_scan.stil
	for mode in $(VIEWS_MODES); do \
		log=$(VIEWS)/work/sdc_$$mode.log; \
		VIEWS_DIR=$(VIEWS) VIEWS_MODE=$$mode FLOW_HOME=$(FLOW_HOME) \
			sta -no_init -exit tools/check_views_sdc.tcl > $$log 2>&1; \
		status=$$?; cat $$log; \
		test $$status -eq 0 && grep -q "^SDC CHECK PASS" $$log && ! grep -Eq "^(Warning|Error)" $$log || exit 1; \
	done
	for corner in $(VIEWS_CORNERS); do \
		$(VIEWS_RUN) RUN_SCRIPT=tools/check_timing_model.tcl RUN_LOG_NAME_STEM=views_model_$$corner CORNERS=$$corner \
			MODEL_CHECK_SIDE=block MODEL_CHECK_CORNER=$$corner MODEL_CHECK_DIR=$(abspath $(VIEWS))/work || exit 1; \
		! grep -E "$(VIEWS_UNMATCHED)" $(LOGS)/views_model_$$corner.log || exit 1; \
		log=$(VIEWS)/work/model_$$corner.log; \
		MODEL_CHECK_SIDE=model MODEL_CHECK_CORNER=$$corner MODEL_CHECK_DIR=$(VIEWS)/work \
			MODEL_CHECK_LIB=$(VIEWS)/dunnart_cre_$$corner.lib sta -no_init -exit tools/check_timing_model.tcl > $$log 2>&1; \
		status=$$?; cat $$log; \
		test $$status -eq 0 && grep -q "^MODEL CHECK PASS" $$log || exit 1; \
	done

# CHECKS
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff_early

check: place
	FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb PLACED_DB=$(RESULTS)/3_place.odb FLOW_CONFIG=flow/config.mk \
		openroad -exit -no_init -threads $(NUM_CORES) tools/check_floorplan.tcl

timing: place
	$(ORFS) run RUN_SCRIPT=flow/report_placed.tcl RUN_LOG_NAME_STEM=3_place_timing

image: place
	printf 'read_db %s\nwrite_def %s\n' $(RESULTS)/3_place.odb $(BUILD)/3_place.def > $(BUILD)/write_def.tcl
	openroad -exit -no_init $(BUILD)/write_def.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 klayout -z \
		-rd def_file=$(BUILD)/3_place.def -rd image_file=$(BUILD)/3_place.png -r flow/layout_image.py

model:
	model/run.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff_bench

# CI stops at placement to stay within its time. The bench and the flow run side by side,
# because neither waits for the other. Two processes, not make -j, because the flow's own
# stage targets must run in order.
ci:
	mkdir -p build
	$(MAKE) --no-print-directory bench > build/ci_bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory ci_flow; flow=$$?; \
	wait $$bench; status=$$?; cat build/ci_bench.log; \
	test $$flow -eq 0 -a $$status -eq 0

ci_flow: place
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory coverage_shift_hold
	$(MAKE) --no-print-directory coverage_shift_scan

# FULL SIGN-OFF
# Every check runs even when one before it fails, and the target fails if any did. The own
# checks and the views run beside the sign-off run, which takes most of an hour on its own.
# The controllers' simulations with routed delays (make occ-sdf at SS and FF, each with the
# default wire set) start beside the sign-off run too. The simulation of the whole netlist
# overran its time-out there; the grouped netlist passed beside run release-1.2-rc1's
# sign-off run in 51 minutes at SS and 46 at FF.
OWN_CHECKS := reset-x vt-share gating-share clock-tree scan-shift scan-shift-broken occ-netlist \
	occ-netlist-broken idle-power idle-power-bad
OCC_SDF_CORNERS := SS FF
# The signoff command has a line of its own, because make -n runs every line that calls $(MAKE).
# It runs in the background and leaves a file when it ends. A release passes
# SIGNOFF_ARGS=--release; --record must run on its own, because a release compares the
# figures with the committed record.
SIGNOFF_ARGS ?=
signoff: finish
	rm -f build/signoff.failed build/signoff.done build/own_checks.failed build/occ_sdf_*.log build/occ_sdf_*.done
	mkdir -p build
	{ signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > build/signoff_run.log 2>&1 || touch build/signoff.failed; touch build/signoff.done; } &
	for corner in $(OCC_SDF_CORNERS); do \
		{ $(MAKE) --no-print-directory occ-sdf GATESIM_CORNER=$$corner GATESIM_DIR=build/checks/occsdf_$$corner \
			> build/occ_sdf_$$corner.log 2>&1 || touch build/own_checks.failed; touch build/occ_sdf_$$corner.done; } & \
	done
	for check in views $(OWN_CHECKS); do \
		echo "== $$check"; $(MAKE) --no-print-directory $$check || { echo "== $$check FAILED"; touch build/own_checks.failed; }; \
	done
	while [ ! -e build/signoff.done ]; do sleep 30; done
	for corner in $(OCC_SDF_CORNERS); do while [ ! -e build/occ_sdf_$$corner.done ]; do sleep 30; done; done
	for corner in $(OCC_SDF_CORNERS); do echo "== occ-sdf $$corner"; tail -20 build/occ_sdf_$$corner.log; done
	tail -40 build/signoff_run.log
	@if [ -e $(BUILD)/eco.failed ]; then echo "FAIL the ECO left a timing miss or failed (see $(LOGS)/5_4_eco_*.log)"; fi
	@if [ -e $(BUILD)/grt_slew.failed ]; then echo "FAIL slew at global route ($(REPORTS)/5_1_grt_slew.rpt)"; fi
	test ! -e build/signoff.failed -a ! -e build/own_checks.failed -a ! -e $(BUILD)/eco.failed \
		-a ! -e $(BUILD)/grt_slew.failed

clean:
	rm -rf $(BUILD)

# PROJECT CHECKS
include $(wildcard checks/*.mk)
