source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# CLOCK CONTROLLER MODE FLOPS
# The two controllers' mode flops have equal inputs, and synthesis would merge them into one
# pair that drives both controllers' muxes. Each controller keeps its own, next to its roots.
yosys proc
select -set mode_flops cre_occ*/w:shift_q cre_occ*/w:capture_q %u %ci1 cre_occ*/t:\$*dff* %i
select -assert-count 4 @mode_flops
setattr -set keep 1 @mode_flops

# ARRAYS
# Unpacked arrays arrive as memories. Each word becomes its own register here, before
# synthesis can merge the write ports into one wide word, so that registers keep the RTL's
# names (state_q[5][1], not a bit of one merged word).
memory_collect
memory_map

# GENERIC SYNTHESIS
synth -flatten -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print

# Register names follow the RTL, so that equivalence and the scan script can find them.
# Tcl's own rename hides the Yosys command, hence the prefix.
splitnets
yosys rename -wire t:*DFF*
opt -purge

# CLOCK GATES
# Every group of enabled registers gets a unit-level gate ahead of flop mapping. The test
# enable is tied low here and moved to scan_en by the flow once scan flops are in.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# LATCHES AND FLOPS
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# LOGIC MAPPING
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
