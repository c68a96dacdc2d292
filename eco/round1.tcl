# round 1: setup at 8.403 ns
# Only the setup misses that the base shows at the ECO period are repaired,
# by sizing, buffering and swapping like pins. Gates are not cloned and
# buffers are not removed, and the clock tree's cells are dont_touch. Hold
# is repaired where an endpoint is below 0.02 ns. repair_design is not run,
# because on a routed database it fails to build trees from the stale global
# routes (RSZ-0074).
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_round0.odb eco_round0.sdc
set ::clock_tree_built 1
read_sdc $::env(SARP_SDC)

# The round repairs on sign-off's extraction, so the flow's extra setup
# margin on the clock gate enables is not kept.
unset_clock_uncertainty -setup [get_pins -hierarchical *clock_gate.u_cell/CLK]
source $::env(PROJECT_DIR)/flow/repair_procs.tcl
set ::sarp_route_args [list -output_drc $::env(REPORTS_DIR)/eco_round1_drc.rpt -verbose 1]

remove_fillers
set ::clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend ::clock_cells $inst
      }
    }
  }
}

::sarp::routed_repair eco_round1 {
  repair_timing -setup -setup_margin 0.03 -sequence "sizeup,sizedown,swap,buffer,split" \
    -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.02 -verbose
}

foreach inst $::clock_cells {
  $inst setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/eco_round1.odb
write_sdc $::env(RESULTS_DIR)/eco_round1.sdc
