# FUNCTIONAL ECO
# Release 1.2 changes the released database by script. The patches in eco/ are applied to a
# copy of the project, the copy is synthesized, tools/eco_netlist.py copies the cones that
# differ into a plan, and flow/eco_patch.tcl places, clocks, stitches and routes them on the
# release's final database. The release's swap sessions and finish stage then run on the
# result. Every ECO file lives under build/eco.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/flow
ECO_RESULTS := $(ECO_BUILD)/results/asap7/dunnart_cre/base
ECO_LOGS := $(ECO_BUILD)/logs/asap7/dunnart_cre/base
ECO_REPORTS := $(ECO_BUILD)/reports/asap7/dunnart_cre/base
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_CONFIG := signoff/dunnart_cre_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY := Makefile design.json checks constraints doc flow model rtl sim tb tests tools
ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ECO_BUILD) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
ECO_SRC_HASH := $(shell find $(ECO_COPY) $(ECO_PATCHES) -type f -not -name '*.pyc' | LC_ALL=C sort | xargs cat | sha256sum | cut -c1-16)
ECO_SYNTH_HASH := $(shell echo $(SYNTH_HASH) $(call digest,$(wildcard eco/rtl*.patch)) | sha256sum | cut -c1-16)
ECO_PLAN_HASH := $(shell echo $(ECO_SYNTH_HASH) $(FINISH_HASH) $(call digest,tools/eco_netlist.py) | sha256sum | cut -c1-16)
ECO_LAYOUT_HASH := $(shell echo $(ECO_PLAN_HASH) $(call digest,flow/eco_patch.tcl flow/eco_route.tcl) | sha256sum | cut -c1-16)
ECO_SWAP_HASH := $(shell echo $(ECO_LAYOUT_HASH) $(ECO_HASH) | sha256sum | cut -c1-16)

.PHONY: eco_src eco_synth eco_plan eco_layout eco_image eco_except eco_swaps eco_finish eco_bench eco_views eco_checks

# The copy's design file names its files from the copy's folder, and signoff reads paths from
# the project's root, so a second design file is written with the paths from the root.
eco_src: $(ECO_STAMPS)/src.$(ECO_SRC_HASH)
$(ECO_STAMPS)/src.$(ECO_SRC_HASH):
	rm -rf $(ECO_SRC) $(ECO_STAMPS)/src.*
	mkdir -p $(ECO_SRC) $(ECO_STAMPS)
	cp -r $(ECO_COPY) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		echo "Applying $$patch"; patch -p1 -s -F0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 tools/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $(ECO_DIR)/design.json
	touch $@

# Synthesis follows only the RTL patches, so a bench patch does not start it again.
eco_synth: $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH)
$(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH): | $(ECO_STAMPS)/src.$(ECO_SRC_HASH)
	rm -f $(ECO_STAMPS)/synth.*
	cd $(ECO_SRC) && $(MAKE) --no-print-directory synth BUILD=$(abspath $(ECO_BUILD)) FLOW_HOME=$(FLOW_HOME)
	touch $@

eco_plan: $(ECO_STAMPS)/plan.$(ECO_PLAN_HASH)
$(ECO_STAMPS)/plan.$(ECO_PLAN_HASH): $(ECO_STAMPS)/synth.$(ECO_SYNTH_HASH) $(STAMPS)/finish.$(FINISH_HASH)
	rm -f $(ECO_STAMPS)/plan.* $(ECO_DIR)/plan.tcl
	python3 tools/eco_netlist.py $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v $(RESULTS)/6_final.odb \
		$(ECO_DIR)/plan.tcl
	touch $@

eco_layout: $(ECO_STAMPS)/layout.$(ECO_LAYOUT_HASH)
$(ECO_STAMPS)/layout.$(ECO_LAYOUT_HASH): $(ECO_STAMPS)/plan.$(ECO_PLAN_HASH)
	rm -f $(ECO_STAMPS)/layout.* $(ECO_RESULTS)/5_eco_*.odb $(ECO_RESULTS)/5_3_fillcell.odb
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(TREE_SDC) $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_eco_patch \
		ECO_DB_IN=$(abspath $(ECO_RESULTS))/5_eco_start.odb ECO_PLAN=$(abspath $(ECO_DIR))/plan.tcl \
		ECO_DB_OUT=$(abspath $(ECO_RESULTS))/5_eco_patch.odb ECO_REPORT=$(abspath $(ECO_REPORTS))/5_eco_patch.rpt
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route \
		DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) ECO_DB_IN=$(abspath $(ECO_RESULTS))/5_eco_patch.odb \
		ECO_NETS=$(abspath $(ECO_RESULTS))/5_eco_patch_nets.txt ECO_DB_OUT=$(abspath $(ECO_RESULTS))/5_3_fillcell.odb \
		ECO_REPORT=$(abspath $(ECO_REPORTS))/5_eco_patch.rpt
	touch $@

# A picture of the new cells' places on the patched database.
eco_image: eco_layout
	ECO_IMAGE_DB=$(ECO_RESULTS)/5_eco_patch.odb ECO_IMAGE_BOXES=$(ECO_DIR)/eco_cells.txt \
		openroad -exit -no_init tools/eco_cells.tcl > $(ECO_DIR)/eco_cells.log 2>&1
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) tools/eco_image.py $(ECO_DIR)/eco_cells.txt $(ECO_DIR)/eco_cells.png

# The cells that the patch sweeps, as [frozen] lists them under except.
eco_except: eco_layout
	grep '^  removed ' $(ECO_REPORTS)/5_eco_patch.rpt | awk '{print $$2}' | LC_ALL=C sort

# The release's swap sessions, on the patched database.
ECO_SWAP_RUN = $(ECO_ORFS) run ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_MARGIN=$(ECO_CLOCK_MARGIN) \
	ECO_SPEF=$(abspath $(ECO_RESULTS))/5_4_eco.spef \
	ECO_SWAPS=$(abspath $(ECO_REPORTS))/5_4_eco_swaps.txt
eco_swaps: $(ECO_STAMPS)/swaps.$(ECO_SWAP_HASH)
$(ECO_STAMPS)/swaps.$(ECO_SWAP_HASH): $(ECO_STAMPS)/layout.$(ECO_LAYOUT_HASH)
	rm -f $(ECO_STAMPS)/swaps.* $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_4_eco*.odb $(ECO_RESULTS)/5_4_eco.spef \
		$(ECO_REPORTS)/5_4_eco_swaps.txt $(ECO_BUILD)/eco.failed
	mkdir -p $(ECO_REPORTS) && touch $(ECO_REPORTS)/5_4_eco_swaps.txt
	cp $(ECO_RESULTS)/5_3_fillcell.odb $(ECO_RESULTS)/5_4_eco_start.odb
	$(ECO_SWAP_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_extract CORNERS=fast ECO_MODE=extract \
		ECO_DB_IN=$(abspath $(ECO_RESULTS))/5_4_eco_start.odb || \
		{ echo "ECO FAILED in extraction, and make signoff fails"; touch $(ECO_BUILD)/eco.failed; }
	previous=5_4_eco_start; \
	$(ECO_SWAP_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_clock CORNERS=slow ECO_MODE=clock \
		ECO_DB_IN=$(abspath $(ECO_RESULTS))/$$previous.odb ECO_DB_OUT=$(abspath $(ECO_RESULTS))/5_4_eco_clock.odb || \
		{ echo "ECO FAILED in the clock step, and make signoff fails"; touch $(ECO_BUILD)/eco.failed; }; \
	test -e $(ECO_RESULTS)/5_4_eco_clock.odb && previous=5_4_eco_clock; \
	for mode in $(ECO_MODES); do \
		$(ECO_SWAP_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$mode CORNERS=fast ECO_MODE=$$mode \
			ECO_DB_IN=$(abspath $(ECO_RESULTS))/$$previous.odb ECO_DB_OUT=$(abspath $(ECO_RESULTS))/5_4_eco_$$mode.odb || \
			{ echo "ECO FAILED in $$mode, and make signoff fails"; touch $(ECO_BUILD)/eco.failed; }; \
		test -e $(ECO_RESULTS)/5_4_eco_$$mode.odb && previous=5_4_eco_$$mode; \
	done; \
	cp $(ECO_RESULTS)/$$previous.odb $(ECO_RESULTS)/5_route.odb
	for mode in $(ECO_MODES); do \
		$(ECO_SWAP_RUN) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_check_$$mode CORNERS=slow ECO_MODE=$$mode \
			ECO_CHECK=1 ECO_DB_IN=$(abspath $(ECO_RESULTS))/5_route.odb || \
			{ echo "ECO FAILED: $$mode misses setup at SS, and make signoff fails"; touch $(ECO_BUILD)/eco.failed; }; \
	done
	cat $(ECO_REPORTS)/5_4_eco_swaps.txt
	$(ECO_ORFS) do-5_route.sdc
	touch $@

eco_finish: $(ECO_STAMPS)/finish.$(ECO_SWAP_HASH)
$(ECO_STAMPS)/finish.$(ECO_SWAP_HASH): $(ECO_STAMPS)/swaps.$(ECO_SWAP_HASH)
	rm -f $(ECO_STAMPS)/finish.*
	$(ECO_ORFS) do-finish do-gds
	touch $@

# The views and the own checks run in the copy, on the ECO's database, with the patched RTL.
ECO_IN_COPY = cd $(ECO_SRC) && $(MAKE) --no-print-directory BUILD=$(abspath $(ECO_BUILD)) FLOW_HOME=$(FLOW_HOME)
# The patched design's bench, as CI runs it.
eco_bench: eco_src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff_eco_bench

eco_views: eco_finish
	$(ECO_IN_COPY) views VIEWS_AFTER= VIEWS=$(abspath $(ECO_DIR))/views

eco_checks: eco_finish
	rm -f $(ECO_DIR)/own_checks.failed
	for check in $(OWN_CHECKS); do \
		echo "== $$check"; $(ECO_IN_COPY) $$check || { echo "== $$check FAILED"; touch $(ECO_DIR)/own_checks.failed; }; \
	done
	test ! -e $(ECO_DIR)/own_checks.failed

