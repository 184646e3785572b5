# SLEW REPAIR AFTER HOLD REPAIR
# Hold repair moves cells and loads nets that the first repair left inside the margin, so the
# slew is repaired once more on the final global routes. The guides are written again, since
# the flow wrote them before this hook.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# SLEW AT GLOBAL ROUTE
# Every pin is held to the 0.32 ns limit less the repair's slew margin, at every loaded
# corner, on the global router's parasitics. The margin covers the step from these estimates
# to extracted wires (doc/plan.rst, Signal slew). The log line is read by the Makefile, which
# fails the stage on any pin over it.
set slew_check_limit [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set_max_transition $slew_check_limit [current_design]
set slew_check_count [sta::max_slew_violation_count]
report_check_types -max_slew -violators > $::env(REPORTS_DIR)/5_1_grt_slew.rpt
puts [format "SLEW CHECK: %d pins over %.0f ps at global route" $slew_check_count $slew_check_limit]
set_max_transition 320 [current_design]

# CLOCK SLEW AT GLOBAL ROUTE
# A report, not a check: the worst slew at the registers' and macros' clock pins on the global
# router's parasitics, at the worst loaded corner, with the pin, against the 60 ps clock slew
# limit that the sign-off run judges on extracted wires.
set clock_slew_worst 0.0
set clock_slew_pin ""
set clock_slew_over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} {
    incr clock_slew_over
  }
  if {$slew > $clock_slew_worst} {
    set clock_slew_worst $slew
    set clock_slew_pin [get_full_name $pin]
  }
}
puts [format "CLOCK SLEW: worst %.1f ps at %s, %d clock pins over 60 ps at global route" \
  $clock_slew_worst $clock_slew_pin $clock_slew_over]
