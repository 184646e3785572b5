set parasitics $::env(CHECKS_PARASITICS)

# EXTRACTION
# Extraction does not depend on the timing corner, so it runs once in a session of its own
# and both corners read its SPEF.
if {$parasitics eq "extract"} {
  read_db $::env(CHECKS_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(CHECKS_SPEF)
  if {![file exists $::env(CHECKS_SPEF)]} {
    puts "FAIL nothing extracted from $::env(CHECKS_DB), which may have no routing"
    exit 1
  }
  exit
}

# LIBRARIES
# One corner per session, because with two corners loaded the latency of a clock that
# passes a clock gate mixes the corners.
set corner $::env(CHECKS_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's SIMPLE libraries hold timing groups from output ports, one warning each.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
# The macros ship one typical view, which serves both corners.
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN AND CONSTRAINTS
read_db $::env(CHECKS_DB)
read_sdc constraints/dunnart_cre_flow_tree.sdc

# PARASITICS
if {$parasitics eq "spef"} {
  read_spef $::env(CHECKS_SPEF)

  # A SPEF of another database leaves nets without parasitics, and the timer then takes them
  # as ideal wires. No pin of the clock network may be left out.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare_clock_pins {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$name in {mesh_clk trace_clk apb_clk scan_clk} || ([llength $pin] == 1 && [get_property $pin is_clock])} {
      lappend bare_clock_pins $name
    }
  }
  if {[llength $bare_clock_pins] > 0} {
    puts "FAIL [llength $bare_clock_pins] clock pins have no parasitics in $::env(CHECKS_SPEF), for example [lrange $bare_clock_pins 0 4]"
    exit 1
  }
} elseif {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  puts "FAIL unknown parasitics source '$parasitics'"
  exit 1
}

# REGISTER CLOCK PINS
# The two-port macros' write clocks launch no output, so the timer does not count them as
# register clocks. Every clock pin of a macro is added here.
set clock_pins [all_registers -clock_pins]
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock && direction == input"] {
    if {![get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    }
  }
}

# ARRIVALS
# Insertion is counted from the clock pin of the block: the clock's own arrival at its port,
# which is the delay of the driving cell that the constraints place outside the block, is
# subtracted in each analysis, while that driver's slew at the pin is kept. The timer puts
# that delay on the wire from the port to its first cell, so the port's arrival is read at
# that cell's input, and the wire itself (under 1 ps at SS) is counted with the driver. The judged
# figures are taken without the on-chip-variation derates, in the early and the late analysis
# both. The derates stay in every timing check of sign-off, the port paths included. The
# figures with the derates and the driver, counted as before release 1.1, are printed beside
# the judged ones. A falling-edge flop (DFFL) is measured at its falling edge, from the falling
# edge at the port.
proc port_arrivals {} {
  set arrivals {}
  foreach clock [all_clocks] {
    set bterm [[ord::get_db_block] findBTerm [get_name $clock]]
    set loads {}
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      set loads [get_pins -quiet -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
    }
    if {[llength $loads] == 0} {
      error "clock [get_name $clock] has no port of its name that drives a cell"
    }
    foreach edge {rise fall} {
      foreach analysis {min max} {
        set values {}
        foreach load $loads {
          lappend values [get_property $load arrival_${analysis}_$edge]
        }
        set value [tcl::mathfunc::min {*}$values]
        if {![string is double -strict $value]} {
          error "no $analysis $edge arrival behind the port of clock [get_name $clock]: '$value'"
        }
        dict set arrivals [get_name $clock] $edge $analysis $value
      }
    }
  }
  return $arrivals
}

proc pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    set values {}
    foreach edge {rise fall} {
      foreach analysis {min max} {
        lappend values [get_property $pin arrival_${analysis}_$edge]
      }
    }
    lappend arrivals $values
  }
  return $arrivals
}

foreach clock [all_clocks] {
  set half_period([get_name $clock]) [expr {[get_property $clock period] / 2.0}]
}
set derated_ports [port_arrivals]
set derated_pins [pin_arrivals $clock_pins]
unset_timing_derate
set ports [port_arrivals]
set pins [pin_arrivals $clock_pins]

set unclocked {}
set multiple {}
set controller_flops {}
set table_file [open $::env(CHECKS_OUT)/clock_tree_[string tolower $corner].tsv w]
puts $table_file "# checks/clock_tree.tcl at $corner on $::env(CHECKS_DB)"
puts $table_file "# early_ps and late_ps: from the clock pin, without derates (judged);\
 derated_*: from the driver model ahead of the pin, with the constraints' derates"
puts $table_file "register\tclock\tedge\tearly_ps\tlate_ps\tderated_early_ps\tderated_late_ps"
foreach pin $clock_pins values $pins derated_values $derated_pins {
  set name [get_full_name $pin]
  set clock_names {}
  foreach clock [get_property $pin clocks] {
    lappend clock_names [get_name $clock]
  }
  if {[llength $clock_names] == 0} {
    lappend unclocked $name
    continue
  }
  if {[llength $clock_names] > 1} {
    lappend multiple "$name ([join $clock_names {, }])"
    continue
  }
  set clock_name [lindex $clock_names 0]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match DFFL* $cell]} {
    set edge fall
    set offset $half_period($clock_name)
    set index 2
  } else {
    set edge rise
    set offset 0.0
    set index 0
  }
  lassign [lrange $values $index [expr {$index + 1}]] pin_early pin_late
  lassign [lrange $derated_values $index [expr {$index + 1}]] derated_pin_early derated_pin_late
  foreach value [list $pin_early $pin_late $derated_pin_early $derated_pin_late] {
    if {![string is double -strict $value]} {
      error "no arrival at $name: '$value'"
    }
  }
  set early [expr {$pin_early - [dict get $ports $clock_name $edge min]}]
  set late [expr {$pin_late - [dict get $ports $clock_name $edge max]}]
  set derated_early [expr {$derated_pin_early - $offset}]
  set derated_late [expr {$derated_pin_late - $offset}]
  puts $table_file [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $clock_name $edge $early $late \
    $derated_early $derated_late]

  if {[string match u_occ_* $name]} {
    lappend controller_flops [list $name $clock_name $edge $early $late]
    continue
  }
  lappend early_of($clock_name) $early
  lappend late_of($clock_name) $late
  lappend derated_early_of($clock_name) $derated_early
  lappend derated_late_of($clock_name) $derated_late
  if {![info exists latest($clock_name)] || $late > [lindex $latest($clock_name) 1]} {
    set latest($clock_name) [list $name $late]
  }
  if {![info exists earliest($clock_name)] || $early < [lindex $earliest($clock_name) 1]} {
    set earliest($clock_name) [list $name $early]
  }
}
close $table_file

# TARGETS
# Insertion is judged on the earliest early arrival and the latest late arrival, skew on the
# spread of the late arrivals, all from the clock pin and without derates. Only the slow
# corner is judged.
set judged [expr {$corner eq "SS"}]
set failures {}
puts ""
puts "Clock tree at $corner, parasitics from $parasitics, [llength $clock_pins] register clock pins with those of $macro_count macros"
puts "Judged: from the clock pin, without derates. Derated: from the driver model ahead of the pin, with the 5% derates."
puts [format "%-10s %9s %10s %10s %9s  %-22s %-6s %11s %11s %9s" domain registers "early min" "late max" skew target result \
  "derated min" "derated max" "derated sk"]
foreach clock_name {mesh_clk trace_clk apb_clk scan_clk} {
  if {![info exists late_of($clock_name)]} {
    if {$clock_name in {mesh_clk trace_clk apb_clk}} {
      lappend failures "$clock_name reaches no register"
    }
    continue
  }
  set count [llength $late_of($clock_name)]
  set early_min [tcl::mathfunc::min {*}$early_of($clock_name)]
  set late_min [tcl::mathfunc::min {*}$late_of($clock_name)]
  set late_max [tcl::mathfunc::max {*}$late_of($clock_name)]
  set skew [expr {$late_max - $late_min}]
  set derated_early_min [tcl::mathfunc::min {*}$derated_early_of($clock_name)]
  set derated_late_max [tcl::mathfunc::max {*}$derated_late_of($clock_name)]
  set derated_skew [expr {$derated_late_max - [tcl::mathfunc::min {*}$derated_late_of($clock_name)]}]
  set result reported
  switch $clock_name {
    mesh_clk {
      set target "310..390 ps, skew 80"
      if {$judged} {
        set result pass
        if {$early_min < 310.0 || $late_max > 390.0} {
          set result fail
          lappend failures [format "mesh_clk arrivals %.1f..%.1f ps, outside 310..390 ps" $early_min $late_max]
        }
      }
    }
    trace_clk {
      set target "<= 350 ps, skew 80"
      if {$judged} {
        set result pass
        if {$late_max > 350.0} {
          set result fail
          lappend failures [format "trace_clk latest arrival %.1f ps, above 350 ps" $late_max]
        }
      }
    }
    default {
      set target "-"
    }
  }
  if {$judged && $clock_name in {mesh_clk trace_clk} && $skew > 80.0} {
    set result fail
    lappend failures [format "%s skew %.1f ps, above 80 ps" $clock_name $skew]
  }
  puts [format "%-10s %9d %10.1f %10.1f %9.1f  %-22s %-6s %11.1f %11.1f %9.1f" $clock_name $count $early_min $late_max \
    $skew $target $result $derated_early_min $derated_late_max $derated_skew]
}
puts ""
foreach clock_name [lsort [array names latest]] {
  puts [format "%-10s earliest %-60s %7.1f ps (early)" $clock_name [lindex $earliest($clock_name) 0] [lindex $earliest($clock_name) 1]]
  puts [format "%-10s latest   %-60s %7.1f ps (late)" $clock_name [lindex $latest($clock_name) 0] [lindex $latest($clock_name) 1]]
}
puts ""
puts "Clock arrivals at the ports (the driver model outside the block), rise, early and late:"
foreach clock_name [lsort [dict keys $ports]] {
  puts [format "%-10s without derates %6.1f %6.1f ps, derated %6.1f %6.1f ps" $clock_name \
    [dict get $ports $clock_name rise min] [dict get $ports $clock_name rise max] \
    [dict get $derated_ports $clock_name rise min] [dict get $derated_ports $clock_name rise max]]
}

# CONTROLLER FLIP-FLOPS
# These run on the PLL clock ahead of the gates, or on the falling edge of scan_clk, and
# share no path with the domain's registers, so they are left out of the domain figures.
puts ""
puts "Controller flip-flops, ahead of the gates and apart from the domain figures:"
foreach record [lsort -index 0 $controller_flops] {
  lassign $record name clock_name edge early late
  puts [format "  %-50s %-9s %-4s %7.1f %7.1f ps" $name $clock_name $edge $early $late]
}

# RESULT
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] register clock pins reached by no clock, for example [lrange $unclocked 0 4]"
}
if {[llength $multiple] > 0} {
  lappend failures "[llength $multiple] register clock pins reached by two clocks, for example [lrange $multiple 0 2]"
}
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
if {$judged} {
  puts "PASS clock tree targets met at $corner"
} else {
  puts "DONE clock tree reported at $corner"
}
