# One corner is loaded a session, because with several loaded the fast model takes the slow
# clock-to-output delays and hides hold misses at the parent.
set view_corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
source $::env(SCRIPTS_DIR)/util.tcl
source flow/views_liberty.tcl
read_db $::env(VIEWS_DB)
source flow/views_names.tcl

# PARASITICS
# The kit's LEF gives the cuts no resistance, so extraction would take every via as a short.
# They get the values of the platform's setRC.tcl in ohms, with V9 as V8, as in the sign-off
# extraction. The kit's rules hold one process corner, so the SPEF is the same at every corner.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/dunnart_cre_$view_corner.spef
# Extraction does not annotate the timer, so the model reads the file back.
read_spef $views/dunnart_cre_$view_corner.spef

# CONSTRAINTS
# The functional constraints hold the test pins by case analysis. The drive of the inputs and
# the load of the outputs are left to the parent, so set_driving_cell and set_load are read as
# no-ops here. Neither set_input_transition nor set_drive takes a driving cell off a port in the
# timer, and the model writer, which sets the port loads aside while it builds the model, still
# timed each output with the constraints' 10 fF and then added its driver's delay from the
# output's own wire to the table's load on top. With that load read, every clock-to-output arc
# of release 1.0's models read late by the output driver's delay into 10 fF: 28.9 ps at SS,
# 18.5 at TT and 13.2 at FF.
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
  rename $command views_$command
  proc $command {args} {}
}
read_sdc constraints/dunnart_cre_func.sdc
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename views_$command $command
}
set_input_transition 0 [all_inputs]

# Every input, the clock pins included, must now switch in zero time.
set driven {}
foreach port [all_inputs] {
  if {[get_property $port slew_max] != 0 || [get_property $port slew_min] != 0} {
    lappend driven [get_full_name $port]
  }
}
if {[llength $driven] > 0} {
  error "views: [llength $driven] inputs keep a driving cell, for example [lrange $driven 0 4]"
}

# TIMING MODEL
write_timing_model -library_name dunnart_cre_$view_corner $views/dunnart_cre_$view_corner.lib

# LAYOUT VIEWS
if {$view_corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/dunnart_cre.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/dunnart_cre.v
}
