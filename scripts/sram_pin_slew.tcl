# worst slew at the SRAM input pins on a sign-off run's slow-corner parasitics
# SIGNOFF_DIR names the run folder (build/signoff/NAME). Prints the worst pins of each kind.
set dir $::env(SIGNOFF_DIR)
foreach lib [list $::env(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[glob $dir/liberty/*/*/*/*/*/lib/*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}
read_db $dir/layout/final.odb
set spef $dir/parasitics/slow_1p08V_125C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SARP_SDC)

set rows {}
foreach pin [get_pins -hierarchical *u_macro/*] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set name [get_full_name $pin]
  if {![regexp {/([A-Z]+_[A-Z]+)} $name -> kind]} {
    error "unparsed SRAM pin name $name"
  }
  lappend rows [list $kind [get_property $pin slew_max] $name]
}
if {![llength $rows]} {
  error "no SRAM input pins found"
}
foreach kind [lsort -unique [lmap row $rows {lindex $row 0}]] {
  set worst [lsort -real -decreasing -index 1 [lsearch -all -inline -index 0 $rows $kind]]
  puts [format "%-6s %4d pins, worst %s" $kind [llength $worst] [join [lmap row [lrange $worst 0 1] {format "%.4f ns %s" [lindex $row 1] [lindex $row 2]}] ", "]]
}
