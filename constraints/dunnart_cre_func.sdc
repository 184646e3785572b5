source constraints/dunnart_cre_clocks.sdc

# CASE ANALYSIS
# Functional mode ties test_mode low, so the controllers select the PLL clocks.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low in functional mode, so every scan flop loads D and the unit gates open
# only by their enables. Its changes are timed in the shift and capture modes.
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are held low outside test, because every SI pin keeps a timing check while
# scan_en is low and scan_in is timed on scan_clk.
set_case_analysis 0 [get_ports scan_in*]

# PORT CLOCKS
# scan_clk reaches only the falling-edge mode flops here, so the test pins count from the
# clock edge.
array set port_clock {chi mesh_clk trace trace_clk apb apb_clk}
set test_reference {-clock scan_clk}

source constraints/dunnart_cre_budgets.sdc
