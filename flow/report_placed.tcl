source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SETUP AND HOLD BY CLOCK
# Worst slack and total negative slack over both corners, then the worst paths of each
# group, setup at the slow corner and hold at the fast one.
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew}
report_worst_slack -min
report_checks -path_delay min -corner fast -group_path_count 1

# CELLS
set block [ord::get_db_block]
set cells 0
set slvt 0
set flops 0
set gated 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  incr flops
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name] || [string match *u_mux_gated* [$driver getName]]} {
      incr gated
      break
    }
    if {![regexp {^(BUF|CKINVDC|INV|HB)} $name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
puts [format "placed standard cells %d, SLVT %.1f%%, flops %d, behind a clock gate %.1f%%" \
  $cells [expr {100.0 * $slvt / $cells}] $flops [expr {100.0 * $gated / $flops}]]
