read_db $::env(POWER_ODB)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [master_of $inst]]
}

proc is_gate {inst} {
  return [string match sg13g2_slgcp* [master_of $inst]]
}

proc is_flop {inst} {
  return [regexp {^sg13g2_(s?dfr|s?dfb|dlh|dll)} [master_of $inst]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# clock roots
# A port is a clock when a flop or SRAM clock pin is reached from it through
# buffers and clock gates alone.
set roots {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pending [list [$bterm getNet]]
  set seen [dict create]
  set clock 0
  while {[llength $pending] && !$clock} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK A_CLK} && ([is_flop $inst] || [is_gate $inst] || [[$inst getMaster] isBlock])} {
        set clock 1
      } elseif {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
        lappend pending [output_net $inst]
      }
    }
  }
  if {$clock} {
    lappend roots [$bterm getName] [$bterm getNet]
  }
}
puts "clock ports: [dict keys $roots]"

# clock trees
set kind [dict create]
set detail [dict create]
set clock_of [dict create]
set pending {}
foreach {port net} $roots {
  lappend pending [list $net port $port 0]
}
while {[llength $pending]} {
  lassign [lindex $pending 0] net root_kind root level
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      set next [output_net $inst]
      if {$next eq "NULL"} {
        dict set kind $name clock_load
        dict set detail $name "$root_kind $root $level"
      } else {
        dict set kind $name clock_buffer
        dict set detail $name "$root_kind $root $level"
        lappend pending [list $next $root_kind $root [expr {$level + 1}]]
      }
    } elseif {[is_gate $inst] && $pin eq "CLK"} {
      dict set kind $name clock_gate
      dict set detail $name "$root_kind $root $level"
      lappend pending [list [output_net $inst] gate $name 0]
    } elseif {[is_flop $inst] && $pin eq "CLK"} {
      dict set clock_of $name [list $root_kind $root]
    } elseif {[[$inst getMaster] isBlock] && $pin eq "A_CLK"} {
      continue
    } elseif {[string match sg13g2_antenna* [master_of $inst]]} {
      continue
    } else {
      puts "clock net [plain [$net getName]] reaches $name/$pin"
    }
  }
}

# feedback of enabled flops
# The enable multiplexer of a flop is the cell on its D pin that reads its Q,
# directly or through buffers, or that cell and the one before it when
# synthesis built the multiplexer from two gates. Buffers on D are skipped.
proc reads {inst nets} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $nets} {
      return 1
    }
  }
  return 0
}

set feedback [dict create]
set enabled 0
set found 0
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![is_flop $inst] || ![regexp {\$_S?DFF[A-Z]*E_} $name]} {
    continue
  }
  incr enabled
  set q [pin_net $inst Q]
  set d [pin_net $inst D]
  if {$q eq "NULL" || $d eq "NULL"} {
    continue
  }
  set copies [list [$q getName]]
  set reach [list $q]
  for {set step 0} {$step < 2} {incr step} {
    set next {}
    foreach net $reach {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $load] && [output_net $load] ne "NULL"} {
          lappend copies [[output_net $load] getName]
          lappend next [output_net $load]
        }
      }
    }
    set reach $next
  }
  set source [driver $d]
  while {$source ne "NULL" && [is_buffer $source] && [pin_net $source A] ne "NULL"} {
    set source [driver [pin_net $source A]]
  }
  if {$source eq "NULL" || [is_flop $source]} {
    continue
  }
  set cells {}
  if {[reads $source $copies]} {
    set cells [list $source]
  } else {
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set before [driver [$iterm getNet]]
        if {$before ne "NULL" && ![is_flop $before] && ![is_buffer $before] && [reads $before $copies]} {
          set cells [list $source $before]
          break
        }
      }
    }
  }
  if {[llength $cells]} {
    incr found
  }
  foreach cell $cells {
    dict set feedback [plain [$cell getName]] $name
  }
}
puts "enabled flops: $enabled, enable multiplexers found for $found"

# units of the registers and pins that each cell feeds
# Cells take the unit of the nearest register, SRAM or clock gate that they
# feed, because synthesis flattens the hierarchy and names most cells by number.
proc unit_of {name} {
  set parts [split [regsub -all {\[[0-9]+\]} $name {[*]}] .]
  if {[llength $parts] < 2} {
    return top
  }
  return [join [lrange $parts 0 [expr {min(2, [llength $parts] - 1) - 1}]] .]
}

set unit [dict create]
set pending {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[is_flop $inst] || [is_gate $inst] || [[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $pin ni {CLK A_CLK RESET_B SCE SCD}} {
        lappend pending [list [$iterm getNet] [unit_of $name]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend pending [list [$bterm getNet] outputs]
  }
}
while {[llength $pending]} {
  set next {}
  foreach item $pending {
    lassign $item net owner
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    set name [plain [$source getName]]
    if {[dict exists $unit $name] || [is_flop $source] || [is_gate $source] || [[$source getMaster] isBlock]} {
      continue
    }
    dict set unit $name $owner
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [list [$iterm getNet] $owner]
      }
    }
  }
  set pending $next
}

# kinds
set repair {rebuffer* split* hold* input* output* place* wire* sram_in_* max_cap* max_length* fanout* load* clone*}
set table [open $::env(POWER_KINDS) w]
puts $table "instance\tcell\tkind\tdetail"
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set cell [master_of $inst]
  if {[dict exists $kind $name]} {
    set row [list [dict get $kind $name] [dict get $detail $name]]
  } elseif {[[$inst getMaster] isBlock]} {
    set row [list sram [unit_of $name]]
  } elseif {[is_flop $inst]} {
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : {none none}}]
    if {[lindex $clock 0] eq "gate"} {
      set row [list flop_gated [lindex $clock 1]]
    } elseif {[regexp {\$_S?DFF[A-Z]*E_} $name]} {
      set row [list flop_enable [lindex $clock 1]]
    } else {
      set row [list flop_other [lindex $clock 1]]
    }
  } elseif {[regexp {^sg13g2_(fill|decap)} $cell]} {
    set row [list fill -]
  } elseif {[regexp {^sg13g2_tap} $cell]} {
    set row [list tap -]
  } elseif {[regexp {^sg13g2_tie} $cell]} {
    set row [list tie -]
  } elseif {[regexp {^sg13g2_antenna} $cell]} {
    set row [list antenna -]
  } elseif {[dict exists $feedback $name]} {
    set row [list enable_mux [dict get $feedback $name]]
  } else {
    set origin {}
    foreach pattern $repair {
      if {[string match $pattern $name]} {
        set origin [string trimright [string range $pattern 0 end-1] _]
        break
      }
    }
    set owner [expr {[dict exists $unit $name] ? [dict get $unit $name] : "none"}]
    if {$origin ne ""} {
      set row [list repair "$origin $owner"]
    } else {
      set row [list logic $owner]
    }
  }
  puts $table [join [list $name $cell {*}$row] \t]
}
close $table
