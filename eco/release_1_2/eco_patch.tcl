source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stem [file rootname $::env(ECO_DB_OUT)]
set report [open $::env(ECO_REPORT) w]
set ::step_start [clock milliseconds]

proc step_done {name} {
  set seconds [expr {([clock milliseconds] - $::step_start) / 1000.0}]
  puts $::report [format "step %-10s %8.1f s" $name $seconds]
  flush $::report
  puts [format "ECO PATCH: %s took %.1f s" $name $seconds]
  set ::step_start [clock milliseconds]
}

# START DATABASE
# Fill and decap come back after routing. The finish stage added nothing else to the
# database but a global_connect, which the route session repeats.
remove_fillers
set ::clock_tree_built 1
set ::env(FLOW_SDC) constraints/dunnart_cre_flow.sdc
read_sdc constraints/dunnart_cre_flow_tree.sdc
set_dont_use $::env(DONT_USE_CELLS)
source flow/route_layers.tcl

# Every net's pins and every cell's place and master before the patch, to find the nets
# whose wires must go.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set before_pins([$net getName]) [net_pins $net]
  }
}
foreach inst [$block getInsts] {
  set before_cell([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
step_done start

# PLAN COMMANDS
set ::eco_cells {}
set ::eco_flops {}
set ::eco_gates {}
set ::eco_removals {}
set ::eco_ties 0
set ::eco_connects 0

proc eco_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name] [string map {\\ ""} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "ECO plan: no cell $name in the database"
}

# A constant gets a tie cell of its own for each use, placed with its load.
proc eco_resolve {reference} {
  set block [ord::get_db_block]
  if {$reference in {tie0 tie1}} {
    set variable [expr {$reference eq "tie0" ? "TIELO_CELL_AND_PORT" : "TIEHI_CELL_AND_PORT"}]
    lassign $::env($variable) master_name port
    set name "eco_tie_$::eco_ties"
    incr ::eco_ties
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $port] connect $net
    lappend ::eco_cells $tie
    set ::eco_master($tie) $master_name
    return $net
  }
  if {[regexp {^pin:(.*)/([^/]+)$} $reference -> inst_name pin]} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO plan: no pin $pin on $inst_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_pin_net_[incr ::eco_pin_nets]"]
      $iterm connect $net
    }
    return $net
  }
  if {[regexp {^port:(.*)$} $reference -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "ECO plan: no connected input port $port"
    }
    return [$bterm getNet]
  }
  set net [$block findNet $reference]
  if {$net eq "NULL"} {
    error "ECO plan: net $reference was not made by eco_net"
  }
  return $net
}

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO plan: net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc eco_place_new {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO plan: no master $master_name for $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "ECO plan: cell $name exists already"
  }
  foreach {pin reference} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO plan: $master_name has no pin $pin"
    }
    $iterm connect [eco_resolve $reference]
  }
  lappend ::eco_cells $inst
  set ::eco_master($inst) $master_name
  return $inst
}

proc eco_cell {name master connections} {
  eco_place_new $name $master $connections
}

# The synthesized flop becomes its scan twin of the same drive and threshold voltage.
proc eco_flop {name master connections clock} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    error "ECO plan: $name has master $master, a DFFHQNx*_ASAP7_75t_* was expected"
  }
  set inst [eco_place_new $name SDFHx${drive}_ASAP7_75t_$vt $connections]
  lappend ::eco_flops [list $inst $clock]
  if {[regexp {^newgate:(.*)$} $clock -> gate_name]} {
    [$inst findITerm CLK] connect [[[eco_inst $gate_name] findITerm GCLK] getNet]
  }
}

# A new unit gate takes the master that the tree preparation gives every unit gate.
proc eco_gate {name connections clock} {
  set inst [eco_place_new $name ICGx3_ASAP7_75t_SL $connections]
  set output [odb::dbNet_create [ord::get_db_block] "${name}_clock"]
  $output setSigType CLOCK
  set ::eco_clock_nets($output) 1
  [$inst findITerm GCLK] connect $output
  lappend ::eco_gates [list $inst $clock]
}

proc eco_connect {inst_name pin reference} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO plan: no pin $pin on $inst_name"
  }
  set net [eco_resolve $reference]
  $iterm disconnect
  $iterm connect $net
  incr ::eco_connects
}

# An output port keeps its port buffer, whose input moves to the new net.
proc eco_port {port reference} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
    error "ECO plan: no output port $port"
  }
  set net [eco_resolve $reference]
  set old [$bterm getNet]
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]
      && [llength [$old getITerms]] == 1} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
}

proc eco_remove {inst_name} {
  lappend ::eco_removals [eco_inst $inst_name]
}

set plan_file $::env(ECO_PLAN)
source $plan_file
puts $report "plan $plan_file: [llength $::eco_cells] new cells ($::eco_ties ties),\
  [llength $::eco_flops] flops, [llength $::eco_gates] clock gates, $::eco_connects pins reconnected,\
  [llength $::eco_removals] registers removed"

# SCAN PATHS
# From a net, the scan path runs through buffers and inverters (hold repair puts strings of
# them there) to the next scan input or to a chain's output gate. A stitch moves the first pin
# of the path from which on its nets feed nothing else, so that no functional load moves.
proc scan_path {iterm depth} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDFH* $master]} {
    return [expr {$pin eq "SI" ? [list $iterm] : {}}]
  }
  if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
    return [list $iterm]
  }
  if {$depth > 200 || ![regexp {^(BUF|HB|INV|CKINVDC)} $master] || $pin ne "A"} {
    return {}
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  foreach next [$output getITerms] {
    if {[$next isInputSignal]} {
      set rest [scan_path $next [expr {$depth + 1}]]
      if {[llength $rest] > 0} {
        return [linsert $rest 0 $iterm]
      }
    }
  }
  return {}
}
proc scan_hops {net} {
  set hops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set path [scan_path $iterm 0]
    if {[llength $path] == 0} {
      continue
    }
    set hop [lindex $path end]
    for {set i [expr {[llength $path] - 2}]} {$i >= 0} {incr i -1} {
      set output [[[[lindex $path $i] getInst] findITerm Y] getNet]
      set loads [llength [$output getBTerms]]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 1} {
        break
      }
      set hop [lindex $path $i]
    }
    lappend hops [list $hop [[lindex $path end] getInst]]
  }
  return $hops
}

# REMOVED REGISTERS
# The scan path past a removed register is joined to the net on its scan input, so hold
# buffers ahead of it keep serving the chain.
set removed_outputs {}
foreach inst $::eco_removals {
  set name [$inst getName]
  set scan_in_net [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  set hops [scan_hops $output]
  if {[llength $hops] != 1} {
    error "removed register $name has [llength $hops] scan successors"
  }
  set hop [lindex $hops 0 0]
  $hop disconnect
  $hop connect $scan_in_net
  lappend removed_outputs [list $name [$output getName]]
  foreach iterm [$inst getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
}

# SWEEP
# A cell whose outputs drive nothing goes, and the drivers of its inputs are looked at again.
# Registers, macros, clock gates, cells on clock nets, taps, fill and port buffers are never
# taken. A port buffer drives a port, so it is never dead anyway.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"
      && ![string match CORE_TIE* [$master getType]]} {
    return 0
  }
  if {[regexp {^(SDFH|DFF|DLL|ICG|TAPCELL)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
set work [$block getInsts]
set swept {}
while {[llength $work] > 0} {
  set next {}
  foreach inst $work {
    if {[info exists gone($inst)] || ![sweepable $inst]} {
      continue
    }
    set gone($inst) 1
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend inputs $net
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $inputs] {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [$iterm getInst]
        }
      }
    }
  }
  set work $next
}
foreach record $removed_outputs {
  lassign $record name net_name
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    error "removed register $name still has loads on $net_name after the sweep"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts $report "sweep: [llength $swept] cells removed"
foreach record $swept {
  puts $report "  removed [join $record { }]"
}
write_db ${stem}_netlist.odb
step_done netlist

# PLACEMENT
# Each new cell starts at the mean of the points that its nets pull it to: a net pulls to
# the mean of its other pins. Cells that only meet other new cells settle over the rounds.
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {[info exists ::new_at($inst)]} {
    return $::new_at($inst)
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set core [$block getCoreArea]
set center [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $::eco_cells {
  set ::new_at($inst) $center
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $::eco_cells {
    set sum_x 0.0
    set sum_y 0.0
    set pulls 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]
          || ([$net getSigType] eq "CLOCK" && ![info exists ::eco_clock_nets($net)])} {
        continue
      }
      set x 0.0
      set y 0.0
      set count 0
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [pin_point $other] other_x other_y
          set x [expr {$x + $other_x}]
          set y [expr {$y + $other_y}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      if {$count > 0} {
        set sum_x [expr {$sum_x + $x / $count}]
        set sum_y [expr {$sum_y + $y / $count}]
        incr pulls
      }
    }
    if {$pulls > 0} {
      set ::new_at($inst) [list [expr {round($sum_x / $pulls)}] [expr {round($sum_y / $pulls)}]]
    }
  }
}
foreach inst $::eco_cells {
  lassign $::new_at($inst) x y
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set target($inst) [list $x $y]
}

# Every start cell is locked while the placer legalizes, so only new cells move.
proc lock_old {block cells} {
  foreach inst $cells {
    set fresh($inst) 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists fresh($inst)] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
set locked [lock_old $block $::eco_cells]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moves {}
foreach inst $::eco_cells {
  lassign [$inst getLocation] x y
  lassign $target($inst) target_x target_y
  lappend moves [list [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($dbu)}] [$inst getName]]
}
set moves [lsort -real -decreasing -index 0 $moves]
set total 0.0
foreach move $moves {
  set total [expr {$total + [lindex $move 0]}]
}
puts $report [format "placement: %d new cells legalized, mean move %.2f um, largest %.2f um (%s)" \
  [llength $moves] [expr {$total / max(1, [llength $moves])}] [lindex $moves 0 0] [lindex $moves 0 1]]
foreach move $moves {
  puts $report [format "  moved %7.2f um %s" {*}$move]
}
step_done place

# CLOCK TREE NETS
# A net's driver, and the root of a clock net, found by walking back through unit gates and
# buffers to a clock mux or a port, as the stitch script does.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc clock_root {net} {
  set key [$net getName]
  if {[info exists ::clock_roots($key)]} {
    return $::clock_roots($key)
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    set root $key
  } elseif {[regexp {^(ICG|BUF|CKINVDC|INV|HB)} [[$driver getMaster] getName]]} {
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set root [clock_root [[$driver findITerm $input] getNet]]
  } else {
    set root [$driver getName]
  }
  set ::clock_roots($key) $root
  return $root
}
proc domain_of {flop} {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {[regexp {^(u_occ_[a-z]+)} $root -> controller]} {
    return $controller
  }
  return $root
}

# The nearest of a set of clock nets, measured to the mean of each net's loads.
proc nearest_net {nets inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach net $nets {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set distance [expr {abs($sum_x / $count - $x) + abs($sum_y / $count - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]]
}

# The nets that clock registers in the same way as a given register: the outputs of every
# clone of its unit gate, or for an ungated register, every register net that hangs on a
# buffer of the same root. A leaf of a root's tree is a net that clocks unit gates.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && ![string match u_occ_* [$inst getName]]
      && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend gates_by_enable([[$inst findITerm ENA] getNet]) $inst
    set leaf [[$inst findITerm CLK] getNet]
    lappend leaves([clock_root $leaf]) $leaf
  }
}
proc gate_family {gate} {
  return [lmap clone $::gates_by_enable([[$gate findITerm ENA] getNet]) {
    [$clone findITerm GCLK] getNet
  }]
}
proc register_family {register} {
  set net [[$register findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    return [gate_family $driver]
  }
  set root [clock_root $net]
  set family {}
  foreach candidate [[ord::get_db_block] getNets] {
    if {[$candidate getSigType] ne "CLOCK"} {
      continue
    }
    set source [driver_of $candidate]
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        if {[clock_root $candidate] eq $root} {
          lappend family $candidate
        }
        break
      }
    }
  }
  return $family
}

# SCAN ENABLE LEAVES
# New flops and gates take the nearest scan_en leaf with fewer than 40 pins, the bound that
# the tree preparation holds the leaves to.
set scan_en_leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_en_leaf_* [$inst getName]]} {
    lappend scan_en_leaves [[$inst findITerm Y] getNet]
  }
}
proc connect_scan_enable {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach net $::scan_en_leaves {
    if {[llength [$net getITerms]] > 40} {
      continue
    }
    lassign [[driver_of $net] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm SE] connect $best
  return [expr {$best_distance / double([$::block getDbUnitsPerMicron])}]
}

# NEW CLOCK GATES
proc distance_between {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach record $::eco_gates {
  lassign $record gate clock
  if {![regexp {^like:(.*)$} $clock -> register_name]} {
    error "ECO plan: clock gate [$gate getName] has clock $clock, like:REGISTER expected"
  }
  set root [clock_root [[[eco_inst $register_name] findITerm CLK] getNet]]
  lassign [nearest_net [lsort -unique $leaves($root)] $gate] net distance
  [$gate findITerm CLK] connect $net
  set enable_distance [connect_scan_enable $gate]
  puts $report [format "clock gate %s: CLK on %s (root %s, %.1f um), SE on %s (%.1f um)" [$gate getName] \
    [$net getName] $root $distance [[[$gate findITerm SE] getNet] getName] $enable_distance]
}

# NEW FLOPS
foreach record $::eco_flops {
  lassign $record flop clock
  if {[regexp {^newgate:(.*)$} $clock -> name]} {
    set gate [eco_inst $name]
    set net [[$gate findITerm GCLK] getNet]
    set candidates 1
    set distance [expr {[distance_between $flop $gate] / double($dbu)}]
  } else {
    if {[regexp {^like:(.*)$} $clock -> name]} {
      set family [register_family [eco_inst $name]]
    } elseif {[regexp {^gate:(.*)$} $clock -> name]} {
      set family [gate_family [eco_inst $name]]
    } else {
      error "ECO plan: flop [$flop getName] has clock $clock"
    }
    lassign [nearest_net $family $flop] net distance
    set candidates [llength $family]
  }
  if {$net eq ""} {
    error "ECO plan: no clock net found for [$flop getName] from $clock"
  }
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $net
  set enable_distance [connect_scan_enable $flop]
  puts $report [format "flop %s: CLK on %s of %d candidates (%.1f um), SE on %s (%.1f um)" [$flop getName] \
    [$net getName] $candidates $distance [[[$flop findITerm SE] getNet] getName] $enable_distance]
}

# CHAINS
# Each chain is read from its scan_in port, as checks/gatesim_chains.py reads it.
set chains {}
for {set index 0} {1} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    break
  }
  set members {}
  set net [$port getNet]
  while {1} {
    set hops [scan_hops $net]
    if {[llength $hops] != 1} {
      error "scan chain $index does not continue after [$net getName]"
    }
    set stage [lindex $hops 0 1]
    if {[string match scan_out_gate_* [$stage getName]]} {
      break
    }
    lappend members $stage
    set net [[$stage findITerm QN] getNet]
  }
  lappend chains [list $index [domain_of [lindex $members 0]] $members]
}

# STITCHING
# A new flop joins the chains of its domain that are at most one flop longer than their
# shortest, beside the nearest member. It goes in ahead of that member, or after it where that
# adds less wire, but never after a chain's last member.
foreach record $::eco_flops {
  set flop [lindex $record 0]
  set domain [domain_of $flop]
  set shortest 1e9
  foreach chain $chains {
    if {[lindex $chain 1] eq $domain} {
      set shortest [expr {min($shortest, [llength [lindex $chain 2]])}]
    }
  }
  set best ""
  set best_distance 1e18
  set position 0
  foreach chain $chains {
    lassign $chain index chain_domain members
    if {$chain_domain ne $domain || [llength $members] > $shortest + 1} {
      continue
    }
    for {set i 0} {$i < [llength $members]} {incr i} {
      set distance [distance_between $flop [lindex $members $i]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
        set position $i
      }
    }
  }
  if {$best eq ""} {
    error "no scan chain of domain $domain for [$flop getName]"
  }
  set chain_at [lsearch -index 0 $chains $best]
  set members [lindex $chains $chain_at 2]
  set member [lindex $members $position]
  if {$position > 0 && $position < [llength $members] - 1} {
    set previous [lindex $members [expr {$position - 1}]]
    set next [lindex $members [expr {$position + 1}]]
    set before [expr {[distance_between $previous $flop] + [distance_between $flop $member] - [distance_between $previous $member]}]
    set after [expr {[distance_between $member $flop] + [distance_between $flop $next] - [distance_between $member $next]}]
    if {$after < $before} {
      incr position
    }
  }
  set successor [lindex $members $position]
  if {$position == 0} {
    set source_net [[$block findBTerm "scan_in\[$best\]"] getNet]
  } else {
    set source_net [[[lindex $members [expr {$position - 1}]] findITerm QN] getNet]
  }
  set hop ""
  foreach candidate [scan_hops $source_net] {
    if {[lindex $candidate 1] eq $successor} {
      set hop [lindex $candidate 0]
    }
  }
  if {$hop eq ""} {
    error "scan chain $best: no path from [$source_net getName] to [$successor getName]"
  }
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$flop getName]_scan"]
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SI] connect [$hop getNet]
  $hop disconnect
  $hop connect $output
  lset chains $chain_at 2 [linsert $members $position $flop]
  puts $report [format "scan: %s into chain %d (%s) ahead of %s, %.1f um from it, chain now %d" \
    [$flop getName] $best $domain [$successor getName] [expr {[distance_between $flop $successor] / double($dbu)}] \
    [llength [lindex $chains $chain_at 2]]]
}
foreach chain $chains {
  lappend lengths "[lindex $chain 0]:[llength [lindex $chain 2]]"
}
puts $report "scan chain lengths: $lengths"
global_connect
write_db ${stem}_placed.odb
step_done clock_scan

# REPAIR
# Only new nets and cells may change: every start net is dont_touch while repair_design and
# the hold repair run on placement estimates, which also keeps the start cells that drive
# them. The start cells themselves are not dont_touch, because the repair then cannot buffer
# a new net that ends on one of them (RSZ-3006 on a port buffer). Hold is repaired with the
# global route stage's margin, which covers the step to extracted wires.
estimate_parasitics -placement
# The scan input of a new flop hangs on its predecessor's output, a start net, and the hop
# into a flop behind a new gate can miss hold, so those nets stay open to hold buffers.
foreach record $::eco_flops {
  set scan_open([[[lindex $record 0] findITerm SI] getNet]) 1
}
set touched_nets {}
foreach net [$block getNets] {
  if {[info exists before_pins([$net getName])] && ![info exists scan_open($net)]
      && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend touched_nets $net
  }
}
foreach inst [$block getInsts] {
  set present($inst) 1
}

set endpoints {}
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master findMTerm CLK] ne "NULL" && [[$load getMTerm] getName] ne "CLK"} {
        lappend endpoints [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
  }
}
foreach record $::eco_flops {
  lappend endpoints [get_pins "[[lindex $record 0] getName]/SI"]
}
proc endpoint_slacks {endpoints} {
  set result {}
  foreach {kind delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -to $endpoints -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [$path pin]]]
      }
    }
    lappend result [format "%s %.1f ps (%s)" $kind {*}$worst]
  }
  return [join $result ", "]
}
puts $report "timing at the [llength $endpoints] endpoints of new cells before repair: [endpoint_slacks $endpoints]"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -skip_last_gasp

foreach net $touched_nets {
  $net setDoNotTouch 0
}
set repair_cells {}
foreach inst [$block getInsts] {
  if {![info exists present($inst)]} {
    lappend repair_cells $inst
  }
}
set locked [lock_old $block [concat $::eco_cells $repair_cells]]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set resized {}
foreach inst $::eco_cells {
  if {[[$inst getMaster] getName] ne $::eco_master($inst)} {
    lappend resized "[$inst getName] $::eco_master($inst) [[$inst getMaster] getName]"
  }
}
puts $report "repair: [llength $repair_cells] buffers added, [llength $resized] new cells resized"
foreach line $resized {
  puts $report "  resized $line"
}
foreach inst $repair_cells {
  puts $report "  added [$inst getName] [[$inst getMaster] getName]"
}
estimate_parasitics -placement
puts $report "timing at the endpoints of new cells after repair: [endpoint_slacks $endpoints]"
puts $report [format "design worst setup %.1f ps, hold %.1f ps (placement estimates, both corners)" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
step_done repair

# WIRES OF CHANGED NETS
# A net whose pins changed loses its whole wire, and the global router routes it again.
# Every other wire stays as the router left it, patches included.
set rerouted {}
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists before_pins($name)]} {
    incr new_nets
    lappend rerouted $name
    continue
  }
  if {![string equal $before_pins($name) [net_pins $net]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
set cells_changed 0
set cells_added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![info exists before_cell($name)]} {
    incr cells_added
  } elseif {![string equal $before_cell($name) [list {*}[$inst getLocation] [[$inst getMaster] getName]]]} {
    incr cells_changed
    puts $report "  start cell changed: $name $before_cell($name)"
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_patch_congestion.rpt
set nets_file [open ${stem}_nets.txt w]
puts $nets_file [join $rerouted "\n"]
close $nets_file
puts $report "cells: $cells_added added, [llength $swept] swept, [llength $::eco_removals] registers removed,\
  $cells_changed start cells moved or resized"
puts $report "nets: [llength $rerouted] to route ($new_nets new, [expr {[llength $rerouted] - $new_nets}] changed lost their wires)"
write_db $::env(ECO_DB_OUT)
step_done wires
close $report
