set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]

# the buffers and the flop pin that a net reaches through them
proc through_buffers {net pin_name} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    if {$name eq $pin_name} {
      return [list $inst]
    }
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $name eq [expr {$pin_name eq "D" ? "A" : "X"}]} {
      set next [[$inst findITerm [expr {$pin_name eq "D" ? "X" : "A"}]] getNet]
      if {$next ne "NULL"} {
        set found [through_buffers $next $pin_name]
        if {[llength $found]} {
          return [linsert $found 0 $inst]
        }
      }
    }
  }
  return {}
}

# read capture registers
# The SRAM read leaves little more than a nanosecond to the capture register,
# so every flop fed by an A_DOUT pin, with any buffer between them, is moved
# from its global placement to the channel just outside the keep-out, under
# its own pin, in two rows. Legalization finds the final sites.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set facing_south [expr {[$inst getOrient] in {R0 MY}}]
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set offset [expr {$keepout + ($bit % 2) * $row}]
    if {$facing_south} {
      set y [expr {[$pin yMin] - $offset - $row}]
    } else {
      set y [expr {[$pin yMax] + $offset}]
    }
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set cells [through_buffers $net D]
    foreach cell $cells {
      $cell setLocation $x $y
      set x [expr {$x + [[$cell getMaster] getWidth]}]
    }
    incr moved [expr {[llength $cells] > 0}]
  }
}
utl::info FLW 921 "$moved read capture registers moved to their SRAM pins"

# pass-through stages
# Stage 1 is placed at the west edge beside its pt_in pin and stage 2 at the
# east edge beside its pt_out pin, each at the height of its bit, so that
# the bus crosses the die between the two stages. Any buffers between pin
# and flop go with them.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^pt_(in|out)\[\d+\]$} [$bterm getName] -> direction]} {
    continue
  }
  set pin [$bterm getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $row / 2}]
  set cells [through_buffers [$bterm getNet] [expr {$direction eq "in" ? "D" : "Q"}]]
  if {[llength $cells] == 0} {
    continue
  }
  if {$direction eq "in"} {
    set x [$core xMin]
    foreach inst $cells {
      $inst setLocation $x $y
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  } else {
    set x [$core xMax]
    foreach inst $cells {
      set x [expr {$x - [[$inst getMaster] getWidth]}]
      $inst setLocation $x $y
    }
  }
  incr moved
}
utl::info FLW 922 "$moved pass-through flops moved to their pins"
