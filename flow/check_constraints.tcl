# CONSTRAINT CHECK
# Once the chains are stitched, every endpoint must be timed. An unconstrained endpoint is
# only a warning in the timer, so the report is read back here.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  puts $findings
  utl::error FLW 950 "The constraints leave part of the design untimed."
}
