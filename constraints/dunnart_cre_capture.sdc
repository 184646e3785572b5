source constraints/dunnart_cre_clocks.sdc

# CASE ANALYSIS
# Capture runs in test mode, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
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

# SCAN ENABLE
# scan_en is left free, so that its fall is timed against the edges that follow it. The
# mode flops take it on the falling scan_clk edge 5 ns after the tester's rise, and the apb
# registers and gates on the next rise, both at their default relations.

# In the PLL domains the first edge after the fall is the first capture pulse. capture_q
# rises on the falling scan_clk edge, and the pulse comes on the third PLL edge after the one
# at which the synchronizer's first stage takes it (second stage, pulse register, then the
# gate), so at least 5 ns + 3 PLL periods after the tester's rise. SE pins and test enables
# are checked at the sixth PLL edge, 7.50 ns for mesh_clk and 8.57 ns for trace_clk, which
# leaves 1.25 ns and 0.71 ns for the PLL insertion at the synchronizer, less the scan_clk
# insertion at the mode flops and their clock-to-output.
set_multicycle_path -setup -end 6 -from [get_ports scan_en] -to [get_clocks {mesh_clk trace_clk}]
# Hold is kept on the launching edge. The last capture pulse comes at most 5 ns + 5 PLL
# periods after it, and scan_en stays low for at least 30 ns, so its rise has more than 17 ns.
set_multicycle_path -hold -end 5 -from [get_ports scan_en] -to [get_clocks {mesh_clk trace_clk}]

# The gates on the scan outputs hold them low while scan_en is low, which it is from before
# the first capture pulse until after the last, so a PLL edge never reaches a scan output.
# These paths are bounded by one scan_clk period only, with no hold relation to the tester.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {mesh_clk trace_clk}] -to [get_ports scan_out*]
set_false_path -hold -from [get_clocks {mesh_clk trace_clk}] -to [get_ports scan_out*]
