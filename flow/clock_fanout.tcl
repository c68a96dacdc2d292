# clock nets above the library's fanout limit
# The tree builder can leave a branch buffer driving more buffers than the
# library's fanout limit of 8 (a butterfly gated-clock branch drove 16). The
# loads of such a net are split, in x order, between copies of its driver,
# each placed at the centre of its loads, so that every load of the net gets
# the same extra stage.
set block [ord::get_db_block]
set limit 8
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= $limit} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set master [[$driver getInst] getMaster]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name "[[$driver getInst] getName]_split_$group"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "[$net getName]_split_$group"]
    $branch setSigType CLOCK
    set x 0
    set y 0
    foreach member $members {
      set iterm [lindex $member 1]
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  incr split
}
utl::info FLW 931 "$split clock nets split to the fanout limit of $limit"
