source constraints/dunnart_cre_clocks.sdc

# CASE ANALYSIS
# Shift runs in test mode, so the reset synchronizers are bypassed and the muxes may take scan_clk.
set_case_analysis 1 [get_ports test_mode]

# Each controller drives its clock mux select from test_mode and scan_en retimed on the
# falling scan_clk edge, which case analysis cannot pass. Through the shift both are high,
# so the mux pins are set here and only scan_clk reaches the domains.
set clock_muxes [get_cells u_occ_*.u_mux_*.u_mux]
set_case_analysis 1 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == B2"]
# Inverted select of the same muxes, which blocks the gated PLL clock.
set_case_analysis 0 [get_pins -of_objects $clock_muxes -filter "lib_pin_name == A2"]

# SCAN ENABLE
# scan_en is left free, so that both of its changes around a capture are timed. Its fall after
# the last shift edge is held against that edge, and its rise after the capture must meet the
# first shift edge, at every SE pin and unit gate test enable. The mode flops take both
# changes on the falling scan_clk edge in between.

# PORT CLOCKS
# Every register runs on scan_clk, so every port counts from it, with its functional budget.
array set port_clock {chi scan_clk trace scan_clk apb scan_clk}

source constraints/dunnart_cre_budgets.sdc
