foreach lib $::env(FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set failures {}

# constraints
# OpenSTA only warns about a name that matches nothing, so the messages of
# reading the SDC and of check_setup are captured and searched.
with_output_to_variable report {
  read_sdc $::env(FLOW_SDC)
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $report
foreach line [split $report \n] {
  if {[regexp {STA-[0-9]+|unconstrained endpoint|no clock|loop} $line]} {
    lappend failures "[file tail $::env(FLOW_SDC)]: $line"
  }
}

# macros
# Every SRAM is fixed, on the manufacturing grid, inside the core and clear
# of the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      lappend failures "macro $name is off the manufacturing grid"
    }
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    set far [lindex $other 1]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [lindex $other 0]"
    }
  }
  lappend macros [list $name $box]
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts "ci gate [file tail $::env(FLOW_SDC)]: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
