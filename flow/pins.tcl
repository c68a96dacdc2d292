set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout $::env(MACRO_KEEPOUT)

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# macro edges
# The column edges, the north channel of each column and the reference SRAM
# are read back from the placed SRAMs.
set west_column {}
set east_column {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *u_ref_store* [$inst getName]]} {
    set reference $box
  } elseif {[$box xMin] == [$core xMin]} {
    lappend west_column [list [$box yMin] [$box yMax] [$box xMax]]
  } else {
    lappend east_column [list [$box yMin] [$box yMax] [$box xMin]]
  }
}
set west_column [lsort -integer -decreasing -index 0 $west_column]
set east_column [lsort -integer -decreasing -index 0 $east_column]
set centre_west [expr {[microns [lindex $west_column 0 2]] + $keepout}]
set centre_east [expr {[microns [lindex $east_column 0 2]] - $keepout}]
set channel_top [expr {[microns [lindex $west_column 0 0]] - $keepout}]
set channel_bottom [expr {[microns [lindex $west_column 1 1]] + $keepout}]

# north: samples west of the reference SRAM, clock, reset and test east of it
set reference_west [expr {[microns [$reference xMin]] - $keepout}]
set reference_east [expr {[microns [$reference xMax]] + $keepout}]
if {[$reference yMin] != [lindex $west_column 0 0]} {
  set reference_west [expr {($centre_west + $centre_east) / 2}]
  set reference_east $reference_west
}
set_io_pin_constraint -region top:$centre_west-$reference_west \
  -pin_names [get_ports {smp_valid smp_start smp_i[*] smp_q[*]}]
set_io_pin_constraint -region top:$reference_east-$centre_east \
  -pin_names [get_ports {clk_core rst_core_n scan_en scan_mode scan_in[*] scan_out[*]}]

# south: image link, events and ring across the centre column
set_io_pin_constraint -region bottom:$centre_west-$centre_east \
  -pin_names [get_ports {img_* evt_* ring_* clk_ring rst_ring_n}]

# west and east: pass-through bus in the north channels
# Bit i of pt_out leaves at the height where bit i of pt_in enters, three
# Metal3 tracks above bit i-1, so that neighbouring slices abut.
set die [$block getDieArea]
set track [expr {0.42 * $dbu}]
set pitch [expr {3 * $track}]
set channel_middle [expr {($channel_bottom + $channel_top) / 2 * $dbu}]
set first [expr {round(($channel_middle - 71.5 * $pitch) / $track) * $track}]
for {set bit 0} {$bit < 144} {incr bit} {
  set y [microns [expr {round($first + $bit * $pitch)}]]
  place_pin -pin_name "pt_in\[$bit\]" -layer Metal3 -pin_size {0.8 0.2} -force_to_die_boundary \
    -location [list [microns [$die xMin]] $y]
  place_pin -pin_name "pt_out\[$bit\]" -layer Metal3 -pin_size {0.8 0.2} -force_to_die_boundary \
    -location [list [microns [$die xMax]] $y]
}
set_io_pin_constraint -region left:$channel_bottom-$channel_top \
  -pin_names [get_ports {clk_fabric rst_fabric_n}]
