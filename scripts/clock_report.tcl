set project [file normalize [file join [file dirname [info script]] ..]]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$project/constraints/sarp_slice_func.sdc"}]

# libraries of one corner
if {[info exists ::env(FLOW_LIBS)]} {
  set libs $::env(FLOW_LIBS)
} else {
  set stdcell [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
  set sram [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
  set libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$stdcell.lib \
    $project/build/flow/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib]
}
foreach lib $libs {
  if {![string match "*_${corner}_*" [file tail $lib]]} {
    error "[file tail $lib] is not a library of the $corner corner"
  }
  read_liberty $lib
}

read_db $::env(FLOW_ODB)
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
  set parasitics "SPEF [file tail $::env(FLOW_SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The port budgets in the SDC count from the mean arrival only once this is
# set, as in the flow's clock tree step.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Each arrival is midway between the early and late arrival of the active
# edge at the pin, which is how the port budgets measure the mean.
proc arrival {pin inverted period} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0 - ($inverted ? $period / 2.0 : 0.0)}]
}

proc spread {values} {
  if {![llength $values]} {
    return {- - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc ns {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

proc loads {driver} {
  set found {}
  set iterator [$driver connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_load]} {
      lappend found $pin
    }
  }
  $iterator finish
  return $found
}

proc output {inst} {
  set found ""
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin is_driver]} {
      set found $pin
    }
  }
  $iterator finish
  return $found
}

# clock trees
# Every tree is walked from the clock port through buffers, inverters and
# clock gates to its sinks. A buffer or inverter that drives nothing is one
# of the tree builder's dummy loads, which still counts in the fanout.
set failures {}
set clocks {clk_core clk_fabric clk_ring}
set kinds {flop "clock gate" SRAM "lockup latch"}
set trees {}
set arrivals {}
set sink_clock {}
set sink_time {}
set tree_cells {}
foreach clock $clocks {
  set object [get_clocks -quiet $clock]
  if {$object eq ""} {
    lappend failures "$clock is not defined in [file tail $sdc]"
    continue
  }
  set period [get_property $object period]
  set pending {}
  foreach source [get_property $object sources] {
    lappend pending [list $source 0 0]
  }
  set seen {}
  set buffers 0
  set dummies 0
  set nets 0
  set widest 0
  set wide {}
  set slew 0.0
  set slew_pin "-"
  set others {}
  foreach kind $kinds {
    dict set arrivals [list $clock $kind] {}
  }
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item driver inverted level
    set name [get_full_name $driver]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    # antenna diodes load the net but are no fanout
    set fanout {}
    foreach pin [loads $driver] {
      if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      lappend fanout $pin
    }
    incr nets
    if {[llength $fanout] > $widest} {
      set widest [llength $fanout]
    }
    if {[llength $fanout] > 8} {
      lappend wide "$name ([llength $fanout])"
    }
    foreach pin $fanout {
      if {[$pin is_top_level_port]} {
        lappend others [get_full_name $pin]
        continue
      }
      set inst [$pin instance]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      set cell [$master getName]
      set port [$pin port_name]
      set kind ""
      if {$cell eq "sg13g2_slgcp_1" && $port eq "CLK"} {
        set kind "clock gate"
      } elseif {[$master isBlock] && $port eq "A_CLK"} {
        set kind SRAM
      } elseif {[$master isSequential] && $port eq "CLK"} {
        set kind flop
      } elseif {[$master isSequential] && $port in {GATE GATE_N} && $cell ne "sg13g2_slgcp_1"} {
        set kind "lockup latch"
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} $cell]} {
        set next [output $inst]
        if {$next eq "" || ![llength [loads $next]]} {
          incr dummies
          dict incr tree_cells [list $clock dummy $cell]
          continue
        }
        incr buffers
        dict incr tree_cells [list $clock $level $cell]
        lappend pending [list $next [expr {[string match sg13g2_inv_* $cell] ? !$inverted : $inverted}] [expr {$level + 1}]]
        continue
      } else {
        lappend others [get_full_name $pin]
        continue
      }
      set time [arrival $pin $inverted $period]
      set sink [[sta::sta_to_db_inst $inst] getName]
      dict lappend arrivals [list $clock $kind] $time
      dict lappend sink_clock $sink $clock
      dict set sink_time $sink $time
      if {[get_property $pin slew_max] > $slew} {
        set slew [get_property $pin slew_max]
        set slew_pin [get_full_name $pin]
      }
      if {$kind eq "clock gate"} {
        dict incr tree_cells [list $clock gate $cell]
        lappend pending [list [output $inst] $inverted $level]
      }
    }
  }
  dict set trees $clock [dict create buffers $buffers dummies $dummies nets $nets widest $widest slew $slew slew_pin $slew_pin]
  if {$buffers == 0} {
    lappend failures "$clock has no clock tree (no buffer between the port and the sinks)"
  }
  if {[llength [dict get $arrivals [list $clock flop]]] == 0} {
    lappend failures "$clock reaches no flop"
  }
  if {[llength $wide]} {
    lappend failures "$clock has a fanout above 8 on [llength $wide] nets: [join [lrange $wide 0 4] {, }]"
  }
  if {[llength $others]} {
    lappend failures "$clock reaches [llength $others] pins that are neither tree cells nor sinks: [join [lrange $others 0 4] {, }]"
  }
}

# every flop and SRAM on exactly one clock
set block [ord::get_db_block]
set missed {}
set shared {}
set srams 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    incr srams
  } elseif {![$master isSequential] || [$master findMTerm CLK] eq "NULL" || [$master getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  if {![dict exists $sink_clock $name]} {
    lappend missed $name
  } elseif {[llength [dict get $sink_clock $name]] > 1} {
    lappend shared $name
  }
}
if {[llength $missed]} {
  lappend failures "[llength $missed] flops or SRAMs are on no clock tree: [join [lrange $missed 0 4] {, }]"
}
if {[llength $shared]} {
  lappend failures "[llength $shared] flops or SRAMs are on more than one clock tree: [join [lrange $shared 0 4] {, }]"
}
if {[dict exists $trees clk_core] && [llength [dict get $arrivals {clk_core SRAM}]] != $srams} {
  lappend failures "clk_core reaches [llength [dict get $arrivals {clk_core SRAM}]] of the $srams SRAM clock pins"
}

# registers on port paths
# The resets are bounded without clock latency, and scan_mode and scan_en
# are held in functional sign-off, so none of them ties a register to a port.
set held {rst_core_n rst_fabric_n rst_ring_n scan_mode scan_en}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $held} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[$pin port_name] in {D SCD}} {
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port] && [$pin port_name] eq "CLK"} {
    dict set port_registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
  }
}
set port_arrivals {}
foreach clock $clocks {
  dict set port_arrivals $clock {}
}
foreach name [dict keys $port_registers] {
  if {[dict exists $sink_clock $name]} {
    dict lappend port_arrivals [lindex [dict get $sink_clock $name] 0] [dict get $sink_time $name]
  }
}

# report
puts ""
puts "clock tree of [file tail $::env(FLOW_ODB)], $corner corner, [file tail $sdc], $parasitics"
puts ""
puts "insertion delay (ns)"
puts [format "%-11s %-13s %6s %7s %7s %7s" clock sink count min mean max]
foreach clock [dict keys $trees] {
  foreach kind $kinds {
    set times [dict get $arrivals [list $clock $kind]]
    puts [format "%-11s %-13s %6d %7s %7s %7s" $clock $kind [llength $times] {*}[lmap value [spread $times] {ns $value}]]
  }
}
puts ""
puts "tree (counts, times in ns)"
puts [format "%-11s %7s %7s %6s %10s %9s %10s %13s" clock buffers dummies nets "max fanout" "flop skew" "max slew" "SRAM advance"]
foreach clock [dict keys $trees] {
  lassign [spread [dict get $arrivals [list $clock flop]]] low mean high
  lassign [spread [dict get $arrivals [list $clock SRAM]]] - sram_mean -
  set skew [expr {$low eq "-" ? "-" : $high - $low}]
  set advance [expr {$sram_mean eq "-" || $mean eq "-" ? "-" : $mean - $sram_mean}]
  dict with trees $clock {
    puts [format "%-11s %7d %7d %6d %10d %9s %10s %13s" $clock $buffers $dummies $nets $widest [ns $skew] [ns $slew] [ns $advance]]
  }
}
dict for {clock tree} $trees {
  puts "$clock max slew at [dict get $tree slew_pin]"
}
puts ""
puts "registers on port paths (ns)"
puts [format "%-11s %6s %7s %7s %7s %14s" clock count min mean max "from flop mean"]
foreach clock [dict keys $trees] {
  set times [dict get $port_arrivals $clock]
  lassign [spread [dict get $arrivals [list $clock flop]]] - mean -
  set distance "-"
  if {[llength $times] && $mean ne "-"} {
    set distance [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean)}}]]
  }
  puts [format "%-11s %6d %7s %7s %7s %14s" $clock [llength $times] {*}[lmap value [spread $times] {ns $value}] [ns $distance]]
}
puts ""

# tree cells by level
# A buffer's level is the number of clock buffers between the clock port and
# its input, clock gates passed through.
puts [format "%-11s %-6s %-16s %6s %10s" clock level cell count "area um2"]
foreach key [lsort -dictionary [dict keys $tree_cells]] {
  lassign $key clock level cell
  set count [dict get $tree_cells $key]
  set area [expr {$count * [[[ord::get_db] findMaster $cell] getWidth] * [[[ord::get_db] findMaster $cell] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  puts [format "%-11s %-6s %-16s %6d %10.1f" $clock $level $cell $count $area]
}
puts ""

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "clock report $corner: FAIL ([llength $failures] failures)"
  exit 1
}
puts "clock report $corner: PASS (three clocks with built trees, every flop and SRAM on one tree, fanout 8 at most on every clock net)"
