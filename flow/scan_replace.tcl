# scan flops
# Every flop becomes its scan twin here, ahead of the power grid, because
# scan_replace stops on IHP once the grid exists. The chains are stitched
# after global placement.
set_dft_config -clock_mixing no_mix
scan_replace

# scan netlist utilization
report_design_area

# The scan netlist's cell area is kept in the database, so that the
# placement check can hold the floorplan to its utilization after repair
# has added buffers.
set block [ord::get_db_block]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}
set dbu [$block getDbUnitsPerMicron]
odb::dbDoubleProperty_create $block scan_netlist_cell_area [expr {$area / double($dbu * $dbu)}]
report_cell_usage
