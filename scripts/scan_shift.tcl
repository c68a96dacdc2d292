read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)
set defect [expr {[info exists ::env(SCAN_DEFECT)] ? $::env(SCAN_DEFECT) : ""}]

# scan loads of a net through buffers, delay cells and lockup latches
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend loads [list flop $inst]
      continue
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
      set output X
    } elseif {[regexp {^sg13g2_dl[hl]} $master] && $pin eq "D"} {
      set output Q
    } else {
      continue
    }
    set next [[$inst findITerm $output] getNet]
    if {$next eq "NULL"} {
      continue
    }
    foreach load [scan_loads $next] {
      if {$output eq "Q"} {
        lappend load $inst
      }
      lappend loads $load
    }
  }
  return $loads
}

# chains from scan_in to scan_out
set lengths {}
set orders {}
set failed 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set latches 0
  set end "an open pin"
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after [llength $order] flops"
      break
    }
    set load [lindex $loads 0]
    incr latches [expr {[llength $load] - 2}]
    if {[lindex $load 0] eq "port"} {
      set end [[lindex $load 1] getName]
      break
    }
    set inst [lindex $load 1]
    if {[lsearch -exact $order $inst] >= 0} {
      set end "a loop at [$inst getName]"
      break
    }
    lappend order $inst
    set net [[$inst findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL chain $chain from scan_in\[$chain\] ends in $end"
    incr failed
  } elseif {[llength $order] == 0} {
    puts "FAIL chain $chain holds no flop"
    incr failed
  }
  puts [format "chain %d: %d flops, %d lockup latches, ends at %s" $chain [llength $order] $latches $end]
  lappend lengths [llength $order]
  lappend orders $order
}

# every scan flop in a chain
set chained 0
foreach order $orders {
  incr chained [llength $order]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
    incr scan_flops
  }
}
puts "$scan_flops scan flops, $chained in the chains"
if {$scan_flops != $chained} {
  puts "FAIL [expr {$scan_flops - $chained}] scan flops are in no chain"
  incr failed
}
if {$failed} {
  exit 1
}

set file [open $out_dir/scan_lengths.svh w]
for {set chain 0} {$chain < 8} {incr chain} {
  puts $file "`define SCAN_LENGTH_$chain [lindex $lengths $chain]"
}
puts $file "`define SCAN_LONGEST [tcl::mathfunc::max {*}$lengths]"
close $file

# bad inputs for the check itself
# cut:N leaves the scan input of chain N's middle flop open, and skip:N
# takes that flop out of the chain. The lengths above stay those of the
# database, so the simulation must find the difference.
if {[regexp {^(cut|skip):([0-7])$} $defect -> kind chain]} {
  set order [lindex $orders $chain]
  set middle [expr {[llength $order] / 2}]
  set victim [lindex $order $middle]
  set scan_data [$victim findITerm SCD]
  set feed [$scan_data getNet]
  $scan_data disconnect
  if {$kind eq "skip"} {
    [[lindex $order [expr {$middle + 1}]] findITerm SCD] connect $feed
  }
  puts "defect $kind at [$victim getName], flop [expr {$middle + 1}] of chain $chain"
} elseif {$defect ne ""} {
  puts "FAIL unknown defect $defect"
  exit 1
}

write_verilog $out_dir/scan_netlist.v
