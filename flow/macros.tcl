set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set width [$sram getWidth]
set height [$sram getHeight]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]

proc snap {value origin pitch direction} {
  set steps [tcl::mathfunc::$direction [expr {(double($value) - $origin) / $pitch}]]
  return [expr {$origin + $pitch * int($steps)}]
}

# the SRAMs, by hierarchical name
# The reference store's SRAM is the one under u_ref_store. The eight patch
# banks follow in name order, so bank b is the b-th of them.
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [$sram getName]} {
    lappend names [$inst getName]
  }
}
set banks {}
set reference {}
foreach name [lsort -dictionary $names] {
  if {[string match *u_ref_store* $name]} {
    lappend reference [$block findInst $name]
  } else {
    lappend banks [$block findInst $name]
  }
}
if {[llength $banks] != 8 || [llength $reference] != 1} {
  utl::error FLW 901 "expected eight bank SRAMs and one reference SRAM, found [llength $banks] and [llength $reference]"
}

# column and row positions
# Both bank columns are flush with the core's west and east edges. Banks 0
# and 3 are flush with the north and south edges, banks 1 and 2 stand back
# to back about the middle, one keep-out apart, and the two channels take the
# rest of the height.
set west [$core xMin]
set east [snap [expr {[$core xMax] - $width}] [$core xMin] [$site getWidth] floor]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set rows [list \
  [snap [expr {[$core yMax] - $height}] [$core yMin] [$site getHeight] floor] \
  [snap [expr {$middle + $keepout / 2}] [$core yMin] [$site getHeight] ceil] \
  [snap [expr {$middle - $keepout / 2 - $height}] [$core yMin] [$site getHeight] floor] \
  [$core yMin]]

# banks
# Bank pins face the channels: N and FS in the west column, mirrored to FN
# and S in the east column.
foreach bank $banks x [list $west $west $west $west $east $east $east $east] \
    y [concat $rows $rows] orient {R0 MX R0 MX MY R180 MY R180} {
  $bank setOrient $orient
  $bank setLocation $x $y
  $bank setPlacementStatus FIRM
}

# reference SRAM
# It sits at the centre of the north edge, pins facing south, when the
# centre column holds it with a keep-out and room for the north pins on
# each side. A narrower core moves it to the middle of the north channel.
set pin_room [expr {round(40 * $dbu)}]
set centre_width [expr {$east - ($west + $width)}]
set x [snap [expr {([$core xMin] + [$core xMax] - $width) / 2}] [$core xMin] [$site getWidth] floor]
if {$centre_width >= $width + 2 * (2 * $keepout + $pin_room)} {
  set y [lindex $rows 0]
} else {
  set channel_middle [expr {([lindex $rows 0] + [lindex $rows 1] + $height) / 2}]
  set y [snap [expr {$channel_middle - $height / 2}] [$core yMin] [$site getHeight] floor]
  utl::warn FLW 902 "centre column of [expr {$centre_width / $dbu}] um is too narrow, reference SRAM placed in the north channel"
}
$reference setOrient R0
$reference setLocation $x $y
$reference setPlacementStatus FIRM

foreach inst [concat $banks $reference] {
  set box [$inst getBBox]
  puts [format "%-50s %-5s %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
