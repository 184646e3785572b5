# LIBRARIES
# One corner per session, so that every delay in the SDF comes from that corner's Liberty.
set corner $::env(GATESIM_CORNER)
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
foreach macro {fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN AND NETLIST
# The netlist is written in this session, after the same renames as the zero-delay runs, so
# that its instance names and the SDF's agree.
source checks/gatesim_netlist.tcl

# CONSTRAINTS
# Only the clocks and the port environment are read. The mode constraints' case analysis
# would leave the scan clock's arcs through the clock muxes without delays.
set ::clock_tree_built $::env(GATESIM_TREE)
read_sdc constraints/dunnart_cre_clocks.sdc

# PARASITICS
set parasitics $::env(GATESIM_PARASITICS)
if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  # Extraction leaves a capacitance summary in the working directory, which is the checkout.
  file delete [[ord::get_db_block] getName].totCap
  # Extraction does not annotate the timer, so the SPEF is written and read back.
  set spef [file rootname $::env(GATESIM_SDF)].spef
  write_spef $spef
  read_spef $spef
} elseif {$parasitics eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
} else {
  puts "FAIL unknown parasitics source '$parasitics'"
  exit 1
}

# After extraction every net with a driver and a load must carry parasitics, or its wire
# delay is zero. Drivers without a load (unread inputs, the tree's dummy loads, unused tie and
# macro outputs) have no wire and are not counted. Placement estimates leave out the clock nets
# and the tie cells, which is accepted for a database without routes.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  puts "FAIL no parasitic annotation report"
  exit 1
}
set block [ord::get_db_block]
set bare_drivers 0
set unloaded 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set term [$block findBTerm $name]
  if {$term ne "NULL"} {
    set net [$term getNet]
  } else {
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $name]] eq "NULL"} {
      puts "FAIL unannotated driver $name not found in the database"
      exit 1
    }
    set net [[$inst findITerm [file tail $name]] getNet]
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    incr unloaded
  } else {
    incr bare_drivers
    puts "No parasitics: $name"
  }
}
if {$unloaded + $bare_drivers != $listed} {
  puts "FAIL read $unloaded unloaded and $bare_drivers loaded drivers of $listed listed"
  exit 1
}
puts "Unannotated drivers: $listed, of which $unloaded drive no load"
if {$bare_drivers > 0 && $parasitics eq "extract"} {
  puts "FAIL $bare_drivers drivers with loads have no parasitics"
  exit 1
}

# SDF
write_sdf -no_timestamp -digits 3 $::env(GATESIM_SDF)
puts "SDF of $::env(GATESIM_DB) at $corner with $parasitics parasitics in $::env(GATESIM_SDF)"
