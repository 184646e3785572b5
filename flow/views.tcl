# HAND-OFF VIEWS
# One corner is loaded a session, because with several loaded the fast model takes the slow
# clock-to-output delays and hides hold misses at the parent.
# read_liberty.tcl uses and unsets the name "corner".
set view_corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# CONSTRAINTS
# The functional constraints hold the test pins by case analysis. The drive of the inputs is
# left to the parent, because the model would otherwise count the driving cell into every arc.
# Neither set_input_transition nor set_drive takes a driving cell off a port in the timer, so
# the constraints' set_driving_cell is read as a no-op here.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/dunnart_cre_func.sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_input_transition 0 [all_inputs]

# TIMING MODEL
write_timing_model -library_name dunnart_cre_$view_corner $views/dunnart_cre_$view_corner.lib

# LAYOUT VIEWS
if {$view_corner eq "typical"} {
  write_spef $views/dunnart_cre.spef
  write_abstract_lef -bloat_occupied_layers $views/dunnart_cre.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/dunnart_cre.v
}
