# layer and via RC of each corner, as sign-off extracts them
# The kit's extraction rules give nominal RC. Sign-off extracts the slow
# corner at maximum RC, with 1.12 times the nominal capacitance, and the fast
# corner at minimum RC, with 0.88 times, and takes each cut's resistance from
# the technology LEF (20 ohm on Via1 to Via4, 4 on TopVia1, 2.2 on TopVia2).
# The platform's estimates are its nominal per-layer values with 2 ohm cuts.
# Every repair before extraction estimates with these values, per corner.
set layers {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set cuts {Via1 20.0E-3 Via2 20.0E-3 Via3 20.0E-3 Via4 20.0E-3 TopVia1 4.0E-3 TopVia2 2.2E-3}
set wires {signal {2.07259E-03 1.73072E-04} clock {2.48603E-03 1.44812E-04}}
set ::sarp_rc_scale {}
foreach name [sta::scenes] {
  set scale 1.0
  if {[string match slow* $name]} {
    set scale 1.12
  } elseif {[string match fast* $name]} {
    set scale 0.88
  }
  lappend ::sarp_rc_scale $name $scale
  foreach {layer resistance capacitance} $layers {
    set_layer_rc -corner $name -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {cut resistance} $cuts {
    set_layer_rc -corner $name -via $cut -resistance $resistance
  }
  foreach {kind rc} $wires {
    set_wire_rc -corner $name -$kind -resistance [lindex $rc 0] -capacitance [expr {[lindex $rc 1] * $scale}]
  }
}
puts "layer RC scale by corner: $::sarp_rc_scale"
