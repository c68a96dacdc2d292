# one mode at one corner, timed as sign-off times it
# A session of its own reads one corner's libraries, the round's extraction
# with that corner's capacitance scale and the mode's SDC with SIGNOFF_MODE
# set, so that neither the flow's margins nor a second corner's delays
# reach the figures.
foreach lib $::env(ECO_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_TIMING_ODB)

set file [open $::env(ECO_TIMING_SPEF)]
set text [read $file]
close $file
set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(ECO_TIMING_SCALE) PF"]
if {$scaled eq $text && $::env(ECO_TIMING_SCALE) != 1} {
  error "no capacitance unit line in $::env(ECO_TIMING_SPEF)"
}
set path $::env(ECO_TIMING_OUT).spef
set file [open $path w]
puts -nonewline $file $scaled
close $file
unset text scaled
read_spef $path
file delete $path

set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)
set_propagated_clock [all_clocks]

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
# pins over a limit, by the section of the violator report that lists them
# OpenSTA counts antenna diodes as fanout, and sign-off counts them as load
# capacitance only, so a driver over its fanout limit is counted again
# without them.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_TIMING_OUT)_electrical.rpt
set over [dict create slew 0 capacitance 0 fanout 0]
set section ""
set file [open $::env(ECO_TIMING_OUT)_electrical.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
    continue
  }
  if {![string match "*(VIOLATED)*" $line]} {
    continue
  }
  if {$section eq ""} {
    error "violator line outside a section: $line"
  }
  if {$section eq "fanout"} {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)} $line -> pin limit]} {
      error "unread fanout line: $line"
    }
    set loads 0
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads <= $limit} {
      continue
    }
  }
  dict incr over $section
}
close $file
set slew [dict get $over slew]
set capacitance [dict get $over capacitance]
set fanout [dict get $over fanout]
puts [format "eco timing: %s %s setup %.3f hold %.3f setup_tns %.3f hold_tns %.3f setup_failing %d hold_failing %d slew %d capacitance %d fanout %d" \
  $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) $setup $hold $setup_tns $hold_tns $setup_failing $hold_failing $slew $capacitance $fanout]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(ECO_TIMING_OUT)_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $::env(ECO_TIMING_OUT)_hold.rpt
