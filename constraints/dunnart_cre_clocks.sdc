# CLOCKS
# All four clocks exist in every mode. scan_clk also clocks the controllers' mode flops, and
# the PLL clocks also clock the controllers' own flops ahead of the clock muxes.
create_clock -name mesh_clk -period 1250 [get_ports mesh_clk]
create_clock -name trace_clk -period 1428.57 [get_ports trace_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]
