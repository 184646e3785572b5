source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]
source flow/route_layers.tcl

# NETS ROUTED AGAIN
set nets_file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $nets_file]] "\n"] {
  set rerouted($name) 1
}
close $nets_file

# DETAILED ROUTE
# This session reads the patched database as written and runs no extraction, because
# extraction rewrites the wires and drops the router's patches, which leaves the pins under
# them open. The router settings are the routing stage's. It can stop with DRT-1231 on a pin
# without an access point on a net that the patch did not touch: that net loses its wire too
# and the route runs again.
set drc_report $::env(REPORTS_DIR)/5_4_route_drc.rpt
set route_args [list -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 1]
set start [clock milliseconds]
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route {*}$route_args]} message]
  set iteration 0
  foreach {line count} [regexp -all -inline {Number of violations = ([0-9]+)} $route_log] {
    puts $report "route attempt $attempt iteration $iteration: $count violations"
    incr iteration
  }
  flush $report
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$attempt >= 4 || [llength $pins] == 0} {
    puts $report "route attempt $attempt failed: $message"
    close $report
    error "the ECO's detailed route failed: $message"
  }
  foreach {line pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which is not in the database"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set rerouted([$net getName]) 1
    puts $report "route attempt $attempt stopped with DRT-1231 on $pin: [$net getName] loses its wire"
  }
}
puts $report [format "detailed route: %.1f s in %d attempts" [expr {([clock milliseconds] - $start) / 1000.0}] $attempt]
flush $report
write_db [file rootname $::env(ECO_DB_OUT)]_unfilled.odb

# MARKERS BY NET
# The router's markers are split between the nets that were routed again and the rest.
set on_rerouted 0
set on_others 0
set others {}
set drc [open $drc_report]
foreach line [split [read $drc] "\n"] {
  if {![regexp {srcs:(.*)} $line -> sources]} {
    continue
  }
  set names [regexp -all -inline {net:(\S+)} $sources]
  set hit 0
  foreach {match name} $names {
    if {[info exists rerouted($name)]} {
      set hit 1
    }
  }
  if {$hit} {
    incr on_rerouted
  } else {
    incr on_others
    lappend others [string trim $sources]
  }
}
close $drc
puts $report "markers: $on_rerouted on rerouted nets, $on_others on other nets"
foreach sources [lrange $others 0 19] {
  puts $report "  other: $sources"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_4_route_antennas.log
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
write_db $::env(ECO_DB_OUT)
close $report
