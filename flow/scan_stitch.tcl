set block [ord::get_db_block]
set band [expr {round(37.8 * [$block getDbUnitsPerMicron])}]

# one flop and its placed centre
proc scan_flop {inst} {
  set box [$inst getBBox]
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through horizontal bands, from north to south or back
proc serpentine {flops band direction} {
  set order {}
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set forward 1
  foreach row [lsort -integer -$direction [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    set order [concat $order $sorted]
    set forward [expr {!$forward}]
  }
  return $order
}

# the net on an instance pin, made when missing
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock
# Chains 0 to 5 take the clk_core flops in six strips from west to east,
# chain 6 the clk_fabric flops and chain 7 the clk_ring flops.
set domains {}
set claimed {}
foreach clock {clk_core clk_fabric clk_ring} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[dict exists $claimed [$inst getName]]} {
      utl::error FLW 911 "[$inst getName] is clocked by $clock and [dict get $claimed [$inst getName]]"
    }
    dict set claimed [$inst getName] $clock
    lappend flops [scan_flop $inst]
  }
  dict set domains $clock $flops
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set flop [expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
  if {$flop && ![dict exists $claimed [$inst getName]]} {
    if {[$inst findITerm SCD] eq "NULL"} {
      utl::error FLW 912 "[$inst getName] ([$master getName]) is a flop without scan"
    }
    utl::error FLW 913 "scan flop [$inst getName] has none of the three clocks"
  }
}

set core_flops [lsort -integer -index 1 [dict get $domains clk_core]]
set strip [expr {int(ceil([llength $core_flops] / 6.0))}]
set chains {}
for {set chain 0} {$chain < 6} {incr chain} {
  lappend chains [lrange $core_flops [expr {$chain * $strip}] [expr {($chain + 1) * $strip - 1}]]
}
lappend chains [dict get $domains clk_fabric] [dict get $domains clk_ring]

# first synchroniser stages
# A flop whose D comes from a port, a tie cell or a flop of another clock,
# directly or through buffers, is the first stage of a synchroniser.
proc first_stage {inst claimed} {
  set net [[$inst findITerm D] getNet]
  for {set hops 0} {$hops < 8} {incr hops} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[string match *tie* [[$driver getMaster] getName]]} {
      return 1
    }
    set name [$driver getName]
    if {[dict exists $claimed $name] && [dict get $claimed $name] ne [dict get $claimed [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# stitching
# Each chain runs down the western half of its flops and back up the eastern
# half, so that both ends lie near the scan ports on the north edge. A chain
# never ends on a first synchroniser stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lsort -integer -index 1 [lindex $chains $chain]]
  set half [expr {[llength $flops] / 2}]
  set order [concat \
    [serpentine [lrange $flops 0 [expr {$half - 1}]] $band decreasing] \
    [serpentine [lrange $flops $half end] $band increasing]]
  set insts {}
  foreach flop $order {
    lappend insts [lindex $flop 0]
  }
  set last [expr {[llength $insts] - 1}]
  while {$last > 0 && [first_stage [lindex $insts end] $claimed]} {
    set insts [linsert [lrange $insts 0 end-1] $last-1 [lindex $insts end]]
    incr last -1
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  foreach inst $insts {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [pin_net $inst Q]
    puts $report "$chain [$inst getName]"
  }

  # the RTL ties scan_out low until the chain replaces the tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  utl::info FLW 914 "scan chain $chain: [llength $insts] flops"
}
close $report

# port buffers
# The flow buffered the ports before the chains existed, so each scan port
# gets its buffer here, placed inside the core next to its pin.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
foreach {direction name} {input scan_in output scan_out} {
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "$name\[$chain\]"]
    set outer [$port getNet]
    set inner [odb::dbNet_create $block "${name}_buffered_$chain"]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer_$chain"]
    if {$direction eq "input"} {
      foreach load [$outer getITerms] {
        $load connect $inner
      }
      [$buffer findITerm A] connect $outer
      [$buffer findITerm X] connect $inner
    } else {
      $port connect $inner
      [$buffer findITerm A] connect $outer
      [$buffer findITerm X] connect $inner
    }
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 10000)}]
    set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 10000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
global_connect
