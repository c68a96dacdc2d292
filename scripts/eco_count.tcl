foreach name {ECO_BASE_ODB ECO_ODB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name must name a database file"
  }
}
set limit_pct [expr {[info exists ::env(ECO_LIMIT_PCT)] ? $::env(ECO_LIMIT_PCT) : 4.0}]
if {![string is double -strict $limit_pct] || $limit_pct <= 0} {
  error "ECO_LIMIT_PCT must be a positive number, not '$limit_pct'"
}

# Fill and antenna diodes are placed by the flow around whatever the ECO
# changes, and carry no logic, so they are tallied apart and not counted. IHP
# needs no taps, but tap and endcap cells would be treated the same way.
set uncounted_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

# instance name: master, place and the nets on its signal pins
proc survey {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells {}
  set uncounted {}
  set kinds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $kinds $master_name]} {
      set inputs 0
      set outputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
          INPUT { incr inputs }
          OUTPUT { incr outputs }
          default { incr inputs; incr outputs }
        }
      }
      if {[$master getType] in $::uncounted_types || $inputs + $outputs == 0} {
        set kind uncounted
      } elseif {$inputs == 1 && $outputs == 1} {
        set kind buffer
      } else {
        set kind cell
      }
      dict set kinds $master_name $kind
    }
    set kind [dict get $kinds $master_name]
    if {$kind eq "uncounted"} {
      dict incr uncounted "[$master getType] $master_name"
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] [list $master_name $kind "[$inst getLocation] [$inst getOrient]" $pins]
  }
  set top [$block getName]
  odb::dbDatabase_destroy $db
  return [list $top $cells $uncounted]
}

lassign [survey $::env(ECO_BASE_ODB)] base_top base_cells base_uncounted
lassign [survey $::env(ECO_ODB)] eco_top eco_cells eco_uncounted
if {$base_top ne $eco_top} {
  error "the base database holds $base_top and the ECO database holds $eco_top"
}
set base_count [dict size $base_cells]
if {$base_count == 0} {
  error "the base database holds no counted instance"
}

# changes of each instance, counted once in the first kind that applies
set counts [dict create resized 0 "buffers added" 0 "other cells added" 0 "pins swapped" 0 moved 0 removed 0]
set reconnected 0
set examples {}
dict for {name base} $base_cells {
  if {![dict exists $eco_cells $name]} {
    dict incr counts removed
    dict lappend examples removed $name
    continue
  }
  lassign $base base_master _ base_place base_pins
  lassign [dict get $eco_cells $name] eco_master _ eco_place eco_pins
  if {$base_master ne $eco_master} {
    set kind resized
  } elseif {$base_pins ne $eco_pins && [lsort [dict values $base_pins]] eq [lsort [dict values $eco_pins]]} {
    set kind "pins swapped"
  } elseif {$base_place ne $eco_place} {
    set kind moved
  } else {
    # A sink behind a new buffer sees a new net, and the buffer is counted.
    if {$base_pins ne $eco_pins} {
      incr reconnected
    }
    continue
  }
  dict incr counts $kind
  dict lappend examples $kind $name
}
dict for {name eco} $eco_cells {
  if {[dict exists $base_cells $name]} continue
  set kind [expr {[lindex $eco 1] eq "buffer" ? "buffers added" : "other cells added"}]
  dict incr counts $kind
  dict lappend examples $kind $name
}

# table
set changed 0
puts [format "%-20s %10s %8s  %s" change instances share example]
dict for {kind count} $counts {
  incr changed $count
  set example [expr {[dict exists $examples $kind] ? [lindex [dict get $examples $kind] 0] : ""}]
  puts [format "%-20s %10d %7.3f%%  %s" $kind $count [expr {100.0 * $count / $base_count}] $example]
}
set changed_pct [expr {100.0 * $changed / $base_count}]
puts [format "%-20s %10d %7.3f%%" changed $changed $changed_pct]
puts [format "%-20s %10d" "base instances" $base_count]
puts [format "%-20s %10d" "ECO instances" [dict size $eco_cells]]
puts "not counted: $reconnected instances reconnected to a net that an added buffer drives"
foreach {side uncounted} [list base $base_uncounted ECO $eco_uncounted] {
  dict for {type count} $uncounted {
    puts "not counted: $count $type in the $side database"
  }
}

if {$changed_pct > $limit_pct} {
  puts [format "ECO COUNT FAIL: %.3f%% of %d instances changed, over the %g%% limit" $changed_pct $base_count $limit_pct]
  exit 1
}
puts [format "ECO COUNT PASS: %.3f%% of %d instances changed, within the %g%% limit" $changed_pct $base_count $limit_pct]
