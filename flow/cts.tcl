# MACRO CLOCK PINS
# Each macro clock pin is joined to the tree that it was taken from, near its leaves.
proc tree_leaf_buffers {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set branches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf* [$inst getName]]} {
        continue
      }
      incr branches
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$branches == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Every net of a root's tree, down through the tree builder's buffers and the balance
# buffers below, by their cell and not their name, because insert_buffer names a buffer that
# serves a single pin in its own way. The ungated registers' buffers end a branch. The builder
# hangs some registers on inner nets of the tree too, not only on its leaves.
proc tree_nets {root_name} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match *_ungated_* [$inst getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# A macro's clock pin is a heavy load far from the gates: joined to a leaf net as it stood, it
# slowed that leaf and the unit gates on it by up to 40 ps at SS. Each macro gets a buffer of
# its own beside its clock pins, fed from the net that feeds the nearest leaf buffer, so it
# arrives with the gates one leaf stage down.
set block [ord::get_db_block]
set macro_buffers [dict create]
foreach record $::macro_clock_pins {
  lassign $record inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {![dict exists $macro_buffers "$inst_name $root_name"]} {
    set best_leaf NULL
    set best_distance 1e18
    foreach net [tree_leaf_buffers $root_name] {
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_leaf $driver
      }
    }
    if {$best_leaf eq "NULL"} {
      error "no leaf of $root_name for $inst_name/$pin_name"
    }
    set index [dict size $macro_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL] "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clkbuf_macro_${index}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best_leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    dict set macro_buffers "$inst_name $root_name" $net
    puts "$inst_name on clkbuf_macro_$index, fed beside [$best_leaf getName], [expr {$best_distance / 1000.0}] um away"
  }
  $iterm connect [dict get $macro_buffers "$inst_name $root_name"]
}
global_connect

# UNGATED REGISTERS
# A register behind a unit gate sits one gate below a net of the tree, an ungated one
# directly on the net. In run pass-3 that put the gated mesh registers 29 ps after the
# ungated ones at SS (364.6 against 335.6 ps on average, make clock-tree), most of the 104 ps
# of skew. The ungated registers on each mesh tree net get a buffer of their own, which stands
# in for the gate's delay. Macros stay on the net: they arrived with the gated registers.
proc delay_ungated {root_name} {
  set inserted 0
  set index 0
  foreach net [tree_nets $root_name] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock]
          || [regexp {^(ICG|BUF|INV|HB)} [$master getName]]} {
        continue
      }
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    if {[llength $pins] == 0} {
      continue
    }
    set cell [expr {[llength $pins] <= 8 ? "BUFx4_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL"}]
    set name "${root_name}_ungated_$index"
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
      -buffer_name $name -net_name ${name}_net
    incr index
    incr inserted [llength $pins]
  }
  puts "Root $root_name: $inserted ungated registers behind $index buffers"
}
# The macro pins above changed the netlist behind the estimator's back, so the parasitics are
# estimated again before any buffer goes in.
estimate_parasitics -placement
foreach root {mesh_clk_gated mesh_clk_free} {
  delay_ungated $root
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival of each clock at its registers, which exists
# only once the tree is built, so the flow constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# INSERTION DELAY
# The mesh roots are delayed to 350 ps at SS to match the mesh stop, and the earlier trace root
# to the later one. Each root gets a chain of buffers right after its clock mux.
proc root_sinks {root_name} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] || [string match BUF* $master]} {
        # The tree builder adds buffers with no load to even out capacitance.
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc mean_arrival {root_name} {
  set total 0.0
  set sinks [root_sinks $root_name]
  foreach name $sinks {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $sinks]}]
}

# BALANCE
# The tree builder leaves its sinks apart: in run pass-3 the unit gates' registers arrived
# from 350 to 401 ps at SS (p5 to max, make clock-tree), each gate's registers within 1 ps of
# each other, so the spread lies between the gates. Each load of a mesh tree net that is a
# unit gate, an ungated registers' buffer or a macro clock pin counts as one group, with the
# mean arrival of the registers behind it.
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(floor($fraction * [llength $sorted])))}]
  return [lindex $sorted $index]
}
proc group_arrivals {roots} {
  set groups {}
  foreach root $roots {
    foreach net [tree_nets $root] {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$master isBlock]} {
          set arrival [get_property [get_pins $pin_name] arrival_max_rise]
        } elseif {[string match ICG* [$master getName]]} {
          set below [[$inst findITerm GCLK] getNet]
        } elseif {[string match *_ungated_* [$inst getName]]} {
          set below [[$inst findITerm Y] getNet]
        } else {
          continue
        }
        if {![$master isBlock]} {
          if {$below eq "NULL" || [llength [root_sinks [$below getName]]] == 0} {
            continue
          }
          set arrival [mean_arrival [$below getName]]
        }
        lappend groups [list $net $pin_name $arrival]
      }
    }
  }
  return $groups
}
proc report_groups {label groups} {
  set arrivals [lmap group $groups {lindex $group 2}]
  puts [format "%s: %d mesh groups, min %.1f, p1 %.1f, median %.1f, p99 %.1f, max %.1f ps, spread %.1f ps" \
    $label [llength $groups] [tcl::mathfunc::min {*}$arrivals] [percentile $arrivals 0.01] \
    [median $arrivals] [percentile $arrivals 0.99] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}

# LATE GROUPS
# Groups more than 10 ps after the median cannot be delayed into line, so their leaf buffer
# and gate are sized up instead, once, before the early groups are brought to them. Moving
# them one level up the tree instead made them later still, behind the long H-tree branch
# (run pass-5a, 429 ps at SS against 377).
set groups [group_arrivals {mesh_clk_gated mesh_clk_free}]
report_groups "Mesh groups after the tree" $groups
set group_median [median [lmap group $groups {lindex $group 2}]]
set resized 0
foreach group $groups {
  lassign $group net pin_name arrival
  if {$arrival <= $group_median + 10.0} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] getName] eq "BUFx8_ASAP7_75t_SL"} {
    $driver swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
    incr resized
  }
  set load [[ord::get_db_block] findInst [file dirname $pin_name]]
  if {$load ne "NULL" && [[$load getMaster] getName] eq "ICGx3_ASAP7_75t_SL"} {
    $load swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    incr resized
  }
}
estimate_parasitics -placement
puts "Late groups: $resized leaf buffers and gates sized up"

# EARLY GROUPS
# The mesh window of 310 to 390 ps is judged from the earliest to the latest register, and
# the ECO's trunk swaps, which move every register together, can only centre a spread that
# already fits inside it. The balance therefore works from the late end: in run
# release-1.2-rc1 a balance that only delayed groups more than 12 ps before the median, in
# two rounds, left 81.3 ps from the earliest to the latest register after routing. Here the
# late reference is the 99th percentile of the groups' arrivals once the late groups are sized
# up, and each group earlier than MESH_BALANCE_BAND before it gets one buffer ahead of it, one
# buffer for the early loads of each net. The rounds repeat after a new estimate, so that a
# group far ahead gets a chain, until no group is early or MESH_BALANCE_ROUNDS have run. The
# reference is taken once: such a buffer adds 25 to 30 ps at SS, so the groups just under the
# band overshoot it by up to 10 ps, and a reference taken again each round climbed with them,
# from 377.4 to 397.4 ps in four rounds on this design's placement.
set mesh_balance_band 25.0
set mesh_balance_rounds 6
# A balance buffer drives at most MESH_BALANCE_LOADS groups, split by place, so that its delay
# stays near that of a leaf. With one buffer for all early loads of a net, the latest group
# ended at 411.2 ps against the reference of 377.4 ps on this design's placement (its driver
# was not traced); the latest groups are now listed after the balance.
set mesh_balance_loads 4
proc split_by_place {pin_names max_loads} {
  if {[llength $pin_names] <= $max_loads} {
    return [list $pin_names]
  }
  set block [ord::get_db_block]
  set placed {}
  foreach pin_name $pin_names {
    lassign [[$block findInst [file dirname $pin_name]] getLocation] x y
    lappend placed [list $pin_name $x $y]
  }
  set xs [lmap item $placed {lindex $item 1}]
  set ys [lmap item $placed {lindex $item 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lmap item [lsort -integer -index $axis $placed] {lindex $item 0}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
                 [split_by_place [lrange $sorted $half end] $max_loads]]
}
proc pin_driver {pin_name} {
  set iterm [[[ord::get_db_block] findInst [file dirname $pin_name]] findITerm [file tail $pin_name]]
  return [[[$iterm getNet] getFirstOutput] getInst]
}
set balance_buffers 0
set reference [percentile [lmap group [group_arrivals {mesh_clk_gated mesh_clk_free}] {lindex $group 2}] 0.99]
puts [format "Balance reference: %.1f ps, the 99th percentile of the mesh groups" $reference]
for {set round 0} {$round < $mesh_balance_rounds} {incr round} {
  set groups [group_arrivals {mesh_clk_gated mesh_clk_free}]
  set early [dict create]
  foreach group $groups {
    lassign $group net pin_name arrival
    if {$arrival < $reference - $mesh_balance_band} {
      dict lappend early [$net getName] $pin_name
    }
  }
  if {[dict size $early] == 0} {
    puts "Balance round $round: no group earlier than [format %.1f [expr {$reference - $mesh_balance_band}]] ps"
    break
  }
  set delayed 0
  set index 0
  dict for {net_name net_pins} $early {
    foreach pin_names [split_by_place $net_pins $mesh_balance_loads] {
      set name "mesh_balance_${round}_$index"
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $net_name \
        -load_pins [lmap pin_name $pin_names {get_pins $pin_name}] -buffer_name $name -net_name ${name}_net
      # Each pin is found alone, because get_pins given the list as one pattern misses names
      # with escaped brackets (the macros' pins). The ECO's clock step knows a balance buffer
      # by its name, which insert_buffer does not keep as given, so the buffer is found from
      # its first load and renamed.
      set buffer [pin_driver [lindex $pin_names 0]]
      if {[[$buffer getMaster] getName] ne "BUFx4_ASAP7_75t_SL" || [[[$buffer findITerm A] getNet] getName] ne $net_name} {
        error "balance: no buffer ahead of [lindex $pin_names 0] after insert_buffer"
      }
      if {[$buffer getName] ne $name} {
        $buffer rename $name
      }
      incr delayed [llength $pin_names]
      incr index
    }
  }
  incr balance_buffers $index
  estimate_parasitics -placement
  puts "Balance round $round: [llength $groups] mesh groups, reference [format %.1f $reference] ps, $delayed delayed behind $index buffers"
}
report_groups "Mesh groups after $balance_buffers balance buffers" [group_arrivals {mesh_clk_gated mesh_clk_free}]

# OVERSHOOT
# A balance buffer whose groups now lie more than 10 ps after the reference has overshot it,
# and is sized up to a BUFx8, once. The latest groups are then listed with their drivers.
set upsized 0
foreach group [group_arrivals {mesh_clk_gated mesh_clk_free}] {
  lassign $group net pin_name arrival
  if {$arrival <= $reference + 10.0} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {[string match mesh_balance_* [$driver getName]] && [[$driver getMaster] getName] eq "BUFx4_ASAP7_75t_SL"} {
    $driver swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
    incr upsized
  }
}
estimate_parasitics -placement
set groups [group_arrivals {mesh_clk_gated mesh_clk_free}]
report_groups "Mesh groups after $upsized overshooting balance buffers sized up" $groups
foreach group [lrange [lsort -real -decreasing -index 2 $groups] 0 9] {
  lassign $group net pin_name arrival
  set driver [[$net getFirstOutput] getInst]
  puts [format "  late group %.1f ps: %s on %s, driven by %s (%s), %d loads" $arrival $pin_name [$net getName] \
    [$driver getName] [[$driver getMaster] getName] [llength [$net getITerms]]]
}

set buffer_delay 24.0
set trace_target [expr {max([mean_arrival trace_clk_gated], [mean_arrival trace_clk_free])}]
foreach {root target} [list mesh_clk_gated 350.0 mesh_clk_free 350.0 trace_clk_gated $trace_target trace_clk_free $trace_target] {
  for {set round 0} {$round < 2} {incr round} {
    set mean [mean_arrival $root]
    set count [expr {int(floor(($target - $mean) / $buffer_delay + 0.5))}]
    puts "Root $root: mean arrival [format %.1f $mean] ps, target [format %.1f $target] ps, $count buffers"
    for {set index 0} {$index < $count} {incr index} {
      set name "${root}_delay_${round}_$index"
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -net $root -buffer_name $name -net_name ${name}_net
    }
    estimate_parasitics -placement
  }
  # A smaller buffer takes the rest, when that is more than half its own delay of about 14 ps.
  if {$target - [mean_arrival $root] > 7.0} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net $root -buffer_name ${root}_delay_trim \
      -net_name ${root}_delay_trim_net
    estimate_parasitics -placement
  }
  puts "Root $root: mean arrival [format %.1f [mean_arrival $root]] ps"
}
repair_clock_nets

# APB LEAVES
# The apb tree has few registers, and the tree builder can hang registers far apart on one
# leaf net: in run release-1.2-rc1 clknet_2_3__leaf_apb_clk_root_regs ran from its driver at
# y = 106 um to the APB read-data registers beside the south edge at y = 3 um, and its five
# farthest clock pins reached 127.6 ps of slew at TT against the 60 ps limit. On each apb tree
# net, the loads farther than APB_LEAF_REACH from the driver (Manhattan distance), taken by
# the quarter of the plane that they lie in, move behind a buffer of their own at their
# centre. The apb domain talks to the mesh and the trace domain only through synchronizers,
# and its paths have 10 ns, so the buffer's delay costs no timing that matters.
set apb_leaf_reach 20.0
proc split_far_loads {net reach} {
  set block [ord::get_db_block]
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    return [list 0 {}]
  }
  set driver [$output getInst]
  lassign [$driver getLocation] driver_x driver_y
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    lassign [$load getLocation] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
    if {$distance <= $reach} {
      continue
    }
    set quarter "[expr {$x >= $driver_x}][expr {$y >= $driver_y}]"
    dict lappend groups $quarter [list $iterm $x $y]
  }
  set moved 0
  set new_nets {}
  dict for {quarter loads} $groups {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load iterm x y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name "[$net getName]_far_$quarter"
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [$net getName] -load_pins $pins \
      -buffer_name $name -net_name ${name}_net
    # The buffer is found from a moved load, because insert_buffer names it differently when
    # it serves a single pin.
    set first [lindex [lindex $loads 0] 0]
    set new_output [[$first getNet] getFirstOutput]
    if {$new_output eq "NULL" || [$new_output getInst] eq $driver} {
      error "apb leaves: no buffer ahead of [[$first getInst] getName] after insert_buffer"
    }
    set buffer [$new_output getInst]
    $buffer setLocation [expr {int($sum_x / [llength $loads])}] [expr {int($sum_y / [llength $loads])}]
    $buffer setPlacementStatus PLACED
    incr moved [llength $loads]
    lappend new_nets [$first getNet]
    puts "APB leaf [$net getName]: [llength $loads] loads beyond $reach um behind [$buffer getName]"
  }
  return [list $moved $new_nets]
}
# The loads of one quarter can still lie far from their centre, so each new buffer's net is
# split in turn, up to APB_LEAF_LEVELS levels, until every load of every apb tree net lies
# within the reach of its driver.
set apb_leaf_levels 4
set apb_moved 0
set apb_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match *apb_clk_root* [$net getName]]} {
    lappend apb_nets $net
  }
}
for {set level 0} {$level < $apb_leaf_levels && [llength $apb_nets] > 0} {incr level} {
  set next_nets {}
  foreach net $apb_nets {
    lassign [split_far_loads $net $apb_leaf_reach] moved new_nets
    incr apb_moved $moved
    lappend next_nets {*}$new_nets
  }
  set apb_nets $next_nets
}
if {[llength $apb_nets] > 0} {
  # The last level's nets were not split again: each must already lie within the reach.
  foreach net $apb_nets {
    lassign [split_far_loads $net $apb_leaf_reach] moved new_nets
    if {$moved > 0} {
      error "apb leaves: [$net getName] still has loads beyond $apb_leaf_reach um after $apb_leaf_levels levels"
    }
  }
}
estimate_parasitics -placement
puts "APB leaves: $apb_moved loads moved behind buffers of their own"
set apb_slew_worst 0.0
foreach pin [all_registers -clock_pins] {
  set clock_names [lmap clock [get_property $pin clocks] {get_property $clock full_name}]
  if {"apb_clk" in $clock_names} {
    set apb_slew_worst [expr {max($apb_slew_worst, [get_property $pin slew_max])}]
  }
}
puts [format "APB leaves: worst apb clock pin slew %.1f ps on estimated wires" $apb_slew_worst]

# TIMING REPAIR
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# CLOCK TRUNK RULE
# The trunk, every clock net that drives the tree's own buffers, gets triple width and
# double spacing on M6 and M7 to keep its resistance and coupling low on the long runs. The
# width is an odd multiple of the minimum, because the rules M6.W.3 and M7.W.3 forbid even
# multiples (run pass-3's double width left two M6.W.3 markers). The buffers
# that the tree builder adds as dummy loads drive nothing and do not count, nor do the
# buffers of the ungated registers and of the leaf balance, which sit at the leaves. Below M6 the rule
# keeps the default width, because double-width M4 and M5 wires at the buffers' pins broke
# the rectangle-only rule (2,477 of the router's 2,786 markers after five iterations).
create_ndr -name clock_trunk -width "*3" -spacing "*2"
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
foreach layer [[ord::get_db_tech] getLayers] {
  set layer_rule [$trunk_rule getLayerRule $layer]
  if {[$layer getType] ne "ROUTING" || [$layer getName] in {M6 M7} || $layer_rule eq "NULL"} {
    continue
  }
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [$layer getSpacing]
}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]
        && ![regexp {_(ungated|balance)} [$load getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
      break
    }
  }
}
puts "Clock trunk nets with the wide rule: $trunk_nets"
