# cells and standard-cell area by origin, at each stage's database
# Origin is read from the instance name that each step gives its cells.
# Cells that synthesis made keep their names, so their area change from one
# stage to the next is what resizing did.
set classes {
  sram_in_*    {SRAM input buffers}
  clkbuf_*     {clock tree}
  clkload*     {clock tree}
  delaybuf_*   {clock tree}
  hold*        {hold repair}
  ANTENNA_*    {antenna repair}
  antenna_split_* {antenna repair}
  input*       {port buffers}
  output*      {port buffers}
  scan*        {port buffers}
  rebuffer*    {setup, slew and capacitance repair}
  split*       {setup, slew and capacitance repair}
  wire*        {setup, slew and capacitance repair}
  max_cap*     {setup, slew and capacitance repair}
  max_length*  {setup, slew and capacitance repair}
  fanout*      {setup, slew and capacitance repair}
  load*        {setup, slew and capacitance repair}
  clone*       {setup, slew and capacitance repair}
  place*       {setup, slew and capacitance repair}
  FILLER_*     {fill}
  TAP_*        {taps}
}
set order {{synthesis and scan} {SRAM input buffers} {port buffers} {clock tree} {hold repair}
  {setup, slew and capacitance repair} {antenna repair}}

puts [format "%-14s %-38s %8s %12s" stage origin cells area_um2]
foreach path $::env(AREA_ODBS) {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set count [dict create]
  set area [dict create]
  foreach name $order {
    dict set count $name 0
    dict set area $name 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} {
      continue
    }
    set origin {synthesis and scan}
    foreach {pattern class} $classes {
      if {[string match $pattern [$inst getName]]} {
        set origin $class
        break
      }
    }
    if {$origin in {fill taps}} {
      continue
    }
    dict incr count $origin
    dict set area $origin [expr {[dict get $area $origin] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set stage [file rootname [file tail $path]]
  set total_count 0
  set total_area 0.0
  foreach name $order {
    puts [format "%-14s %-38s %8d %12.0f" $stage $name [dict get $count $name] [dict get $area $name]]
    incr total_count [dict get $count $name]
    set total_area [expr {$total_area + [dict get $area $name]}]
  }
  puts [format "%-14s %-38s %8d %12.0f" $stage total $total_count $total_area]
  odb::dbDatabase_destroy $db
}
