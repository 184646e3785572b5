# CAPTURE-MODE HOLD ON THE ROUTED DATABASE
# The flow's constraints set the clock muxes to the functional clocks, so they time the APB
# registers on apb_clk only. In capture the APB mux passes scan_clk, and the APB pins count
# from scan_clk's arrival there, so the flow never sees those hold checks. This session loads
# the capture constraints with parasitics extracted from the routes and writes each endpoint
# whose hold slack at the fast corner lies below the margin, with its slack in ps, for the ECO
# (flow/eco.tcl) to mend. With ECO_CHECK set, it fails instead when any endpoint is listed.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/final_prepare.tcl

# PARASITICS
# Extracted before the constraints are read, because the port budgets take their reference
# from the clock arrivals at the registers. Each corner reads the file for itself.
set spef $::env(ECO_SPEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/dunnart_cre_capture.sdc

# ENDPOINTS BELOW THE MARGIN
set margin $::env(ECO_HOLD_MARGIN)
report_worst_slack -min
report_worst_slack -max
set ends [find_timing_paths -path_delay min -scenes fast -slack_max $margin \
  -group_path_count 100000 -endpoint_path_count 1]
set out [open $::env(ECO_LIST) w]
set count 0
foreach path_end $ends {
  set pin [get_full_name [$path_end pin]]
  set slack [get_property $path_end slack]
  puts $out "$pin [format %.2f $slack]"
  puts "Capture hold below $margin ps: $pin [format %.2f $slack] ps"
  incr count
}
close $out
puts "Capture-mode endpoints below the hold margin at FF: $count"
if {[info exists ::env(ECO_CHECK)] && $::env(ECO_CHECK) eq "1" && $count > 0} {
  error "capture mode misses hold plus $margin ps at $count endpoints"
}
