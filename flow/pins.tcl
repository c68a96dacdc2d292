# Every pin stays where release 1.1 put it, because chip integration holds
# that release's views. flow/pins_table.tcl is generated from its LEF view
# by scripts/pins_table.py.
source $::env(PROJECT_DIR)/flow/pins_table.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu_box {layer coordinates} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $layer {*}[lmap value $coordinates {expr {round($value * $dbu)}}]]
}

# die outline
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[lrange [dbu_box die $pins_die] 1 end] ne $outline} {
  error "die area $outline (dbu) is not the pin table's $pins_die (um)"
}

# ports against rows
set rows [dict create]
foreach row [concat $pins_table $pins_supply] {
  dict lappend rows [lindex $row 0] [dbu_box [lindex $row 1] [lrange $row 2 5]]
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {![dict exists $rows [$bterm getName]]} {
    lappend unlisted [$bterm getName]
  }
}
set unknown {}
foreach name [dict keys $rows] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend unknown $name
  }
}
if {[llength $unlisted] || [llength $unknown]} {
  error "[llength $unlisted] ports without a row in the pin table ([lrange $unlisted 0 9]),\
    [llength $unknown] rows without a port ([lrange $unknown 0 9])"
}

# signal pins
# The location is the centre of the rectangle and the size its width and
# height. The centres lie on the layer's tracks and the rectangles end at the
# die edge, so -force_to_die_boundary leaves them where they are.
foreach row $pins_table {
  lassign [dbu_box [lindex $row 1] [lrange $row 2 5]] layer x0 y0 x1 y1
  place_pin -pin_name [lindex $row 0] -layer $layer -force_to_die_boundary \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}

# read back
# place_pin only reports a pin that it moved off its location, so every
# port's shapes are compared with its rows. The supply pins are the power
# grid's TopMetal1 straps.
set moved {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $boxes] ne [lsort [dict get $rows [$bterm getName]]]} {
    lappend moved [$bterm getName]
  }
}
if {[llength $moved]} {
  error "[llength $moved] ports differ from the pin table: [lrange $moved 0 9]"
}
