# bad input for clock_report: one leaf net of clk_core's register tree takes a ninth flop from its neighbour
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk_core_regs [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbpq_* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops == 8 && $flops == [llength [$net getITerms]] - 1} {
    lappend leaves [list [$inst getName] $net]
  }
}
lassign [lsort -index 0 $leaves] first second
set target [lindex $first 1]
set donor [lindex $second 1]

foreach iterm [$donor getITerms] {
  if {[$iterm isInputSignal]} {
    set moved $iterm
    break
  }
}
$moved disconnect
$moved connect $target
puts "moved [[$moved getInst] getName]/CLK from [$donor getName] to [$target getName], which now has [expr {[llength [$target getITerms]] - 1}] loads"
write_db $::env(FLOW_RAISED_ODB)
