# start of a timing-ECO round on the previous round's database
# The round repairs on sign-off's extraction, so the flow's extra setup
# margin on the clock gate enables is not kept. The clock tree's drivers are
# dont_touch for the round, and fill comes out so that cells can be placed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::eco_previous.odb $::eco_previous.sdc
set ::clock_tree_built 1
read_sdc $::env(SARP_SDC)
unset_clock_uncertainty -setup [get_pins -hierarchical *clock_gate.u_cell/CLK]

source $::env(PROJECT_DIR)/flow/repair_procs.tcl
set ::sarp_mode_timing 1
set ::sarp_hold_wires 1
set ::sarp_route_args [list -output_drc $::env(REPORTS_DIR)/${::eco_stem}_drc.rpt -verbose 1]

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
