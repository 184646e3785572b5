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
if {$mode eq "clock"} {
  # The clock step is measured as checks/clock_tree.tcl measures: the flow's constraints.
  set ::env(FLOW_SDC) constraints/dunnart_cre_flow.sdc
  read_sdc constraints/dunnart_cre_flow_tree.sdc
} else {
  read_sdc constraints/dunnart_cre_$mode.sdc
}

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
if {$mode ne "clock"} {
  puts "ECO $mode before:"
  report_worst_slack -min
}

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

proc faster_master {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base flavour]} {
    return ""
  }
  set next [expr {$flavour eq "R" ? "L" : "SL"}]
  set other [[ord::get_db] findMaster $base$next]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth]
      || [$other getHeight] != [$master getHeight]
      || [pin_shapes $other] ne [pin_shapes $master]} {
    return ""
  }
  return $base$next
}

# MESH INSERTION
# With ECO_MODE=clock, one session at SS brings the mesh tree's insertion into its window by
# threshold-voltage swaps of the trunk cells that the domain's registers share, which keep
# every outline, so nothing is routed again. Insertion is measured as checks/clock_tree.tcl
# judges it: from the mesh_clk pin (the port's own arrival, the driver model outside the block,
# is subtracted), without derates, earliest early arrival and latest late arrival over every
# register and macro clock pin of the domain, the controller's flip-flops apart. A delay on the
# trunk moves every register of the domain alike, so paths inside the domain keep their slack,
# the port budgets follow the mean arrival, and the crossings are bounded without latency. When
# the spread is wider than the window, so that no trunk step fits, the local clock drivers of
# the registers under the low edge take slower flavours instead (early drivers, below), which
# narrows the spread; the setup step and the hold sessions that follow run on the result.
if {$mode eq "clock"} {
  unset_timing_derate
  set window_low [expr {310.0 + $::env(ECO_CLOCK_MARGIN)}]
  set window_high [expr {390.0 - $::env(ECO_CLOCK_MARGIN)}]
  # The timer puts the driver model's delay on the wire from the port to its first cell, so
  # the port's own arrival is read at that cell's input, as checks/clock_tree.tcl reads it.
  set source [get_pins -of_objects [get_nets [[[$block findBTerm mesh_clk] getNet] getName]] \
    -filter "direction == input"]
  if {[llength $source] != 1} {
    error "clock step: mesh_clk drives [llength $source] cells, one expected"
  }

  set ::eco_sinks {}
  set candidates [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock && direction == input"] {
        if {![get_property $pin is_register_clock]} {
          lappend candidates $pin
        }
      }
    }
  }
  foreach pin $candidates {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set name [get_full_name $pin]
    if {$clocks eq "mesh_clk" && ![string match u_occ_* $name]
        && ![string match DFFL* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend ::eco_sinks $pin
      set iterm [sta::sta_to_db_pin $pin]
      set ::eco_sink_name([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) 1
      set ::eco_sink_pin([[$iterm getInst] getName]/[[$iterm getMTerm] getName]) $pin
    }
  }
  if {[llength $::eco_sinks] == 0} {
    error "clock step: no mesh_clk register found"
  }

  proc mesh_span {source} {
    set port_early [get_property $source arrival_min_rise]
    set port_late [get_property $source arrival_max_rise]
    set earlies {}
    set lates {}
    foreach pin $::eco_sinks {
      lappend earlies [expr {[get_property $pin arrival_min_rise] - $port_early}]
      lappend lates [expr {[get_property $pin arrival_max_rise] - $port_late}]
    }
    set late_max [tcl::mathfunc::max {*}$lates]
    return [list [tcl::mathfunc::min {*}$earlies] $late_max \
      [expr {$late_max - [tcl::mathfunc::min {*}$lates]}]]
  }

  # The trunk: the cells of the clock network counted from the port, depth by depth, as long
  # as the cells of one depth lie above every register of the domain between them (at most 16
  # cells). A swap of all cells of such a depth delays every register alike.
  proc sinks_below {iterm depth} {
    set inst [$iterm getInst]
    set count 0
    foreach out [$inst getITerms] {
      if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} {
        continue
      }
      set count [expr {$count + [net_sinks [$out getNet] [expr {$depth + 1}]]}]
    }
    set ::eco_below([$inst getName]) $count
    set ::eco_depth([$inst getName]) $depth
    return $count
  }
  proc net_sinks {net depth} {
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[info exists ::eco_sink_name($name)]} {
        incr count
        continue
      }
      # A register that is not a sink (a controller flip-flop) ends the walk, and a clock gate
      # passes the clock only from its CLK pin.
      set master [[$iterm getInst] getMaster]
      if {[$master findMTerm CLK] ne "NULL"
          && (![string match ICG* [$master getName]] || [[$iterm getMTerm] getName] ne "CLK")} {
        continue
      }
      incr count [sinks_below $iterm $depth]
    }
    return $count
  }
  set total [net_sinks [[$block findBTerm mesh_clk] getNet] 1]
  if {$total != [llength $::eco_sinks]} {
    error "clock step: the walk from mesh_clk reaches $total of [llength $::eco_sinks] registers"
  }
  set cuts {}
  for {set depth 1} {1} {incr depth} {
    set cells {}
    set covered 0
    foreach name [array names ::eco_depth] {
      if {$::eco_depth($name) == $depth} {
        lappend cells $name
        incr covered $::eco_below($name)
      }
    }
    if {[llength $cells] == 0 || [llength $cells] > 16 || $covered != $total} {
      break
    }
    lappend cuts [lsort $cells]
  }
  puts "ECO clock: $total mesh registers, trunk cells by depth from the port:"
  set depth 0
  foreach cells $cuts {
    incr depth
    puts "  depth $depth: [join [lmap name $cells {string cat $name " " [[[$block findInst $name] getMaster] getName] " (" $::eco_below($name) ")"}] {, }]"
  }
  if {[llength $cuts] == 0} {
    error "clock step: no trunk depth covers every mesh register"
  }

  # Steps: a step swaps every trunk cell of one depth to its next slower flavour, SLVT to LVT
  # or LVT to RVT. Each round tries the next step of every depth and keeps, among those that
  # leave the latest arrival inside the window, the one that widens the spread least for the
  # delay that it adds to the earliest arrival, because the deeper depths slow the heavier gated
  # branch more than the free one. The rounds end once the earliest arrival is inside the
  # window, or when no step fits.
  proc cut_changes {block cells} {
    set changes {}
    foreach name $cells {
      set inst [$block findInst $name]
      set new [slower_master $inst]
      if {$new ne ""} {
        lappend changes [list $name [[$inst getMaster] getName] $new]
      }
    }
    return $changes
  }
  # The clock driver of each register under the low edge, where it is a unit gate, an ungated
  # registers' buffer or a balance buffer: cells that feed only their own registers.
  proc early_driver_changes {block source window_low} {
    set port_early [get_property $source arrival_min_rise]
    set changes {}
    set seen [dict create]
    foreach pin $::eco_sinks {
      if {[get_property $pin arrival_min_rise] - $port_early >= $window_low} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set inst [$output getInst]
      set local [expr {[regexp {^ICG} [[$inst getMaster] getName]]
                       || [regexp {_(ungated|balance)_|^clkbuf_macro_} [$inst getName]]}]
      # A driver already at the slowest flavour, or a tree buffer, hands the step to the tree
      # buffer one level up, but only where every register below that buffer is early too.
      if {!$local || [slower_master $inst] eq ""} {
        set input [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
          continue
        }
        set inst [[[$input getNet] getFirstOutput] getInst]
        if {![regexp {^clkbuf_} [$inst getName]] || ![all_sinks_early $inst $port_early $window_low]} {
          continue
        }
      }
      set name [$inst getName]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set new [slower_master $inst]
      if {$new ne ""} {
        lappend changes [list $name [[$inst getMaster] getName] $new]
      }
    }
    return $changes
  }

  # Whether every mesh register below a clock cell arrives under the window's low edge. The walk
  # passes buffers, inverters and clock gates, as the trunk walk does.
  proc all_sinks_early {inst port_early window_low} {
    set pending [list $inst]
    set count 0
    while {[llength $pending] > 0} {
      set cell [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      set out [$cell findITerm [expr {[regexp {^ICG} [[$cell getMaster] getName]] ? "GCLK" : "Y"}]]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$out getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set key "[$load getName]/[[$iterm getMTerm] getName]"
        if {[info exists ::eco_sink_name($key)]} {
          set pin $::eco_sink_pin($key)
          if {[get_property $pin arrival_min_rise] - $port_early >= $window_low} {
            return 0
          }
          incr count
        } elseif {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
          lappend pending $load
        } else {
          return 0
        }
      }
    }
    return [expr {$count > 0}]
  }
  lassign [mesh_span $source] early late skew
  puts [format "ECO clock before: mesh %.1f to %.1f ps, skew %.1f ps, window %.1f to %.1f ps" \
    $early $late $skew $window_low $window_high]
  set swaps [open $::env(ECO_SWAPS) a]
  while {$early < $window_low} {
    set best ""
    set best_ratio 0
    set depth 0
    foreach cells $cuts {
      incr depth
      set changes [cut_changes $block $cells]
      if {[llength $changes] == 0} {
        continue
      }
      foreach change $changes {
        replace_cell [lindex $change 0] [lindex $change 2]
      }
      lassign [mesh_span $source] try_early try_late try_skew
      foreach change $changes {
        replace_cell [lindex $change 0] [lindex $change 1]
      }
      set gain [expr {$try_early - $early}]
      set ratio [expr {$gain > 0.05 ? ($try_late - $late - $gain) / $gain : 1e9}]
      puts [format "ECO clock:   try depth %d, %d cells: mesh %.1f to %.1f ps, skew %.1f ps, spread per ps %.2f" \
        $depth [llength $changes] $try_early $try_late $try_skew $ratio]
      if {$gain > 0.05 && $try_late <= $window_high && ($best eq "" || $ratio < $best_ratio)} {
        set best_ratio $ratio
        set best [list $depth $changes $try_early $try_late $try_skew]
      }
    }
    if {$best eq ""} {
      # No trunk step fits once the spread is wider than the window. The clock drivers of the
      # registers still under the window's low edge, each a unit gate or a buffer of ungated or
      # balanced registers that feeds only its own few registers, then take one slower flavour
      # together, which moves the early registers alone. The step is kept only when the latest
      # arrival stays inside the window.
      set changes [early_driver_changes $block $source $window_low]
      if {[llength $changes] == 0} {
        break
      }
      foreach change $changes {
        replace_cell [lindex $change 0] [lindex $change 2]
      }
      lassign [mesh_span $source] try_early try_late try_skew
      puts [format "ECO clock:   try %d early drivers: mesh %.1f to %.1f ps, skew %.1f ps" \
        [llength $changes] $try_early $try_late $try_skew]
      if {$try_early - $early <= 0.05 || $try_late > $window_high} {
        foreach change $changes {
          replace_cell [lindex $change 0] [lindex $change 1]
        }
        break
      }
      foreach change $changes {
        puts $swaps "clock [join $change { }] mesh_clk [format %.2f $early] [format %.2f $try_early]"
      }
      puts [format "ECO clock: %d early drivers swapped: mesh %.1f to %.1f ps, skew %.1f ps" \
        [llength $changes] $try_early $try_late $try_skew]
      lassign [list $try_early $try_late $try_skew] early late skew
      continue
    }
    lassign $best depth changes new_early new_late new_skew
    foreach change $changes {
      replace_cell [lindex $change 0] [lindex $change 2]
      puts $swaps "clock [join $change { }] mesh_clk [format %.2f $early] [format %.2f $new_early]"
    }
    puts [format "ECO clock: depth %d swapped (%s): mesh %.1f to %.1f ps, skew %.1f ps" $depth \
      [join [lmap change $changes {string cat [lindex $change 0] " " [lindex $change 2]}] {, }] \
      $new_early $new_late $new_skew]
    lassign [list $new_early $new_late $new_skew] early late skew
  }
  lassign [mesh_span $source] early late skew
  close $swaps
  puts [format "ECO clock after: mesh %.1f to %.1f ps, skew %.1f ps" $early $late $skew]
  foreach {label side} {earliest arrival_min_rise latest arrival_max_rise} {
    set best_pin ""
    foreach pin $::eco_sinks {
      set value [get_property $pin $side]
      if {$best_pin eq "" || ($label eq "earliest" ? $value < $best_value : $value > $best_value)} {
        set best_pin $pin
        set best_value $value
      }
    }
    set driver [[[sta::sta_to_db_pin $best_pin] getNet] getFirstOutput]
    puts "ECO clock $label: [get_full_name $best_pin] behind [expr {$driver eq "NULL" ? "no driver" : "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"}]"
  }
  write_db $::env(ECO_DB_OUT)
  if {$early < $window_low || $late > $window_high} {
    error [format "the mesh tree stays outside %.1f to %.1f ps: %.1f to %.1f ps" $window_low \
      $window_high $early $late]
  }
  exit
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

# SETUP SWAPS
# With ECO_SETUP set, a session at SS gives each endpoint below the setup margin the faster
# flavour of the cell on its worst path that gains most, until the margin is met or no cell
# gains. Each swap is logged as a setup swap, and the hold sessions that follow at FF never
# slow those cells again, so a hold miss that a swap causes is mended on other cells.
proc endpoint_setup_slack {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  return [get_property [lindex $ends 0] slack]
}

if {[info exists ::env(ECO_SETUP)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
  puts "ECO setup $mode before:"
  report_worst_slack -max
  set swaps [open $::env(ECO_SWAPS) a]
  set end_pins {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend end_pins [$path_end pin]
  }
  set mended 0
  set short 0
  foreach end_pin $end_pins {
    set end_name [get_full_name $end_pin]
    set slack [endpoint_setup_slack $end_pin]
    while {$slack < $setup_margin} {
      set best ""
      set best_slack $slack
      foreach driver [path_drivers [lindex [find_timing_paths -path_delay max -to $end_pin \
          -group_path_count 1 -endpoint_path_count 1] 0]] {
        set inst [lindex $driver 0]
        set new [faster_master $inst]
        if {$new eq ""} {
          continue
        }
        set old [[$inst getMaster] getName]
        replace_cell [$inst getName] $new
        set try [endpoint_setup_slack $end_pin]
        replace_cell [$inst getName] $old
        if {$try > $best_slack + 0.01} {
          set best_slack $try
          set best [list $inst $old $new]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best inst old new
      replace_cell [$inst getName] $new
      set before $slack
      set slack [endpoint_setup_slack $end_pin]
      puts $swaps "setup-$mode [$inst getName] $old $new $end_name [format %.2f $before] [format %.2f $slack]"
      puts "ECO setup $mode: [$inst getName] $old -> $new, $end_name [format %.2f $before] -> [format %.2f $slack] ps"
    }
    if {$slack < $setup_margin} {
      puts "ECO setup $mode: $end_name stays at [format %.2f $slack] ps"
      incr short
    } else {
      incr mended
    }
  }
  close $swaps
  puts "ECO setup $mode: [llength $end_pins] endpoints below $setup_margin ps at SS, $mended mended, $short short"
  puts "ECO setup $mode after:"
  report_worst_slack -max
  write_db $::env(ECO_DB_OUT)
  exit
}

# SWAPS
# Each endpoint below the margin at FF takes the slower flavour of the path's cell nearest to
# it, until the margin is met or no cell has a slower flavour. The endpoints are kept as pins,
# because a swap invalidates the path ends.
set fast_cells [dict create]
set log [open $::env(ECO_SWAPS) r]
foreach line [split [read $log] "\n"] {
  set fields [split $line " "]
  if {[string match setup-* [lindex $fields 0]]} {
    dict set fast_cells [lindex $fields 1] 1
  }
}
close $log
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
      if {[slower_master [lindex $driver 0]] ne ""
          && ![dict exists $fast_cells [[lindex $driver 0] getName]]} {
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
