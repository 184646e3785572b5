source constraints/dunnart_cre_clocks.sdc

# CASE ANALYSIS
# test_mode and scan_en are left free, so that the flow buffers them and repairs hold on the
# scan paths. The clock muxes are set to the functional clocks instead: behind each mux both
# clocks share every buffer, so shift hold within a domain is the same check as functional
# hold, and the two clocks never meet on one register.
set clock_muxes [get_cells {u_occ_*.u_mux_*.u_mux u_apb_mux.u_mux}]
set_case_analysis 0 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == B2"]
# Inverted select of the same muxes.
set_case_analysis 1 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == A2"]

# PORT CLOCKS
# With the muxes set, scan_clk reaches only the falling-edge mode flops, so the test pins
# count from the clock edge.
array set port_clock {chi mesh_clk trace trace_clk apb apb_clk}
set test_reference {-clock scan_clk}

source constraints/dunnart_cre_budgets.sdc

# FREE TEST PINS
# scan_en and test_mode change only between shift and capture, at tester speed, so the flow
# bounds them by one scan_clk period and keeps no hold relation to the PLL clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
# The flow times the chains on the PLL clocks, so scan_in gets its shift period as the setup
# bound and keeps its hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# The scan outputs are captured on scan_clk by the tester, while the flow times the chains on
# the PLL clocks.
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
