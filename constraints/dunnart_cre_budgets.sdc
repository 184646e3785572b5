source /opt/signoff/sdc.tcl

# HOLD MARGIN ON THE PORTS
# Extra hold required at the ports, in ps. It is zero in the sign-off modes. The flow sets it
# (dunnart_cre_flow.sdc), so that its hold repair also covers shift mode, where every port
# counts from the mean arrival of all registers, and the change from estimated wires to
# extracted ones.
foreach port_group {chi_in chi_out trace_in trace_out apb_in apb_out} {
  if {![info exists port_hold_extra($port_group)]} {
    set port_hold_extra($port_group) 0
  }
}

# CHI PORT
set chi_reference [at_mean_arrival $port_clock(chi)]
set chi_inputs [get_ports -filter "direction == input" chi_*]
set chi_outputs [get_ports -filter "direction == output" chi_*]
set_input_delay -max 560 {*}$chi_reference $chi_inputs
set_input_delay -min [expr {-$port_hold_extra(chi_in)}] {*}$chi_reference $chi_inputs
set_output_delay -max 560 {*}$chi_reference $chi_outputs
set_output_delay -min [expr {-$port_hold_extra(chi_out)}] {*}$chi_reference $chi_outputs

# TRACE STREAM
set trace_reference [at_mean_arrival $port_clock(trace)]
set trace_inputs [get_ports {trace_valid trace_data*}]
set_input_delay -max 700 {*}$trace_reference $trace_inputs
set_input_delay -min [expr {-$port_hold_extra(trace_in)}] {*}$trace_reference $trace_inputs
set_output_delay -max 640 {*}$trace_reference [get_ports trace_ready]
set_output_delay -min [expr {-$port_hold_extra(trace_out)}] {*}$trace_reference [get_ports trace_ready]

# APB
set apb_reference [at_mean_arrival $port_clock(apb)]
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set_input_delay -max 4500 {*}$apb_reference $apb_inputs
set_input_delay -min [expr {-$port_hold_extra(apb_in)}] {*}$apb_reference $apb_inputs
set_output_delay -max 4500 {*}$apb_reference $apb_outputs
set_output_delay -min [expr {-$port_hold_extra(apb_out)}] {*}$apb_reference $apb_outputs

# SCAN AND TEST PINS
# Where scan_clk reaches only the falling-edge mode flops, the mode gives the clock edge as
# the reference instead.
if {![info exists test_reference]} {
  set test_reference [at_mean_arrival scan_clk]
}
set test_inputs [get_ports {scan_en scan_in* test_mode test_capture_sel}]
set_input_delay -max 4000 {*}$test_reference $test_inputs
set_input_delay -min 0 {*}$test_reference $test_inputs
set_output_delay -max 4000 {*}$test_reference [get_ports scan_out*]
set_output_delay -min 0 {*}$test_reference [get_ports scan_out*]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros come with a typical view only, so their own delays get twice the margin.
set typical_macros [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_macros
set_timing_derate -late 1.10 -cell_delay $typical_macros

# CROSSINGS
# Each crossing ends on the D pin of a two-flop synchronizer or of a register that holds
# data until a synchronized handshake says it is stable. The bounds count the data path
# alone, and the hold checks are cut because the two clocks have no fixed phase. In shift
# both ends run on scan_clk, but scan_en holds every SE pin high, so no D pin is sampled and
# these hold checks guard nothing there.

# The Gray pointers may move once every 1250 ps, so they are bounded below the faster period
# to keep the synchronized pointer at most one step behind.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ingest.write_gray_q*] -to [get_pins u_ingest.u_write_ptr_sync.stage1_q*/D]
set_false_path -hold -from [get_cells u_ingest.write_gray_q*] -to [get_pins u_ingest.u_write_ptr_sync.stage1_q*/D]
# Read pointer back to the trace side, bounded like the write pointer.
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_ingest.read_gray_q*] -to [get_pins u_ingest.u_read_ptr_sync.stage1_q*/D]
set_false_path -hold -from [get_cells u_ingest.read_gray_q*] -to [get_pins u_ingest.u_read_ptr_sync.stage1_q*/D]

# Arm level into the trace domain, bounded at one trace period.
set_max_delay 1428.57 -ignore_clock_latency -to [get_pins u_ingest.u_arm_sync.stage1_q*/D]
set_false_path -hold -to [get_pins u_ingest.u_arm_sync.stage1_q*/D]
# Write activity flag into the mesh domain, bounded at one mesh period.
set_max_delay 1250 -ignore_clock_latency -to [get_pins u_ingest.u_active_sync.stage1_q*/D]
set_false_path -hold -to [get_pins u_ingest.u_active_sync.stage1_q*/D]

# APB request into the mesh domain, bounded at one mesh period.
set_max_delay 1250 -ignore_clock_latency -to [get_pins u_regs.u_request_sync.stage1_q*/D]
set_false_path -hold -to [get_pins u_regs.u_request_sync.stage1_q*/D]
# The address, write data and strobes are held from the request until the acknowledge is
# seen, so they need only arrive within one mesh period of the synchronized request. They
# reach only the register file's mesh-side registers, every u_regs register that the APB side
# does not own.
set apb_side {u_regs.request_q* u_regs.waiting_q* u_regs.hold_* u_regs.pready_q* u_regs.prdata* u_regs.pslverr* u_regs.u_acknowledge_sync.*}
set mesh_side_pins {}
foreach pin [get_pins -of_objects [get_cells u_regs.*] -filter "lib_pin_name == D"] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  set owned 0
  foreach pattern $apb_side {
    if {[string match $pattern $cell]} {
      set owned 1
    }
  }
  if {!$owned} {
    lappend mesh_side_pins $pin
  }
}
set_max_delay 1250 -ignore_clock_latency -from [get_cells u_regs.hold_*] -to $mesh_side_pins
set_false_path -hold -from [get_cells u_regs.hold_*] -to $mesh_side_pins
# Mesh acknowledge back to the APB domain, bounded at one APB period.
set_max_delay 10000 -ignore_clock_latency -to [get_pins u_regs.u_acknowledge_sync.stage1_q*/D]
set_false_path -hold -to [get_pins u_regs.u_acknowledge_sync.stage1_q*/D]
# The response word and error bit are held with the acknowledge, so one APB period is enough
# to reach the APB read registers.
set apb_read_pins [get_pins {u_regs.prdata*/D u_regs.pslverr*/D}]
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_regs.response_*] -to $apb_read_pins
set_false_path -hold -from [get_cells u_regs.response_*] -to $apb_read_pins

# The capture request, retimed on the falling scan_clk edge, is synchronized to each
# PLL clock and bounded at that clock's period.
set_max_delay 1250 -ignore_clock_latency -to [get_pins u_occ_mesh.u_capture_sync.stage1_q*/D]
set_false_path -hold -to [get_pins u_occ_mesh.u_capture_sync.stage1_q*/D]
set_max_delay 1428.57 -ignore_clock_latency -to [get_pins u_occ_trace.u_capture_sync.stage1_q*/D]
set_false_path -hold -to [get_pins u_occ_trace.u_capture_sync.stage1_q*/D]

# test_capture_sel is set by the tester before a pattern and held through it. It only has to
# settle within one scan_clk period, and it has no hold relation to the PLL clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_capture_sel]
set_false_path -hold -from [get_ports test_capture_sel]

# RESETS
# Each reset asserts asynchronously and is released through its synchronizer, and in test
# mode it bypasses the synchronizer. Each is bounded by the fastest period that it reaches.
# The input delays only give the pins an arrival, which the bounds below then replace.
set_input_delay 0 -clock mesh_clk [get_ports mesh_rst_n]
set_input_delay 0 -clock trace_clk [get_ports trace_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports mesh_rst_n]
set_false_path -hold -from [get_ports mesh_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports trace_rst_n]
set_false_path -hold -from [get_ports trace_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]
