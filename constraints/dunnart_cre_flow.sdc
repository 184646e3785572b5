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

# SHIFT-MODE HOLD AT THE PORTS
# In shift every register runs on scan_clk, and every port counts from the mean arrival of
# all registers, while here each port counts from its own domain's mean. After the tree the
# mean over all registers is estimated from the three domains' means, weighted by their
# register counts, at each corner. An input of a domain whose mean is later than that, or an
# output of one whose mean is earlier, then needs the difference as extra hold, so the flow's
# hold repair covers shift too. Run pass-3 missed hold in shift by 5.7 ps at the CHI inputs,
# 5.2 ps at the APB outputs and 19.0 ps at the scan outputs. On top of that, each port keeps
# a margin for the change from estimated wires to extracted ones, which cost the CHI inputs
# 7.6 ps in run pass-3.
# The timer reads this file in its caller's scope, so these variables carry names that the
# scripts reading it do not use (a loop variable named corner once overwrote the clock-tree
# check's own).
set port_hold_margin 10
set shift_mean_latest 0.0
set shift_mean_earliest 0.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source /opt/signoff/sdc.tcl
  set domain_clocks {chi mesh_clk trace trace_clk apb apb_clk}
  set all_registers_count 0
  foreach {flow_group flow_clock} $domain_clocks {
    set domain_registers($flow_clock) [llength [all_registers -clock $flow_clock]]
    incr all_registers_count $domain_registers($flow_clock)
    set port_extra_in($flow_group) 0.0
    set port_extra_out($flow_group) 0.0
  }
  lassign [::clock_arrival::measure mesh_clk] flow_clock_name flow_clock_pins flow_means
  set flow_shift_means {}
  foreach flow_corner [dict keys $flow_means] {
    set flow_shift_mean 0.0
    foreach {flow_group flow_clock} $domain_clocks {
      set domain_mean($flow_clock) [mean_clock_arrival $flow_clock $flow_corner]
      set flow_shift_mean [expr {$flow_shift_mean + $domain_mean($flow_clock) * $domain_registers($flow_clock) / double($all_registers_count)}]
    }
    set shift_mean_latest [expr {max($shift_mean_latest, $flow_shift_mean)}]
    lappend flow_shift_means $flow_shift_mean
    foreach {flow_group flow_clock} $domain_clocks {
      set port_extra_in($flow_group) [expr {max($port_extra_in($flow_group), $domain_mean($flow_clock) - $flow_shift_mean)}]
      set port_extra_out($flow_group) [expr {max($port_extra_out($flow_group), $flow_shift_mean - $domain_mean($flow_clock))}]
    }
    puts "Port hold at $flow_corner: shift mean [format %.1f $flow_shift_mean] ps, mesh [format %.1f $domain_mean(mesh_clk)], trace [format %.1f $domain_mean(trace_clk)], apb [format %.1f $domain_mean(apb_clk)]"
  }
  if {[llength $flow_shift_means]} {
    set shift_mean_earliest [tcl::mathfunc::min {*}$flow_shift_means]
  }
  foreach {flow_group flow_clock} $domain_clocks {
    set port_hold_extra(${flow_group}_in) [expr {$port_extra_in($flow_group) + $port_hold_margin}]
    set port_hold_extra(${flow_group}_out) [expr {$port_extra_out($flow_group) + $port_hold_margin}]
  }
}

source constraints/dunnart_cre_budgets.sdc

# FREE TEST PINS
# test_mode changes only while every reset is asserted, at tester speed, so the flow bounds it
# by one scan_clk period and keeps no hold relation to the PLL clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

# The flow times the chains on the PLL clocks, so scan_in gets its shift period as the setup
# bound and keeps its hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# The scan outputs are captured on scan_clk by the tester, while the flow times the chains on
# the PLL clocks. In shift they count from the mean arrival of all registers, so after the
# tree their hold is that mean at the latest corner plus the port margin, as a minimum delay
# from the launching clock's edge with its latency. Before the tree no hold is repaired, and
# the hold check is cut.
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_min_delay [expr {$shift_mean_latest + $port_hold_margin}] -to [get_ports scan_out*]
} else {
  set_false_path -hold -to [get_ports scan_out*]
}

# SCAN ENABLE
# scan_en gets the sign-off budget, 4.0 ns after the mean register arrival in shift. That
# mean is the scan_clk edge before the tree and the estimate above after it, the latest at
# any corner for setup and the earliest, less the port margin, for hold. The mode flops then
# take it on the falling scan_clk edge, and the apb registers on the next apb_clk rise, which
# has scan_clk's period and phase.
set_input_delay -max [expr {4000 + $shift_mean_latest}] -clock scan_clk [get_ports scan_en]
set_input_delay -min [expr {$shift_mean_earliest - $port_hold_margin}] -clock scan_clk [get_ports scan_en]
# The SE pins and test enables of the PLL domains are checked at the sixth PLL edge after the
# tester's rise, ahead of the first capture pulse, as in capture mode
# (dunnart_cre_capture.sdc).
set_multicycle_path -setup -end 6 -from [get_ports scan_en] -to [get_clocks {mesh_clk trace_clk}]
# Hold is kept on the launching edge, which stands for the last shift edge.
set_multicycle_path -hold -end 5 -from [get_ports scan_en] -to [get_clocks {mesh_clk trace_clk}]
# scan_en reaches the scan outputs only through their gates, where sign-off counts both pins
# from the same mean arrival, so any delay meets hold there. The minimum delay on the scan
# outputs above is meant for the chains.
set_false_path -hold -from [get_ports scan_en] -to [get_ports scan_out*]
