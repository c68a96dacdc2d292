foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_sdc [file join [file dirname [info script]] .. constraints sarp_slice_func.sdc]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set passed 0
set failed 0

proc result {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# flow settings
set settings {}
set file [open $::env(FLOW_CONFIG)]
foreach line [split [read $file] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

# outline
# 1.5:1 within 0.2%, long side west to east
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 1.5) <= 0.003}] \
  [format "die %.2f x %.2f um, %.4f:1" [microns [$die dx]] [microns [$die dy]] $ratio]

# utilization
# The scan netlist's cells and the SRAMs fill 46% of the core, within one
# point. The placed figure, with repair buffers, is reported beside it.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set property [odb::dbDoubleProperty_find $block scan_netlist_cell_area]
if {$property eq "NULL"} {
  result utilization 0 "the database carries no scan netlist area"
} else {
  set scan_area [$property getValue]
  set utilization [expr {100.0 * ($scan_area + $macro_area) / $core_area}]
  set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
  result utilization [expr {abs($utilization - 46.0) <= 1.0}] \
    [format "scan netlist %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), placed %.1f%%" \
      $utilization $scan_area $macro_area $core_area $placed]
}

# macro orientation and position
# Banks 0 to 3 stand in the west column (N, FS, N, FS from north to south),
# banks 4 to 7 mirror them in the east column (FN, S, FN, S), and the
# reference SRAM is N at the centre of the north edge, or in the north
# channel when the centre column is too narrow for it.
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} {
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
set keepout [expr {round([dict get $settings MACRO_KEEPOUT] * $dbu)}]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
if {[llength $banks] != 8 || [llength $reference] != 1} {
  result "macro orientation" 0 "[llength $banks] banks and [llength $reference] reference SRAMs"
} else {
  set wrong {}
  set expected {R0 MX R0 MX MY R180 MY R180}
  foreach bank $banks orient $expected index {0 1 2 3 4 5 6 7} {
    set box [$bank getBBox]
    if {[$bank getOrient] ne $orient} {
      lappend wrong "bank $index [$bank getOrient], not $orient"
    }
    if {$index < 4 && [$box xMin] != [$core xMin]} {
      lappend wrong "bank $index is off the west core edge"
    }
    if {$index >= 4 && [$core xMax] - [$box xMax] >= $site} {
      lappend wrong "bank $index is off the east core edge"
    }
    if {$index % 4 == 0 && [$core yMax] - [$box yMax] >= $row} {
      lappend wrong "bank $index is off the north core edge"
    }
    if {$index % 4 == 3 && [$box yMin] != [$core yMin]} {
      lappend wrong "bank $index is off the south core edge"
    }
  }
  set reference [lindex $reference 0]
  set box [$reference getBBox]
  if {[$reference getOrient] ne "R0"} {
    lappend wrong "reference SRAM [$reference getOrient], not R0"
  }
  set centre_width [expr {[[[lindex $banks 4] getBBox] xMin] - [[[lindex $banks 0] getBBox] xMax]}]
  set fits [expr {$centre_width >= [$box getDX] + 2 * (2 * $keepout + round(40 * $dbu))}]
  set north [expr {[$box yMin] == [[[lindex $banks 0] getBBox] yMin]}]
  if {$fits != $north} {
    lappend wrong "reference SRAM [expr {$north ? "on the north edge" : "in a channel"}] with a centre column of [microns $centre_width] um"
  }
  result "macro orientation" [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "eight banks and the reference SRAM as planned"}]
}

# keep-outs
# No cell lies within the keep-out of an SRAM.
set intruders {}
foreach macro [concat $banks $reference] {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $keepout}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {[$box xMax] + $keepout}]
  set y2 [expr {[$box yMax] + $keepout}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x2 && $x1 < [$cell xMax] && [$cell yMin] < $y2 && $y1 < [$cell yMax]} {
      lappend intruders [$inst getName]
    }
  }
}
result keep-outs [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within [microns $keepout] um of an SRAM [lrange $intruders 0 4]"

# pin sides
set sides {
  north {smp_* clk_core rst_core_n scan_*}
  south {img_* evt_* ring_* clk_ring rst_ring_n}
  west {pt_in* clk_fabric rst_fabric_n}
  east {pt_out*}
}
set wrong {}
set heights {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set at [dict create \
    north [expr {[$box yMax] == [$die yMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] \
    west [expr {[$box xMin] == [$die xMin]}] \
    east [expr {[$box xMax] == [$die xMax]}]]
  if {$side eq "" || ![dict get $at $side]} {
    lappend wrong "$name not on the [expr {$side eq "" ? "expected" : $side}] side"
  }
  if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
    lappend wrong "$name on $layer"
  }
  if {[regexp {^pt_(in|out)\[(\d+)\]$} $name -> direction bit]} {
    dict set heights $bit $direction [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
dict for {bit pair} $heights {
  if {[dict size $pair] != 2 || [dict get $pair in] != [dict get $pair out]} {
    lappend wrong "pt_in\[$bit\] and pt_out\[$bit\] at different heights"
  }
}
result "pin sides" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "[llength [$block getBTerms]] ports on their sides"}]

# scan chains
# Eight chains run from scan_in[i] to scan_out[i] through the SCD and Q pins,
# with buffers and delay cells between them. Chains 0 to 5 hold clk_core
# flops, chain 6 clk_fabric and chain 7 clk_ring. Together they hold every
# flop once, and none ends on the first stage of a synchroniser.
set clock_of {}
foreach clock {clk_core clk_fabric clk_ring} {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

proc scan_loads {net} {
  set flops {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend flops $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lassign [scan_loads $output] more_flops more_ports
        set flops [concat $flops $more_flops]
        set ports [concat $ports $more_ports]
      }
    }
  }
  return [list $flops $ports]
}

proc first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match *tie* [[$driver getMaster] getName]]} {
        return 1
      }
      if {[dict exists $clock_of [$driver getName]] && [dict get $clock_of [$driver getName]] ne [dict get $clock_of [$inst getName]]} {
        return 1
      }
    }
  }
  return 0
}

set wrong {}
set chained {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set want [lindex {clk_core clk_core clk_core clk_core clk_core clk_core clk_fabric clk_ring} $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    if {$net eq "NULL"} {
      lappend wrong "chain $chain breaks after $length flops"
      break
    }
    lassign [scan_loads $net] flops ports
    if {"scan_out\[$chain\]" in $ports && [llength $flops] == 0} {
      break
    }
    if {[llength $flops] != 1} {
      lappend wrong "chain $chain forks or breaks after $length flops ([llength $flops] next flops)"
      break
    }
    set inst [lindex $flops 0]
    set name [$inst getName]
    if {[dict exists $chained $name]} {
      lappend wrong "chain $chain meets $name a second time"
      break
    }
    dict set chained $name $chain
    set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "no clock"}]
    if {$clock ne $want} {
      lappend wrong "chain $chain holds $name on $clock"
    }
    set last $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$last ne "" && [first_stage $last $clock_of]} {
    lappend wrong "chain $chain ends on synchroniser stage [$last getName]"
  }
  lappend lengths $length
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"
      && ![dict exists $chained [$inst getName]]} {
    lappend wrong "[$inst getName] ([$master getName]) is in no chain"
  }
}
result "scan chains" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "lengths $lengths"}]

# routing layers
# Signals stay on Metal1 to Metal5, the grid on Metal1, Metal4 to Metal5
# and TopMetal1, and TopMetal2 stays empty.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set wrong {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name] || [dict get $settings $name] ni $signal_layers} {
    lappend wrong "$name is [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        lappend wrong "[$net getName] has a TopMetal2 shape"
      }
    }
  }
}
result "routing layers" [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join [lsort -unique $wrong] "; "] : "signals [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], TopMetal2 empty"}]

puts "check_placement: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
