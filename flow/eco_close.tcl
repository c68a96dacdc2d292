# end of a timing-ECO round
foreach inst $::clock_cells {
  $inst setDoNotTouch 0
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::eco_stem.odb
write_sdc $::env(RESULTS_DIR)/$::eco_stem.sdc

# before and after in each mode, from the round's own sessions
foreach mode {func shift} {
  foreach corner {slow fast} {
    set before [dict get $::sarp_figures_before $mode $corner]
    set after [dict get $::sarp_figures_after $mode $corner]
    puts [format "eco round %s: %s %s setup %+.3f -> %+.3f, setup TNS %.3f -> %.3f, hold %+.3f -> %+.3f" $::eco_stem \
      $mode $corner [dict get $before setup] [dict get $after setup] [dict get $before setup_tns] \
      [dict get $after setup_tns] [dict get $before hold] [dict get $after hold]]
  }
}
