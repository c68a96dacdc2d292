# port budgets after the tree
# The SDC is read again once the tree is built, so that every port delay
# counts from its clock's mean arrival at the registers. Timing is repaired
# only then, which is why the tree step skips its own repair.
set ::clock_tree_built 1
read_sdc $::env(SARP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock advance
# The tree builder balances each SRAM's clock pin with its capture register,
# through a chain of delay buffers below the bank's clock gate. The pin is
# moved up that chain to the buffer output whose arrival is nearest to
# 0.5 ns before the capture register's, because the read from A_CLK to the
# capture register is the tightest path of the block.
set advance 0.5
set block [ord::get_db_block]

proc midpoint {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

set capture_flops [dict create]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set at [string first .read_data $name]
  if {$at > 0} {
    dict lappend capture_flops [string range $name 0 [expr {$at - 1}]] $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set port [string range $name 0 [expr {[string last .u_sram.u_macro $name] - 1}]]
  set clock_pin [$inst findITerm A_CLK]

  # capture register arrival
  set times {}
  if {[dict exists $capture_flops $port]} {
    foreach flop [dict get $capture_flops $port] {
      lappend times [midpoint [get_pins "[$flop getName]/CLK"]]
    }
  }
  if {[llength $times] == 0} {
    error "no capture register found for $name"
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $advance}]

  # buffer outputs from the SRAM pin back to the clock gate
  set candidates {}
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    set driver_pin [get_pins "[$driver_inst getName]/[[$driver getMTerm] getName]"]
    lappend candidates [list $net [midpoint $driver_pin]]
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      break
    }
    set net [[$driver_inst findITerm A] getNet]
  }

  set best [lindex [lsort -real -index 1 [lmap c $candidates {list [lindex $c 0] [expr {abs([lindex $c 1] - $target)}]}]] 0 0]
  set old_net [$clock_pin getNet]
  if {$best ne $old_net} {
    $clock_pin disconnect
    $clock_pin connect $best
    puts "SRAM clock $name: moved from [$old_net getName] to [$best getName]"

    # buffers left without a load
    set net $old_net
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver_inst [[$net getFirstOutput] getInst]
      set upstream [[$driver_inst findITerm A] getNet]
      odb::dbInst_destroy $driver_inst
      odb::dbNet_destroy $net
      set net $upstream
    }
  }
}

source $::env(PROJECT_DIR)/flow/clock_fanout.tcl
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
