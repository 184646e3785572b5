read_db $::env(ECO_IMAGE_DB)
set block [ord::get_db_block]
set out [open $::env(ECO_IMAGE_BOXES) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out [box_line macro [$inst getBBox]]
  } elseif {[string match eco_* [$inst getName]]} {
    puts $out [box_line new [$inst getBBox]]
  }
}
close $out
