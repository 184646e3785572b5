set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 920 "No port matches $args."
  }
  return $names
}

proc fraction {length low high} {
  return "[format %.2f [expr {$length * $low}]]-[format %.2f [expr {$length * $high}]]"
}

# EAST EDGE: CHI
# The data channels take the north part, next to the write-data buffer. Requests, responses,
# snoops and the link signals take the south part, beside the scoreboard and the shadow.
set_io_pin_constraint -region right:[fraction $height 0.53 0.98] \
  -pin_names [ports_matching chi_txdat_* chi_rxdat_*]
set_io_pin_constraint -region right:[fraction $height 0.02 0.47] \
  -pin_names [ports_matching chi_txreq_* chi_txrsp_* chi_rxrsp_* chi_rxsnp_* chi_*linkactive* chi_*sactive]

# The mesh clock enters mid east, close to the controller that drives the mesh domain.
set_io_pin_constraint -region right:[fraction $height 0.49 0.51] -pin_names [ports_matching mesh_clk]

# WEST EDGE: TRACE STREAM
set_io_pin_constraint -region left:[fraction $height 0.05 0.95] \
  -pin_names [ports_matching trace_valid trace_data* trace_ready trace_clk trace_rst_n]

# SOUTH EDGE: APB, SCAN, TEST AND THE OTHER CLOCKS
set_io_pin_constraint -region bottom:[fraction $width 0.05 0.45] \
  -pin_names [ports_matching apb_* mesh_rst_n]
set_io_pin_constraint -region bottom:[fraction $width 0.50 0.80] \
  -pin_names [ports_matching scan_* test_*]
