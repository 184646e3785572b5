source constraints/dunnart_cre_clocks.sdc

# CASE ANALYSIS
# Capture runs in test mode, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# scan_en low makes every scan flop load D for the capture pulses.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are held low in capture, because every SI pin keeps a timing check while
# scan_en is low and scan_in is timed on scan_clk.
set_case_analysis 0 [get_ports scan_in*]

# After the last shift edge the retimed scan_en in each controller is low, so both clock muxes
# pass the PLL clocks. Case analysis cannot pass the retiming flop, so the mux pins are set here.
set clock_muxes [get_cells u_occ_*.u_mux_*.u_mux]
set_case_analysis 0 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == B2"]
# Inverted select of the same muxes, which opens the path from the pulse gates.
set_case_analysis 1 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == A2"]

# test_capture_sel is left free. Each pattern pulses one domain, and with the select free both
# controllers pass pulses, so one mode times the launch and capture of both domains at their
# functional periods. Paths between the domains are the crossings bounded in the budgets.

# PORT CLOCKS
# The APB mux selects scan_clk whenever test_mode is high, so the APB pins count from it.
array set port_clock {chi mesh_clk trace trace_clk apb scan_clk}

source constraints/dunnart_cre_budgets.sdc
