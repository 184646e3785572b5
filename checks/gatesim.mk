GATESIM_DIR := build/checks/gatesim
GATESIM_DB ?= $(RESULTS)/6_final.odb
GATESIM_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
GATESIM_TIMEOUT ?= 900
GATESIM_CUT_CHAIN ?= 5

.PHONY: gatesim-cells gatesim-netlist scan-shift scan-shift-broken occ-netlist occ-netlist-broken

# CELL MODELS
# Logic is the same at every corner, so the typical Liberty of each family and threshold
# voltage is read.
GATESIM_LIBS = $(foreach family,AO OA INVBUF SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
	$(wildcard $(GATESIM_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_2*.lib*)))
GATESIM_CELLS := $(GATESIM_DIR)/cells/asap7_cells.sv
GATESIM_MACROS := sim/fakeregfile_64x64.v sim/fakeregfile_32x46.v sim/fakeram_256x64.v sim/fakeram7_64x256.v

gatesim-cells: $(GATESIM_CELLS)

# The clock-gate models are written by hand in the generator, so the library is kept only
# when they pass one clean pulse per enabled cycle.
$(GATESIM_CELLS): checks/cells/liberty_cells.py checks/cells/icg_tb.sv
	@test $(words $(GATESIM_LIBS)) -eq 15 || \
		{ echo "FAIL found $(words $(GATESIM_LIBS)) of 15 Liberty files in $(GATESIM_PLATFORM)"; exit 1; }
	python3 checks/cells/liberty_cells.py --out $@.part $(GATESIM_LIBS)
	iverilog -g2012 -s icg_tb -o $(GATESIM_DIR)/cells/icg.vvp $@.part checks/cells/icg_tb.sv
	vvp -n $(GATESIM_DIR)/cells/icg.vvp > $(GATESIM_DIR)/cells/icg.log 2>&1; \
		status=$$?; tail -3 $(GATESIM_DIR)/cells/icg.log; \
		test $$status -eq 0 && grep -q "^ICG PASS" $(GATESIM_DIR)/cells/icg.log
	mv $@.part $@

# NETLIST
# Written again on every run, because GATESIM_DB may name another database.
GATESIM_NETLIST := $(GATESIM_DIR)/netlist/dunnart_cre.v

gatesim-netlist:
	@test -f $(GATESIM_DB) || { echo "FAIL no database at $(GATESIM_DB)"; exit 1; }
	rm -f $(GATESIM_NETLIST)
	mkdir -p $(GATESIM_DIR)/netlist
	GATESIM_DB=$(GATESIM_DB) GATESIM_NETLIST=$(GATESIM_NETLIST) \
		openroad -exit -no_init -threads 1 checks/gatesim_netlist.tcl > $(GATESIM_DIR)/netlist/netlist.log 2>&1 || \
		{ tail -20 $(GATESIM_DIR)/netlist/netlist.log; exit 1; }
	@test -s $(GATESIM_NETLIST) || { echo "FAIL no netlist written from $(GATESIM_DB)"; exit 1; }
	@echo "Netlist of $(GATESIM_DB) in $(GATESIM_NETLIST)"

# SCAN SHIFT
# The chains' lengths and polarities come from the netlist. The simulation fails on any
# mismatch, and the trace fails on a chain that does not reach its scan_out.
GATESIM_IVERILOG := iverilog -g2012

scan-shift: gatesim-netlist $(GATESIM_CELLS)
	rm -rf $(GATESIM_DIR)/scan
	python3 checks/gatesim_chains.py $(GATESIM_NETLIST) --out $(GATESIM_DIR)/scan
	$(GATESIM_IVERILOG) -s scan_shift_tb -I $(GATESIM_DIR)/scan -o $(GATESIM_DIR)/scan/scan.vvp \
		$(GATESIM_CELLS) $(GATESIM_MACROS) $(GATESIM_NETLIST) checks/scan_shift_tb.sv
	timeout $(GATESIM_TIMEOUT) vvp -n $(GATESIM_DIR)/scan/scan.vvp > $(GATESIM_DIR)/scan/scan.log 2>&1; \
		status=$$?; cat $(GATESIM_DIR)/scan/scan.log; \
		test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(GATESIM_DIR)/scan/scan.log

# The scan input of one flop in the middle of chain GATESIM_CUT_CHAIN is tied low in a copy.
# Both the trace of that copy and its simulation against the intact chains must fail on that
# chain alone, and only then does this target pass.
GATESIM_CUT := $(GATESIM_DIR)/scan_cut

scan-shift-broken: gatesim-netlist $(GATESIM_CELLS)
	rm -rf $(GATESIM_CUT)
	python3 checks/gatesim_chains.py $(GATESIM_NETLIST) --out $(GATESIM_CUT) --break-chain $(GATESIM_CUT_CHAIN)
	python3 checks/gatesim_chains.py $(GATESIM_CUT)/dunnart_cre_cut.v --out $(GATESIM_CUT)/trace \
		> $(GATESIM_CUT)/trace.log 2>&1; cat $(GATESIM_CUT)/trace.log
	grep -q "^SCAN TRACE FAIL: 1 broken chains" $(GATESIM_CUT)/trace.log
	grep -Eq "^ +$(GATESIM_CUT_CHAIN) .*BROKEN" $(GATESIM_CUT)/trace.log
	$(GATESIM_IVERILOG) -s scan_shift_tb -I $(GATESIM_CUT) -o $(GATESIM_CUT)/scan.vvp \
		$(GATESIM_CELLS) $(GATESIM_MACROS) $(GATESIM_CUT)/dunnart_cre_cut.v checks/scan_shift_tb.sv
	timeout $(GATESIM_TIMEOUT) vvp -n $(GATESIM_CUT)/scan.vvp > $(GATESIM_CUT)/scan.log 2>&1; \
		status=$$?; cat $(GATESIM_CUT)/scan.log; test $$status -eq 0
	grep -q "^SCAN SHIFT FAIL (1 of 16 chains)" $(GATESIM_CUT)/scan.log
	grep -Eq "^ +$(GATESIM_CUT_CHAIN) .* FAIL$$" $(GATESIM_CUT)/scan.log
	@echo "PASS: the shift check fails on chain $(GATESIM_CUT_CHAIN) of the cut copy and on no other"

# CLOCK CONTROLLERS
GATESIM_OCC := $(GATESIM_DIR)/occ

occ-netlist: gatesim-netlist $(GATESIM_CELLS)
	rm -rf $(GATESIM_OCC)
	python3 checks/gatesim_chains.py $(GATESIM_NETLIST) --out $(GATESIM_OCC)
	python3 checks/gatesim_clocks.py $(GATESIM_NETLIST) --out $(GATESIM_OCC)
	$(GATESIM_IVERILOG) -s occ_netlist_tb -I $(GATESIM_OCC) -o $(GATESIM_OCC)/occ.vvp \
		$(GATESIM_CELLS) $(GATESIM_MACROS) $(GATESIM_NETLIST) checks/occ_netlist_tb.sv
	timeout $(GATESIM_TIMEOUT) vvp -n $(GATESIM_OCC)/occ.vvp > $(GATESIM_OCC)/occ.log 2>&1; \
		status=$$?; cat $(GATESIM_OCC)/occ.log; \
		test $$status -eq 0 && grep -q "^OCC NETLIST PASS" $(GATESIM_OCC)/occ.log

# A copy whose mesh gated root gate is held open must fail the controller check.
GATESIM_OPEN := $(GATESIM_DIR)/occ_open

occ-netlist-broken: gatesim-netlist $(GATESIM_CELLS)
	rm -rf $(GATESIM_OPEN)
	python3 checks/gatesim_chains.py $(GATESIM_NETLIST) --out $(GATESIM_OPEN)
	python3 checks/gatesim_clocks.py $(GATESIM_NETLIST) --out $(GATESIM_OPEN) --open-gate
	$(GATESIM_IVERILOG) -s occ_netlist_tb -I $(GATESIM_OPEN) -o $(GATESIM_OPEN)/occ.vvp \
		$(GATESIM_CELLS) $(GATESIM_MACROS) $(GATESIM_OPEN)/dunnart_cre_open.v checks/occ_netlist_tb.sv
	timeout $(GATESIM_TIMEOUT) vvp -n $(GATESIM_OPEN)/occ.vvp > $(GATESIM_OPEN)/occ.log 2>&1; \
		status=$$?; cat $(GATESIM_OPEN)/occ.log; test $$status -eq 0
	grep -q "^OCC NETLIST FAIL" $(GATESIM_OPEN)/occ.log
	grep -q "mesh gated root: [0-9]* PLL" $(GATESIM_OPEN)/occ.log
	@echo "PASS: the controller check fails on the copy with the mesh gated root held open"

# CONTROLLERS WITH ROUTED DELAYS
# The netlist and its SDF come from one session on GATESIM_DB at GATESIM_CORNER (SS or FF),
# with parasitics extracted from the routes. A placed database without a clock tree takes
# GATESIM_PARASITICS=placement GATESIM_TREE=0. The SS run takes the SDF's late delays and the
# FF run its early ones.
GATESIM_CORNER ?= SS
GATESIM_PARASITICS ?= extract
GATESIM_TREE ?= 1
GATESIM_SDF_TIMEOUT ?= 7200
# Annotating every wire takes Icarus hours on this netlist (checks/gatesim_sdf.py, WIRES), so
# the default keeps the wires of the clock network, the scan paths and the controllers.
GATESIM_SDF_WIRES ?= timing
GATESIM_SDF_DIR = $(GATESIM_DIR)/sdf/$(GATESIM_CORNER)
GATESIM_SDF_SELECT = $(if $(filter FF,$(GATESIM_CORNER)),min,max)
GATESIM_SDF_SETTINGS = $(GATESIM_DB) $(GATESIM_CORNER) $(GATESIM_PARASITICS) $(GATESIM_TREE) $(GATESIM_SDF_WIRES)
GATESIM_TIMED_CELLS := $(GATESIM_DIR)/cells/asap7_cells_timed.sv
GATESIM_SDF_RUN = $(GATESIM_IVERILOG) -gspecify -ginterconnect -s occ_sdf_tb

.PHONY: gatesim-sdf occ-sdf occ-sdf-broken

# The timed models carry the same logic as the zero-delay ones, so they pass the same
# clock-gate check before they are kept.
$(GATESIM_TIMED_CELLS): checks/cells/liberty_cells.py checks/cells/icg_tb.sv
	@test $(words $(GATESIM_LIBS)) -eq 15 || \
		{ echo "FAIL found $(words $(GATESIM_LIBS)) of 15 Liberty files in $(GATESIM_PLATFORM)"; exit 1; }
	python3 checks/cells/liberty_cells.py --timed --out $@.part $(GATESIM_LIBS)
	iverilog -g2012 -s icg_tb -o $(GATESIM_DIR)/cells/icg_timed.vvp $@.part checks/cells/icg_tb.sv
	vvp -n $(GATESIM_DIR)/cells/icg_timed.vvp > $(GATESIM_DIR)/cells/icg_timed.log 2>&1; \
		status=$$?; tail -3 $(GATESIM_DIR)/cells/icg_timed.log; \
		test $$status -eq 0 && grep -q "^ICG PASS" $(GATESIM_DIR)/cells/icg_timed.log
	mv $@.part $@

gatesim-sdf: $(GATESIM_TIMED_CELLS)
	@test -f $(GATESIM_DB) || { echo "FAIL no database at $(GATESIM_DB)"; exit 1; }
	@test "$(GATESIM_CORNER)" = SS -o "$(GATESIM_CORNER)" = FF || \
		{ echo "FAIL GATESIM_CORNER is $(GATESIM_CORNER), not SS or FF"; exit 1; }
	rm -rf $(GATESIM_SDF_DIR)
	mkdir -p $(GATESIM_SDF_DIR)
	GATESIM_DB=$(GATESIM_DB) GATESIM_NETLIST=$(GATESIM_SDF_DIR)/dunnart_cre.v GATESIM_CORNER=$(GATESIM_CORNER) \
		GATESIM_TREE=$(GATESIM_TREE) GATESIM_PARASITICS=$(GATESIM_PARASITICS) \
		GATESIM_SDF=$(GATESIM_SDF_DIR)/dunnart_cre_sta.sdf timeout $(GATESIM_TIMEOUT) \
		openroad -exit -no_init -threads 1 checks/gatesim_sdf.tcl > $(GATESIM_SDF_DIR)/sdf.log 2>&1 || \
		{ tail -20 $(GATESIM_SDF_DIR)/sdf.log; exit 1; }
	@test -s $(GATESIM_SDF_DIR)/dunnart_cre_sta.sdf -a -s $(GATESIM_SDF_DIR)/dunnart_cre.v || \
		{ echo "FAIL no SDF or netlist written from $(GATESIM_DB)"; exit 1; }
	python3 checks/gatesim_sdf.py $(GATESIM_SDF_DIR)/dunnart_cre_sta.sdf --models $(GATESIM_TIMED_CELLS) \
		--select $(GATESIM_SDF_SELECT) --out $(GATESIM_SDF_DIR)/dunnart_cre.sdf \
		--wires $(GATESIM_SDF_WIRES) --netlist $(GATESIM_SDF_DIR)/dunnart_cre.v \
		--rename $(GATESIM_SDF_DIR)/dunnart_cre.v $(GATESIM_SDF_DIR)/dunnart_cre_sdf.v
	echo "$(GATESIM_SDF_SETTINGS)" > $(GATESIM_SDF_DIR)/settings

# The simulation reads the netlist in groups of cells, with each wire delay as a delay cell
# (checks/gatesim_group.py), because Icarus finds each SDF name by a linear search of its
# scope, which in the flat netlist took longer than the time-out.
# Any SDF message from Icarus fails the run, because each one is a delay left out.
GATESIM_GROUP = python3 checks/gatesim_group.py --models $(GATESIM_TIMED_CELLS) $(GATESIM_MACROS)

occ-sdf: gatesim-sdf
	python3 checks/gatesim_chains.py $(GATESIM_SDF_DIR)/dunnart_cre.v --out $(GATESIM_SDF_DIR)/occ
	python3 checks/gatesim_clocks.py $(GATESIM_SDF_DIR)/dunnart_cre.v --out $(GATESIM_SDF_DIR)/occ
	python3 checks/gatesim_sdf.py --rename $(GATESIM_SDF_DIR)/occ/clocks.svh $(GATESIM_SDF_DIR)/occ/clocks.svh
	$(GATESIM_GROUP) --netlist $(GATESIM_SDF_DIR)/dunnart_cre_sdf.v \
		--sdf $(GATESIM_SDF_DIR)/dunnart_cre.sdf $(GATESIM_SDF_DIR)/occ/dunnart_cre_grouped.sdf \
		--probes $(GATESIM_SDF_DIR)/occ/clocks.svh $(GATESIM_SDF_DIR)/occ/clocks.svh \
		--out $(GATESIM_SDF_DIR)/occ/dunnart_cre_grouped.v
	$(GATESIM_SDF_RUN) -I $(GATESIM_SDF_DIR)/occ -DSDF_FILE=\"$(abspath $(GATESIM_SDF_DIR)/occ/dunnart_cre_grouped.sdf)\" \
		-o $(GATESIM_SDF_DIR)/occ/occ.vvp $(GATESIM_TIMED_CELLS) $(GATESIM_MACROS) \
		$(GATESIM_SDF_DIR)/occ/dunnart_cre_grouped.v checks/occ_sdf_tb.sv
	timeout $(GATESIM_SDF_TIMEOUT) vvp -n $(GATESIM_SDF_DIR)/occ/occ.vvp -sdf-warn > $(GATESIM_SDF_DIR)/occ/occ.log 2>&1; \
		status=$$?; grep -v "^SDF" $(GATESIM_SDF_DIR)/occ/occ.log; grep -m 10 "^SDF" $(GATESIM_SDF_DIR)/occ/occ.log; \
		messages=$$(grep -c "^SDF \(ERROR\|WARNING\)" $(GATESIM_SDF_DIR)/occ/occ.log); \
		echo "$$messages SDF errors and warnings at $(GATESIM_CORNER) on $(GATESIM_DB)"; \
		test $$status -eq 0 -a $$messages -eq 0 && grep -q "^OCC SDF PASS" $(GATESIM_SDF_DIR)/occ/occ.log

# The copy whose mesh gated root gate is held open must fail the annotated check on that
# root, with the SDF of the last gatesim-sdf run at the same settings. The copy ties the
# gate's test enable, so the wire from its tie cell is left out of that SDF.
GATESIM_SDF_OPEN = $(GATESIM_SDF_DIR)/occ_open

occ-sdf-broken:
	@test -f $(GATESIM_SDF_DIR)/dunnart_cre.sdf || { echo "FAIL run occ-sdf first"; exit 1; }
	@test "$$(cat $(GATESIM_SDF_DIR)/settings)" = "$(GATESIM_SDF_SETTINGS)" || \
		{ echo "FAIL gatesim-sdf last ran with $$(cat $(GATESIM_SDF_DIR)/settings)"; exit 1; }
	rm -rf $(GATESIM_SDF_OPEN)
	python3 checks/gatesim_chains.py $(GATESIM_SDF_DIR)/dunnart_cre.v --out $(GATESIM_SDF_OPEN)
	python3 checks/gatesim_clocks.py $(GATESIM_SDF_DIR)/dunnart_cre.v --out $(GATESIM_SDF_OPEN) --open-gate
	python3 checks/gatesim_sdf.py $(GATESIM_SDF_DIR)/dunnart_cre_sta.sdf --models $(GATESIM_TIMED_CELLS) \
		--select $(GATESIM_SDF_SELECT) --out $(GATESIM_SDF_OPEN)/dunnart_cre_open.sdf \
		--wires $(GATESIM_SDF_WIRES) --netlist $(GATESIM_SDF_DIR)/dunnart_cre.v \
		--tied u_occ_mesh.u_gate_gated.u_icg/SE \
		--rename $(GATESIM_SDF_OPEN)/clocks.svh $(GATESIM_SDF_OPEN)/clocks.svh \
		--rename $(GATESIM_SDF_OPEN)/dunnart_cre_open.v $(GATESIM_SDF_OPEN)/dunnart_cre_open_sdf.v
	$(GATESIM_GROUP) --netlist $(GATESIM_SDF_OPEN)/dunnart_cre_open_sdf.v \
		--sdf $(GATESIM_SDF_OPEN)/dunnart_cre_open.sdf $(GATESIM_SDF_OPEN)/dunnart_cre_open_grouped.sdf \
		--probes $(GATESIM_SDF_OPEN)/clocks.svh $(GATESIM_SDF_OPEN)/clocks.svh \
		--out $(GATESIM_SDF_OPEN)/dunnart_cre_open_grouped.v
	$(GATESIM_SDF_RUN) -I $(GATESIM_SDF_OPEN) -DSDF_FILE=\"$(abspath $(GATESIM_SDF_OPEN)/dunnart_cre_open_grouped.sdf)\" \
		-o $(GATESIM_SDF_OPEN)/occ.vvp $(GATESIM_TIMED_CELLS) $(GATESIM_MACROS) \
		$(GATESIM_SDF_OPEN)/dunnart_cre_open_grouped.v checks/occ_sdf_tb.sv
	timeout $(GATESIM_SDF_TIMEOUT) vvp -n $(GATESIM_SDF_OPEN)/occ.vvp -sdf-warn > $(GATESIM_SDF_OPEN)/occ.log 2>&1; \
		status=$$?; grep -v "^SDF" $(GATESIM_SDF_OPEN)/occ.log; test $$status -eq 0
	! grep -q "^SDF \(ERROR\|WARNING\)" $(GATESIM_SDF_OPEN)/occ.log
	grep -q "^OCC SDF FAIL" $(GATESIM_SDF_OPEN)/occ.log
	grep -q "mesh gated root: [0-9]* PLL" $(GATESIM_SDF_OPEN)/occ.log
	@echo "PASS: the annotated controller check fails on the copy with the mesh gated root held open"
