# SRAM input buffers held again
set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_in_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
if {$held == 0} {
  error "no SRAM input buffer found to hold"
}
utl::info FLW 925 "$held SRAM input buffers held"

# antenna repair with margin
# Wires change between global and detailed routing. A capture register's scan
# input came out 4% over the Metal2 ratio after detailed routing, and five
# rounds of diode repair there did not clear it, so nets within 30% of a
# limit get their diodes here.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
