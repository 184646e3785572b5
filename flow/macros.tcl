set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macros_of {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 910 "Expected $count $master macros matching $pattern, found [llength $found]."
  }
  return [lsort -dictionary $found]
}

# CHANNELS
# The west channel holds the trace port registers between the pins and the FIFO, and
# the east channel the CHI port registers. Gaps between macros leave room for their M4 pins.
set west_channel 10.0
set east_channel 14.0
set edge_gap 4.0
set gap 6.0

# LOG FIFO
# Four 64x64 register files in a column on the west edge, pins facing east (MY).
set fifo [macros_of fakeregfile_64x64 "*ingest*" 4]
set fifo_height [expr {4 * 28.0 + 3 * $gap}]
set y [expr {($core_bottom + $core_top - $fifo_height) / 2}]
foreach name $fifo {
  place_macro -macro_name $name -location [list [expr {$core_left + $west_channel}] $y] -orientation MY
  set y [expr {$y + 28.0 + $gap}]
}

# WRITE-DATA BUFFER
# Two 64x256 RAMs stacked in the north-east, pins facing east towards the TXDAT registers.
set wdb [macros_of fakeram7_64x256 "*" 2]
set x [expr {$core_right - $east_channel - 33.25}]
set y [expr {$core_top - $edge_gap - 46.8}]
foreach name $wdb {
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  set y [expr {$y - 46.8 - $gap}]
}

# DIRECTORY SHADOW AND PAYLOAD
# Both shadow banks sit side by side in the south-east, and the payload west of them.
# Their pins face west (R0) towards the scoreboard and the shadow pipeline.
set shadow [macros_of fakeram_256x64 "*" 2]
set x [expr {$core_right - $east_channel - 16.72}]
set y [expr {$core_bottom + $edge_gap}]
foreach name $shadow {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set x [expr {$x - 16.72 - 2 * $gap}]
}
# The payload is a 64x64 register file above 32 scoreboard entries, so it is found as the
# register file that is not part of the FIFO.
foreach name [macros_of fakeregfile_* "*" 5] {
  if {$name ni $fifo} {
    set payload $name
  }
}
set payload_width [expr {[[[$block findInst $payload] getMaster] getWidth] / double($dbu)}]
place_macro -macro_name $payload -location [list [expr {$x + 16.72 - $payload_width}] $y] -orientation R0

# CHECKS
# Every macro must be inside the core, in a legal orientation, on the manufacturing grid and
# clear of the others, or the stage fails here rather than in routing.
set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    utl::error FLW 911 "$name has orientation [$inst getOrient]."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 912 "$name lies outside the core."
  }
  lassign [$inst getOrigin] origin_x origin_y
  if {$origin_x % $grid || $origin_y % $grid} {
    utl::error FLW 913 "$name is off the manufacturing grid."
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 914 "$name overlaps [$other getName]."
    }
  }
  $inst setPlacementStatus FIRM
  lappend placed $inst
}
