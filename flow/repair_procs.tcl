# repair at sign-off's corners on a routed design
# The routed design is extracted with the kit's rules, and the slow and fast
# corners read that extraction with the capacitance scaled as sign-off scales
# it (1.12 at the slow corner for maximum RC, 0.88 at the fast corner for
# minimum RC; see setRC.tcl). Timing is then repaired on those parasitics.
# Only new and resized cells may move while they are legalized, and only the
# nets whose pins changed or moved are routed again. The extraction is
# repeated at the end and its slack logged.
namespace eval ::sarp {}

# Rounds set these to time each mode in sessions of their own before and
# after, and to keep the wires of the nets that they did not change.
foreach setting {::sarp_mode_timing ::sarp_hold_wires} {
  if {![info exists $setting]} {
    set $setting 0
  }
}

proc ::sarp::log {message} {
  puts "route repair: $message"
}

# extraction at each loaded corner, read back into the timer
# The extractor rewrites the wires that it reads, which the detailed router
# then refuses (DRT-1010), so it runs in a process of its own on a copy.
proc ::sarp::extract {stem} {
  set copy $::env(RESULTS_DIR)/$stem.odb
  set nominal $::env(RESULTS_DIR)/$stem.spef
  set script $::env(RESULTS_DIR)/$stem.tcl
  write_db $copy
  set file [open $script w]
  puts $file "read_db $copy"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $nominal"
  close $file
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >& $::env(RESULTS_DIR)/$stem.log
  file delete $copy $script

  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {corner scale} $::sarp_rc_scale {
    set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    if {$scaled eq $text} {
      error "no capacitance unit line in $nominal"
    }
    set path $::env(RESULTS_DIR)/${stem}_$corner.spef
    set file [open $path w]
    puts -nonewline $file $scaled
    close $file
    read_spef -corner $corner $path
    file delete $path
  }
}

# sign-off's view of a round: each mode at the slow and the fast corner, in
# sessions of their own on the round's extraction, with the modes' SDC as
# sign-off reads it
# In-session figures are no substitute. The session holds both corners, the
# flow's SDC leaves scan_en free, and report_check_types prints the hold
# groups above the setup groups without a label, so that the slow corner's
# hold slack was once read as its setup slack.
proc ::sarp::mode_timing {stem} {
  set odb $::env(RESULTS_DIR)/$stem.odb
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_db $odb
  set sessions {}
  set script "status=0"
  foreach mode {func shift} {
    foreach {corner libs scale} [list slow $::env(SLOW_LIB_FILES) 1.12 fast $::env(FAST_LIB_FILES) 0.88] {
      set out $::env(RESULTS_DIR)/${stem}_${mode}_$corner
      set command [list env SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner ECO_TIMING_LIBS=$libs ECO_TIMING_ODB=$odb \
        ECO_TIMING_SPEF=$spef ECO_TIMING_SCALE=$scale ECO_TIMING_OUT=$out \
        ECO_TIMING_SDC=$::env(PROJECT_DIR)/constraints/sarp_slice_$mode.sdc \
        $::env(OPENROAD_EXE) -no_init -exit -threads 1 $::env(PROJECT_DIR)/flow/eco_timing.tcl]
      set quoted [lmap word $command {format '%s' [string map {' '\\''} $word]}]
      append script "\n[join $quoted] > '$out.log' 2>&1 & job[llength $sessions]=\$!"
      lappend sessions $out
    }
  }
  for {set index 0} {$index < [llength $sessions]} {incr index} {
    append script "\nwait \$job$index || status=1"
  }
  append script "\nexit \$status"
  exec sh -c $script
  file delete $odb

  set figures [dict create]
  foreach out $sessions {
    set file [open $out.log]
    set text [read $file]
    close $file
    if {![regexp -line {^eco timing: (\S+) (\S+) (.*)$} $text -> mode corner values]} {
      error "no timing line in $out.log"
    }
    ::sarp::log "$stem, $mode mode, $corner corner: $values"
    dict set figures $mode $corner $values
  }
  return $figures
}

proc ::sarp::report {label} {
  foreach scene [sta::scenes] {
    ::sarp::log [format "%s, corner %s: worst setup %.3f ns, worst hold %.3f ns" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  report_tns -max -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -violators
}

# each instance's master and location, and each signal net's pins
proc ::sarp::snapshot {} {
  set block [ord::get_db_block]
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# each signal and clock net's wire as the database encodes it
# The count of nets with new wires compares these before and after a repair,
# so that it counts every net whose wire differs, whatever changed it: a net
# that the round routes again may come out as it was, and global route's
# incremental step can take the wire of a net that the round did not change.
proc ::sarp::wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set signature {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [$wire length]
      for {set index 0} {$index < $length} {incr index} {
        lappend signature [$wire getOpcode $index] [$wire getData $index]
      }
    }
    dict set signatures [$net getName] $signature
  }
  return $signatures
}

# names of the nets whose wire differs from the signatures given, and of the
# nets that are new or gone
proc ::sarp::changed_wires {before} {
  set after [::sarp::wire_signatures]
  set changed {}
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed $name
    }
  }
  dict for {name signature} $before {
    if {![dict exists $after $name] && $signature ne ""} {
      lappend changed $name
    }
  }
  return [lsort $changed]
}

# input port nets held for timing repair
# The port's net reaches its input buffer beside the port. A hold buffer
# that repair puts on the port's own net takes the port's wire on a small
# delay cell's gate with no diode: with a 0.1 ns hold margin, route repair of
# commit d3b2012 put sg13g2_dlygate4sd3_1 cells on pt_in[63] and pt_in[79],
# which the kit's antenna deck then flagged (Ant.b on Metal5, TopMetal1 and
# TopMetal2), where sign-off's antenna check and the flow's passed them.
# Held, the port's net keeps its buffer as its only load, and repair delays
# the path behind the buffer. Returns the nets held here, to be released.
proc ::sarp::hold_port_nets {} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  ::sarp::log "[llength $held] input port nets held for the repair"
  return $held
}

# wires that the detailed router must leave as they are
# Once started, the router rips up and routes again every net in each of its
# first windows, so a round that rerouted 39 nets rewired about a hundred
# others. Each net that the round did not change keeps a copy of its wire in
# the net's global wire, which the router neither reads nor writes.
proc ::sarp::hold_wires {touched} {
  set held 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $touched [$net getName]] || [$net getGlobalWire] ne "NULL"} {
      continue
    }
    set copy [odb::dbWire_create $net 1]
    $copy append $wire
    incr held
  }
  ::sarp::log "$held wires held"
}

# Every held net gets its own wire back, since the router writes each net
# anew. The router's wire is kept on a scratch net until the checker has
# passed the result, and a net that a marker then names takes the router's
# wire again, because the router moved it to make room for a changed net.
# Returns the names of those nets.
proc ::sarp::restore_wires {stem} {
  set block [ord::get_db_block]
  set restored [dict create]
  set index 0
  foreach net [$block getNets] {
    set held [$net getGlobalWire]
    if {$held eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    while {[$block findNet sarp_scratch_$index] ne "NULL"} {
      incr index
    }
    set scratch [odb::dbNet_create $block sarp_scratch_$index]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $scratch 1] append $wire
      odb::dbWire_destroy $wire
    }
    [odb::dbWire_create $net] append $held
    odb::dbWire_destroy $held
    dict set restored [$net getName] $scratch
  }

  # a marked net that still has its own wire takes the router's, until the
  # markers name none
  set report $::env(REPORTS_DIR)/${stem}_restored_drc.rpt
  set kept {}
  for {set pass 1} {1} {incr pass} {
    set marked [::sarp::check_wires $stem $report]
    set taken 0
    foreach name $marked {
      if {![dict exists $restored $name] || $name in $kept} {
        continue
      }
      set net [$block findNet $name]
      odb::dbWire_destroy [$net getWire]
      set routed [[dict get $restored $name] getGlobalWire]
      if {$routed ne "NULL"} {
        [odb::dbWire_create $net] append $routed
      }
      lappend kept $name
      incr taken
    }
    ::sarp::log "wire check $pass: [llength $marked] nets marked, $taken of them given the router's wire"
    if {!$taken} {
      break
    }
  }
  if {[llength $marked]} {
    error "checker markers remain on [llength $marked] nets that no held wire explains; see $report"
  }
  dict for {name scratch} $restored {
    odb::dbNet_destroy $scratch
  }
  ::sarp::log "[dict size $restored] held nets given their own wires back, [llength $kept] of them then the router's"
  return $kept
}

# the router's checker on the database as it now stands
# In the session that routed, check_drc reads the router's own copy of the
# wiring, which still holds the router's wires, and it passed restored wires
# that shorted a changed net (12 Metal2 shorts at sign-off in the release 1.1
# run). It therefore runs on a written copy in a process of its own.
proc ::sarp::check_wires {stem report} {
  set copy $::env(RESULTS_DIR)/${stem}_check.odb
  set script $::env(RESULTS_DIR)/${stem}_check.tcl
  write_db $copy
  set file [open $script w]
  puts $file "read_db $copy"
  puts $file "drt::check_drc -output_file $report"
  close $file
  file delete $report
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $script >& $::env(RESULTS_DIR)/${stem}_check.log
  file delete $copy $script
  if {![file exists $report]} {
    error "the router's checker wrote no report; see $::env(RESULTS_DIR)/${stem}_check.log"
  }
  return [::sarp::marked_nets $report]
}

# nets that the detailed router's checker names in its report
proc ::sarp::marked_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
    }
  }
  return [lsort -unique $nets]
}

# antenna violations that the router's diodes leave
# repair_antennas places its diodes beside the violating gate, but the
# detailed router may join them to the net on Metal3 while a long Metal2 run
# reaches the gate directly; the diodes then do not count for the gate's
# Metal2 ratio. In the run of commit 7716208, bank 7's read_data[11] ran 234 um
# up Metal2 from the scan input of read_data[13] (207.87 against 200) with six
# such diodes. A net with a violating gate is split at its driver: a buffer
# placed at the driver takes over every load but the violating gates and the
# diodes, so that the long run belongs to a net that the buffer's output
# drives and the violating gate keeps only the short wire to the driver.
proc ::sarp::split_antenna_nets {} {
  set block [ord::get_db_block]
  set report $::env(REPORTS_DIR)/antenna_split.rpt
  set count [check_antennas -report_file $report]
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set violated [dict create]
  set net ""
  set pin ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^  Pin: +(\S+) \(} $line -> pin]} {
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $pin eq ""} {
        error "antenna report line without its net or pin: $line"
      }
      dict lappend violated $net $pin
    }
  }
  if {[dict size $violated] != $count} {
    error "check_antennas counts $count nets, its report names [dict size $violated] with a violated pin"
  }
  set buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set index 0
  set left 0
  dict for {name pins} $violated {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "antenna report names net $name, which the database lacks"
    }
    set pins [lsort -unique $pins]
    set driver ""
    set moved {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set label "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {$label ni $pins && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend moved $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] || ![llength $moved] || [$net isDoNotTouch]} {
      ::sarp::log "antenna split: net $name left as it is (driver [expr {$driver eq "" ? "none" : "found"}], [llength [$net getBTerms]] ports, [llength $moved] loads to move)"
      incr left
      continue
    }
    while {[$block findInst antenna_split_$index] ne "NULL" || [$block findNet antenna_split_net_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $buffer antenna_split_$index]
    set location [[$driver getInst] getLocation]
    $inst setLocation [lindex $location 0] [lindex $location 1]
    $inst setPlacementStatus PLACED
    set near [odb::dbNet_create $block antenna_split_net_$index]
    $near setSigType SIGNAL
    # the driver, the violating gates and the diodes move to the new net;
    # the buffer's output drives the old net and its far loads
    foreach iterm [$net getITerms] {
      if {[lsearch -exact $moved $iterm] < 0} {
        $iterm disconnect
        $iterm connect $near
      }
    }
    [$inst findITerm A] connect $near
    [$inst findITerm X] connect $net
    ::sarp::log "antenna split: net $name, violating [join $pins {, }], buffer antenna_split_$index drives its [llength $moved] other loads"
  }
  return $left
}

proc ::sarp::routed_repair {stem repairs} {
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  ::sarp::extract ${stem}_before
  ::sarp::report "before repair"
  if {$::sarp_mode_timing} {
    set ::sarp_figures_before [::sarp::mode_timing ${stem}_before]
  }

  lassign [::sarp::snapshot] insts nets
  set signatures [::sarp::wire_signatures]
  check_antennas -verbose

  global_route -start_incremental
  # the violations that no split reaches are the baseline of the repair below
  set antennas [::sarp::split_antenna_nets]
  set ports [::sarp::hold_port_nets]
  uplevel #0 $repairs
  foreach net $ports {
    $net setDoNotTouch 0
  }

  # legalize what repair added or resized; every other cell stays put
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $insts $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets to route again: those of new, resized or moved cells, and those
  # whose pins changed
  set added 0
  set resized 0
  set moved 0
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $insts $name]} {
      incr added
    } elseif {[lindex [dict get $insts $name] 0] ne [lindex $now 0]} {
      incr resized
    } elseif {[lindex [dict get $insts $name] 1] ne [lindex $now 1]} {
      incr moved
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed [expr {[dict size $insts] + $added - [llength [$block getInsts]]}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $touched $name]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      dict set touched $name $net
    }
  }
  set rerouted 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  ::sarp::log "$added cells added, $resized resized, $moved moved, $removed removed; $rerouted nets to route again"

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

  # nets that the round did not change and that lost their wire all the same
  set lost {}
  dict for {name signature} $signatures {
    if {$signature eq "" || [dict exists $touched $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      lappend lost $name
    }
  }
  ::sarp::log "[llength $lost] nets not changed here lost their wire in global route[expr {[llength $lost] ? ": [join $lost {, }]" : ""}]"

  # The detailed router, once started, searches the whole die and rewires
  # about a hundred nets of an unchanged design, so it runs only when some
  # net has lost its wires.
  if {$rerouted || [llength $lost]} {
    if {$::sarp_hold_wires} {
      ::sarp::hold_wires $touched
    }
    detailed_route {*}$::sarp_route_args
    # antenna repair for what the repair's own nets and the splits added
    set round 0
    while {[check_antennas] > $antennas && $round < 3} {
      repair_antennas
      detailed_route {*}$::sarp_route_args
      incr round
    }
    if {$::sarp_hold_wires} {
      set beside [::sarp::restore_wires $stem]
      ::sarp::log "[llength $beside] held nets keep the router's wire: [join $beside {, }]"
    }
  } else {
    ::sarp::log "no net to route again, so the detailed router is not run"
  }

  # nets with new wires, by comparing each net's wire with the one it had
  # before the repair
  set changed [::sarp::changed_wires $signatures]
  set again 0
  set others {}
  foreach name $changed {
    if {[dict exists $touched $name]} {
      incr again
    } else {
      lappend others $name
    }
  }
  ::sarp::log "[llength $changed] nets with new wires: $again of the $rerouted routed again, [llength $others] others[expr {[llength $others] ? ": [join $others {, }]" : ""}]"

  ::sarp::extract ${stem}_after
  ::sarp::report "after repair"
  if {$::sarp_mode_timing} {
    set ::sarp_figures_after [::sarp::mode_timing ${stem}_after]
  }
}

# drivers of nets over their slew limit
# The extraction after routing can put a long net over the SDC's 1.5 ns where
# global route's estimate, with its 20% margin, was under it: one net of
# commit d5edf5e, from an sg13g2_a22oi_1 across 460 um, came to 1.57 ns at the
# slow corner. Its driver is sized one drive strength up, or, where the
# library has none, gets a buffer beside it. repair_design would buffer the
# whole net without parasitics.
proc ::sarp::fix_slew {} {
  set report $::env(REPORTS_DIR)/5_2_route_slew.rpt
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set drivers [dict create]
  foreach line $lines {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
      error "unread slew violator line: $line"
    }
    set net [get_nets -of_objects $pin]
    foreach other [get_pins -of_objects $net] {
      if {[get_property $other direction] eq "output"} {
        dict set drivers [get_full_name [get_cells -of_objects $other]] [get_full_name $net]
      }
    }
  }
  set fixed 0
  dict for {name net} $drivers {
    set master [get_property [get_cells $name] ref_name]
    set bigger {}
    if {[regexp {^(sg13g2_.*_)(\d+)$} $master -> stem drive]} {
      foreach cell [lsort -unique [lmap cell [get_lib_cells */${stem}*] {get_name $cell}]] {
        if {[regexp "^${stem}(\\d+)\$" $cell -> size] && $size > $drive
            && ($bigger eq "" || $size < [lindex $bigger 1])} {
          set bigger [list $cell $size]
        }
      }
    }
    if {$bigger ne ""} {
      replace_cell $name [lindex $bigger 0]
      ::sarp::log "slew: $name sized from $master to [lindex $bigger 0]"
    } else {
      set inst [sta::sta_to_db_inst [get_cells $name]]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name slew_buffer_$fixed -net_name slew_net_$fixed
      ::sarp::log "slew: net $net of $name ($master) buffered beside its driver"
    }
    incr fixed
  }
  return $fixed
}

# the flow's own repair after detailed routing
# SRAM input buffers free or held
# A hold miss at an SRAM data pin can be mended only on the net into the pin's
# input buffer, and repair_timing stops with RSZ-3009 (insert_buffer with no
# loads) when that buffer is dont_touch, so the buffers are free while hold is
# repaired and held again before setup repair, which may remove buffers.
proc ::sarp::sram_inputs {touch} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sram_in_* [$inst getName]]} {
      $inst setDoNotTouch $touch
      incr count
    }
  }
  if {$count == 0} {
    error "no SRAM input buffer found"
  }
  ::sarp::log "$count SRAM input buffers [expr {$touch ? {held} : {free}}]"
}

# Hold, setup, then slew. The timer has no parasitics for the nets that
# repair adds here, and repair_design, which buffers whole nets, then built
# trees with 2.2 ns of slew. The margins cover what the extraction after
# routing changes. Hold keeps 0.1 ns, because sign-off read the hold of a
# scan input at the fast corner 0.054 ns below this timer's figure on commit
# d5edf5e (-0.003 against +0.051 ns).
proc ::sarp::route_repair {} {
  ::sarp::routed_repair 5_2_route {
    ::sarp::sram_inputs 0
    repair_timing -hold -hold_margin 0.1 -verbose
    ::sarp::sram_inputs 1
    repair_timing -setup -setup_margin 0.05 -verbose
    ::sarp::fix_slew
  }
}
