# SRAM input buffers
# Each SRAM input that logic drives (address, data, bit mask and the three
# enables) gets a buffer of its own, placed under its pin just outside the
# keep-out, two rows beyond the read capture registers. The long net from the
# crossbar then ends on a buffer input, whose slew limit is the library's,
# and the SRAM pin sees a net of some 25 um at any RC corner. The buffers are
# dont_touch, so that timing repair neither resizes nor removes them, and
# global_connect then passes them over, so their supplies are joined here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set master [[ord::get_db] findMaster sg13g2_buf_2]
set width [$master getWidth]
set power [$block findNet VDD]
set ground [$block findNet VSS]

set added 0
set skipped 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set facing_south [expr {[$inst getOrient] in {R0 MY}}]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^A_(ADDR|DIN|BM)\[(\d+)\]$} $pin_name -> kind bit]} {
      if {$pin_name ni {A_MEN A_REN A_WEN}} {
        continue
      }
      set bit 0
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr skipped
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      incr skipped
      continue
    }
    set buffer [odb::dbInst_create $block $master "sram_in_$added"]
    set buffered [odb::dbNet_create $block "sram_pin_$added"]
    $iterm disconnect
    $iterm connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered

    set pin [$iterm getBBox]
    set offset [expr {$keepout + (2 + $bit % 2) * $row}]
    if {$facing_south} {
      set y [expr {[$pin yMin] - $offset - $row}]
    } else {
      set y [expr {[$pin yMax] + $offset}]
    }
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect $power
    [$buffer findITerm VSS] connect $ground
    $buffer setDoNotTouch 1
    incr added
  }
}
utl::info FLW 923 "$added SRAM input buffers placed at their pins, $skipped tied or unconnected inputs left"
