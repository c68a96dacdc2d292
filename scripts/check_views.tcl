set dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set corners {slow typ fast}
set passed 0
set failed 0

proc result {name ok detail} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc text_of {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# views present
set views {sarp_slice.gds sarp_slice.lef sarp_slice.v sarp_slice_func.sdc sarp_slice_shift.sdc}
foreach each $corners {
  lappend views sarp_slice_$each.lib sarp_slice_$each.spef
}
set missing {}
foreach view $views {
  if {![file isfile $dir/$view] || [file size $dir/$view] == 0} {
    lappend missing $view
  }
}
result files [expr {![llength $missing]}] \
  [expr {[llength $missing] ? "missing or empty: $missing" : "[llength $views] views in $dir"}]
if {[llength $missing]} {
  exit 1
}

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_um [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# LEF abstract against the database
# Every pin must have its port's direction, use and layers, and each shape a
# counterpart on the same layer within 1 um, in both directions.
proc centres {boxes dx dy} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 + $dx}] [expr {([$box yMin] + [$box yMax]) / 2.0 + $dy}]]
  }
  return $found
}

proc unmatched {shapes others reach} {
  set count 0
  foreach shape $shapes {
    lassign $shape layer x y
    set found 0
    foreach other $others {
      lassign $other other_layer other_x other_y
      if {$other_layer eq $layer && hypot($x - $other_x, $y - $other_y) <= $reach} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr count
    }
  }
  return $count
}

read_lef -library $dir/sarp_slice.lef
set master [[ord::get_db] findMaster sarp_slice]
if {$master eq "NULL"} {
  result "lef macro" 0 "no MACRO sarp_slice in the LEF"
} else {
  set size_ok [expr {[$master getType] eq "BLOCK" && abs([$master getWidth] - [$die dx]) <= 5
    && abs([$master getHeight] - [$die dy]) <= 5}]
  result "lef macro" $size_ok [format "%s %.3f x %.3f um, die %.3f x %.3f um" [$master getType] \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

  set reach [expr {1.0 * $dbu}]
  set lef_terms [dict create]
  foreach mterm [$master getMTerms] {
    dict set lef_terms [$mterm getName] $mterm
  }
  set pin_faults 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $lef_terms $name]} {
      result "lef pin $name" 0 "not in the LEF"
      incr pin_faults
      continue
    }
    set mterm [dict get $lef_terms $name]
    dict unset lef_terms $name
    set db_boxes {}
    foreach bpin [$bterm getBPins] {
      lappend db_boxes {*}[$bpin getBoxes]
    }
    set lef_boxes {}
    foreach mpin [$mterm getMPins] {
      lappend lef_boxes {*}[$mpin getGeometry]
    }
    set db_shapes [centres $db_boxes 0 0]
    set lef_shapes [centres $lef_boxes [$die xMin] [$die yMin]]
    set db_layers [lsort -unique [lmap shape $db_shapes {lindex $shape 0}]]
    set lef_layers [lsort -unique [lmap shape $lef_shapes {lindex $shape 0}]]
    set faults {}
    if {[$mterm getIoType] ne [$bterm getIoType]} {
      lappend faults "direction [$mterm getIoType], database [$bterm getIoType]"
    }
    if {[$mterm getSigType] ne [$bterm getSigType]} {
      lappend faults "use [$mterm getSigType], database [$bterm getSigType]"
    }
    if {$lef_layers ne $db_layers} {
      lappend faults "layers $lef_layers, database $db_layers"
    }
    set stray [unmatched $lef_shapes $db_shapes $reach]
    set lost [unmatched $db_shapes $lef_shapes $reach]
    if {$stray || $lost} {
      lappend faults "$stray of [llength $lef_shapes] shapes away from the database's, $lost of [llength $db_shapes] database shapes not in the LEF"
    }
    if {[llength $faults]} {
      result "lef pin $name" 0 [join $faults {; }]
      incr pin_faults
    }
  }
  foreach name [dict keys $lef_terms] {
    result "lef pin $name" 0 "in the LEF only"
    incr pin_faults
  }
  result "lef pins" [expr {!$pin_faults}] "$pin_faults faults in [llength [$block getBTerms]] database pins"
}

# GDS top cell and extent
set reader {
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
for cell in layout.top_cells():
    box = cell.dbbox()
    print(cell.name, box.left, box.bottom, box.right, box.top)
}
if {[catch {exec -ignorestderr python3 -c $reader $dir/sarp_slice.gds} tops]} {
  result gds 0 "KLayout could not read the GDS: $tops"
} else {
  set tops [split [string trim $tops] \n]
  set box [lrange [lindex $tops 0] 1 4]
  set inside [expr {[llength $tops] == 1 && [lindex $tops 0 0] eq "sarp_slice" && [llength $box] == 4}]
  foreach value $box edge $die_um {
    if {$inside && abs($value - $edge) > 0.005} {
      set inside 0
    }
  }
  result gds $inside "top cells {$tops}, die {$die_um}"
}

# netlist against the database
# Fill, antenna diodes and taps are physical only and stay out of the netlist.
set modules 0
set netlist_ports {}
set netlist_cells [dict create]
set handle [open $dir/sarp_slice.v]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
  } elseif {[regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> msb lsb port]} {
    if {$msb eq ""} {
      lappend netlist_ports $port
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_ports "$port\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell instance]
      && $cell ni {module input output inout wire assign}} {
    dict incr netlist_cells $cell
  }
}
close $handle
set database_cells [dict create]
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  set type [$inst_master getType]
  if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHROUGH} || [string match ENDCAP* $type]} {
    continue
  }
  dict incr database_cells [$inst_master getName]
}
set differences {}
foreach cell [lsort -unique [concat [dict keys $netlist_cells] [dict keys $database_cells]]] {
  set in_netlist [expr {[dict exists $netlist_cells $cell] ? [dict get $netlist_cells $cell] : 0}]
  set in_database [expr {[dict exists $database_cells $cell] ? [dict get $database_cells $cell] : 0}]
  if {$in_netlist != $in_database} {
    lappend differences "$cell $in_netlist/$in_database"
  }
}
set instances [tcl::mathop::+ {*}[dict values $netlist_cells]]
result "netlist cells" [expr {$modules == 1 && ![llength $differences]}] \
  "$modules module, $instances instances; differences (netlist/database): [expr {[llength $differences] ? $differences : "none"}]"
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
result "netlist ports" [expr {[lsort $netlist_ports] eq [lsort $signal_ports]}] \
  "[llength $netlist_ports] ports, database [llength $signal_ports]"

# SDC of each mode
# The files must stand alone, with every budget resolved to a number.
set sdc_texts [dict create]
set sdc_clocks [dict create]
foreach mode {func shift} {
  set text [text_of $dir/sarp_slice_$mode.sdc]
  dict set sdc_texts $mode $text
  set leftovers [regexp -all -inline {::env|\$::|\msource\M|\mexpr\M|\minfo\M|\mif \{|at_mean_arrival} $text]
  set clocks [dict create]
  foreach {line name period} [regexp -all -inline -line {^create_clock -name (\S+) -period ([0-9.]+) } $text] {
    dict set clocks $name $period
  }
  dict set sdc_clocks $mode $clocks
  result "sdc $mode resolved" [expr {![llength $leftovers]}] \
    "[dict size $clocks] clocks, unresolved words: [expr {[llength $leftovers] ? [lsort -unique $leftovers] : "none"}]"
}
set shift_text [dict get $sdc_texts shift]
set shift_clocks [dict get $sdc_clocks shift]
set shift_ok [expr {[lsort [dict keys $shift_clocks]] eq {clk_core clk_fabric clk_ring}
  && [llength [lsort -unique [dict values $shift_clocks]]] == 1
  && [regexp -line {^set_case_analysis 1 \[get_ports \{scan_en\}\]$} $shift_text]
  && [regexp -line {^set_case_analysis 1 \[get_ports \{scan_mode\}\]$} $shift_text]}]
result "sdc shift" $shift_ok "clocks {$shift_clocks}, scan_en and scan_mode held at 1"

# The model is written without the SDC's driving cell on the inputs
# (flow/views_model.tcl), so the database is timed without it too.
rename ::set_driving_cell ::sarp_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $dir/sarp_slice_func.sdc
rename ::set_driving_cell {}
rename ::sarp_set_driving_cell ::set_driving_cell
set func_clocks {}
set func_ok 1
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set func_clocks $name [get_property $clock period]
  if {![get_property $clock is_propagated]} {
    set func_ok 0
  }
}
set func_ok [expr {$func_ok && [lsort [dict keys $func_clocks]] eq {clk_core clk_fabric clk_ring}
  && abs([dict get $func_clocks clk_core] - $::env(PERIOD)) < 1e-4}]
result "sdc func" $func_ok "propagated clocks {$func_clocks}, revision period $::env(PERIOD)"

# The model carries no derate, uncertainty or output load, so the database
# is timed without them for the comparison below.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0.0 $clock
  set_clock_uncertainty -hold 0.0 $clock
}
set_load 0.0 [all_outputs]

# SPEF of each corner
# One extraction is scaled in the header only, so every file has the same
# body and its corner's capacitance unit.
set bodies {}
foreach pair $::env(VIEWS_CAP_SCALE) {
  lassign [split $pair :] each scale
  set handle [open $dir/sarp_slice_$each.spef]
  set header [read $handle 2000]
  close $handle
  set unit [lindex [regexp -inline -line {^\*C_UNIT .*$} $header] 0]
  lappend bodies [expr {[file size $dir/sarp_slice_$each.spef] - [string length $unit]}]
  result "spef $each" [expr {$unit eq "*C_UNIT $scale PF"}] "header '$unit', expected '*C_UNIT $scale PF'"
}
result "spef bodies" [expr {[llength [lsort -unique $bodies]] == 1}] "sizes without the unit line: $bodies"

read_spef $dir/sarp_slice_$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded {}
set floating 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    lappend loaded $name
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    incr floating
  } else {
    lappend loaded $name
  }
}
set partial [regexp {Found 0 partially unannotated drivers} $annotation]
result "spef annotation" [expr {![llength $loaded] && $partial}] \
  "$floating unannotated drivers without loads, [llength $loaded] with loads or unknown[expr {[llength $loaded] ? ": [lrange $loaded 0 9]" : ""}]"

# Liberty models
# Each model is read as text into {pin {direction capacitance arcs}}, where
# an arc is {related_pin timing_type tables} and a table {index values}.
proc numbers {text} {
  if {[regexp {"[^"]*"\s*,\s*"} $text]} {
    error "table of more than one dimension: $text"
  }
  return [lmap value [split [string trim $text {"}] ,] {string trim $value}]
}

proc read_model {file} {
  set text [text_of $file]
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\\\n} $text { } text
  set text [string map [list "\{" "\{\n" "\}" "\n\}\n" ";" ";\n"] $text]
  set model [dict create library "" cell "" pins {}]
  set stack {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
      lappend stack [list $group $name]
      switch $group {
        library { dict set model library $name }
        cell { dict set model cell $name }
        pin { set pin [dict create direction "" capacitance "" arcs {}] }
        timing { set arc [dict create related_pin "" timing_type "" tables {}] }
        default { set table [dict create index "" values ""] }
      }
      continue
    }
    if {$line eq "\}"} {
      if {![llength $stack]} {
        error "unbalanced braces in $file"
      }
      lassign [lindex $stack end] group name
      set stack [lrange $stack 0 end-1]
      set parent [lindex $stack end 0]
      if {$group eq "pin"} {
        dict set model pins $name $pin
      } elseif {$group eq "timing"} {
        dict lappend pin arcs $arc
      } elseif {$parent eq "timing"} {
        dict set arc tables $group $table
      }
      continue
    }
    set group [lindex $stack end 0]
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
      if {$group eq "pin" && $key in {direction capacitance}} {
        dict set pin $key $value
      } elseif {$group eq "timing" && $key in {related_pin timing_type}} {
        dict set arc $key $value
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key value]} {
      if {[lindex $stack end-1 0] eq "timing" && $key in {index_1 values}} {
        dict set table [expr {$key eq "index_1" ? "index" : "values"}] [numbers $value]
      } elseif {[lindex $stack end-1 0] eq "timing" && [string match index_* $key]} {
        error "table of more than one dimension in $file: $line"
      }
    } else {
      error "unparsed Liberty line in $file: $line"
    }
  }
  if {[llength $stack]} {
    error "unbalanced braces in $file"
  }
  return $model
}

proc table_value {table x} {
  set index [dict get $table index]
  set values [dict get $table values]
  if {[llength $values] == 1 && ![llength $index]} {
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "table with [llength $index] indices and [llength $values] values"
  }
  set segment 0
  while {$segment < [llength $index] - 2 && $x > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  lassign [lrange $index $segment [expr {$segment + 1}]] x0 x1
  lassign [lrange $values $segment [expr {$segment + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# The value of one table of the arc from a clock pin, or "" if there is none.
proc arc_value {model pin related type table {x 0.0}} {
  if {![dict exists $model pins $pin]} {
    return ""
  }
  foreach arc [dict get $model pins $pin arcs] {
    if {[dict get $arc related_pin] eq $related && [dict get $arc timing_type] eq $type
        && [dict exists $arc tables $table]} {
      return [table_value [dict get $arc tables $table] $x]
    }
  }
  return ""
}

foreach each $corners {
  dict set models $each [read_model $dir/sarp_slice_$each.lib]
  set model [dict get $models $each]
  result "liberty $each" [expr {[dict get $model library] eq "sarp_slice_$each" && [dict get $model cell] eq "sarp_slice"}] \
    "library [dict get $model library], cell [dict get $model cell], [dict size [dict get $model pins]] pins"
}

set bterm_names [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set reference [dict get $models $corner]
foreach each $corners {
  set model [dict get $models $each]
  set pins_ok [expr {[lsort [dict keys [dict get $model pins]]] eq $bterm_names}]
  set arc_faults {}
  dict for {pin data} [dict get $model pins] {
    set arcs [lsort [lmap arc [dict get $data arcs] {list [dict get $arc related_pin] [dict get $arc timing_type]}]]
    set expected {}
    if {[dict exists $reference pins $pin]} {
      set expected [lsort [lmap arc [dict get $reference pins $pin arcs] {list [dict get $arc related_pin] [dict get $arc timing_type]}]]
    }
    if {$arcs ne $expected} {
      lappend arc_faults $pin
    }
  }
  result "liberty $each pins" [expr {$pins_ok && ![llength $arc_faults]}] \
    "pins match the database: [expr {$pins_ok ? "yes" : "no"}], pins whose arcs differ from the $corner model: [expr {[llength $arc_faults] ? [lrange $arc_faults 0 9] : "none"}]"
}

# Liberty arcs against the database at one corner
# The model and the database are timed by the same engine from the same
# parasitics, and the model rounds to 10 fs, so 2 ps allows for rounding
# only. A setup or hold arc is the data delay from the port to the register
# less the register's required time after its capture edge. A clock to
# output is the arrival at the port from the launch edge at time zero,
# looked up at the port's own load in the model.
set tolerance 0.002
set inputs {smp_i[0] pt_in[0] ring_in_data[0]}
set outputs {img_data[0] pt_out[0] ring_out_data[0]}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc compare {name model_value database_value} {
  upvar #0 tolerance tolerance
  if {$model_value eq "" || $database_value eq ""} {
    result "liberty arc $name" 0 "model [expr {$model_value eq "" ? "none" : $model_value}], database [expr {$database_value eq "" ? "none" : $database_value}]"
    return
  }
  set difference [expr {$model_value - $database_value}]
  result "liberty arc $name" [expr {abs($difference) <= $tolerance}] \
    [format "model %.5f ns, database %.5f ns, difference %+.5f ns" $model_value $database_value $difference]
}

foreach port $inputs {
  foreach edge {rise fall} {
    foreach {check delay} {setup max hold min} {
      set path [lindex [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay] 0]
      if {$path eq ""} {
        compare "$check $port $edge" [arc_value $reference $port "" ${check}_rising ${edge}_constraint] ""
        continue
      }
      set points [get_property $path points]
      set data_delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set clock [$path target_clk]
      set edge_time [expr {$check eq "setup" ? [get_property $clock period] : 0.0}]
      set required [expr {[ns [$path data_required_time]] - $edge_time}]
      set database_value [expr {$check eq "setup" ? $data_delay - $required : $required - $data_delay}]
      set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
      compare "$check $port $edge" [arc_value $reference $port $clock_pin ${check}_rising ${edge}_constraint] $database_value
    }
  }
}

foreach port $outputs {
  foreach edge {rise fall} {
    set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] 0]
    if {$path eq ""} {
      compare "clock to $port $edge" "" ""
      continue
    }
    set clock_pin [get_full_name [lindex [get_property [get_property $path startpoint_clock] sources] 0]]
    set load [dict get $reference pins $port capacitance]
    compare "clock to $port $edge" [arc_value $reference $port $clock_pin rising_edge cell_$edge $load] \
      [ns [$path data_arrival_time]]
    set ordered {}
    foreach each {fast typ slow} {
      set model [dict get $models $each]
      set value [arc_value $model $port $clock_pin rising_edge cell_$edge [dict get $model pins $port capacitance]]
      lappend ordered [expr {[string is double -strict $value] ? [format %.5f $value] : "none"}]
    }
    set rising 1
    foreach value $ordered {
      if {![string is double -strict $value]} {
        set rising 0
      }
    }
    if {$rising} {
      set rising [expr {[lindex $ordered 0] < [lindex $ordered 1] && [lindex $ordered 1] < [lindex $ordered 2]}]
    }
    result "liberty corners clock to $port $edge" $rising "fast, typical, slow: $ordered ns"
  }
}

# The tool's own reader takes every model.
foreach each $corners {
  if {[catch {read_liberty $dir/sarp_slice_$each.lib} message]} {
    result "liberty $each read" 0 $message
  } else {
    result "liberty $each read" 1 "read by OpenSTA"
  }
}

puts "$passed passed, $failed failed"
if {$failed} {
  puts "VIEWS CHECK FAIL"
  exit 1
}
puts "VIEWS CHECK PASS"
