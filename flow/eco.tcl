# Hold misses left after routing are mended by threshold-voltage swaps on the data path, which
# keep every cell's outline and pins, so no wire changes. Each mode's own constraints are read
# with parasitics extracted from the routes, because the flow's constraints budget the ports
# differently and never see capture mode's APB clock. A session loads one corner, because with
# several loaded the clocks behind the controllers' muxes mix the corners' latencies. With
# ECO_CHECK set, a session at SS only reports and fails on a setup miss.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/final_prepare.tcl
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set hold_margin $::env(ECO_HOLD_MARGIN)

# PARASITICS
# Extracted once, in a session of its own that writes no database, because extraction
# rewrites the wires and drops the router's patches. A swap changes no wire, so every later
# session reads the same file.
set spef $::env(ECO_SPEF)
if {$mode eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/dunnart_cre_$mode.sdc

# SETUP CHECK
if {[info exists ::env(ECO_CHECK)]} {
  report_worst_slack -max
  report_tns
  set setup_worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  if {$setup_worst < 0} {
    error "$mode misses setup after the ECO by [format %.2f [expr {-$setup_worst}]] ps"
  }
  puts "ECO $mode: setup worst [format %.2f $setup_worst] ps"
  exit
}
puts "ECO $mode before:"
report_worst_slack -min

# SLOWER FLAVOURS
# Only a master with the same outline and pin shapes is taken, so the routes stay valid.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc slower_master {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $name -> base flavour]} {
    return ""
  }
  set next [expr {$flavour eq "SL" ? "L" : "R"}]
  set other [[ord::get_db] findMaster $base$next]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]
      || [$other getHeight] != [$master getHeight]
      || [pin_shapes $other] ne [pin_shapes $master]} {
    return ""
  }
  return $base$next
}

# DATA PATH CELLS
# The drivers from the endpoint back to the launching register, which comes last because its
# output feeds other paths too. Every register of the kit has a CLK pin, and no logic cell has.
proc path_drivers {path_end} {
  set drivers {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      break
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getIoType] ne "OUTPUT" || [[$inst getMaster] isBlock]} {
      continue
    }
    lappend drivers [list $inst $pin]
    if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
      break
    }
  }
  return $drivers
}

proc endpoint_slack {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -scenes fast -group_path_count 1 \
    -endpoint_path_count 1]
  return [get_property [lindex $ends 0] slack]
}

# SWAPS
# Each endpoint below the margin at FF takes the slower flavour of the path's cell nearest to
# it, until the margin is met or no cell has a slower flavour. The endpoints are kept as pins,
# because a swap invalidates the path ends.
set swaps [open $::env(ECO_SWAPS) a]
set end_pins {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend end_pins [$path_end pin]
}
set mended 0
set short 0
foreach end_pin $end_pins {
  set end_name [get_full_name $end_pin]
  set slack [endpoint_slack $end_pin]
  while {$slack < $hold_margin} {
    set chosen ""
    foreach driver [path_drivers [lindex [find_timing_paths -path_delay min -to $end_pin \
        -scenes fast -group_path_count 1 -endpoint_path_count 1] 0]] {
      if {[slower_master [lindex $driver 0]] ne ""} {
        set chosen [lindex $driver 0]
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    set old [[$chosen getMaster] getName]
    set new [slower_master $chosen]
    replace_cell [$chosen getName] $new
    set before $slack
    set slack [endpoint_slack $end_pin]
    puts $swaps "$mode [$chosen getName] $old $new $end_name [format %.2f $before] [format %.2f $slack]"
    puts "ECO $mode: [$chosen getName] $old -> $new, $end_name [format %.2f $before] -> [format %.2f $slack] ps"
  }
  if {$slack < $hold_margin} {
    puts "ECO $mode: $end_name stays at [format %.2f $slack] ps"
    incr short
  } else {
    incr mended
  }
}
close $swaps
puts "ECO $mode: [llength $end_pins] endpoints below $hold_margin ps at FF, $mended mended, $short short"

# RESULT
puts "ECO $mode after:"
report_worst_slack -min
set hold_worst [expr {[sta::worst_slack_cmd min] * 1e12}]
write_db $::env(ECO_DB_OUT)
if {$hold_worst < 0} {
  error "$mode misses hold at FF after the ECO by [format %.2f [expr {-$hold_worst}]] ps"
}
