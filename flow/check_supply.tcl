# SUPPLY CHECK
# Buffers from repair join the supply nets first. After that every supply pin must sit on its
# net, and each net must be one connected grid, or the stage stops here.
global_connect

set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 940 "[$inst getName]/[[$iterm getMTerm] getName] has no supply net."
      incr open_pins
    }
  }
}
if {$open_pins} {
  utl::error FLW 941 "$open_pins supply pins are unconnected."
}
check_power_grid -net VDD
check_power_grid -net VSS
