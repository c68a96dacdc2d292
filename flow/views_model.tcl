set corner $::env(VIEWS_CORNER)

# libraries of one corner
# With several corners loaded, the fast model took the slow corner's clock to
# output, so every session holds one corner only.
foreach lib $::env(VIEWS_LIBS) {
  if {![string match "*_${corner}_*" [file tail $lib]]} {
    error "[file tail $lib] is not a library of the $corner corner"
  }
  read_liberty $lib
}

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# functional constraints as sign-off reads them, without the driving cell
# The SDC drives every input, the clock ports among them, from a buffer.
# write_timing_model counts that buffer into every arc from a clock port,
# and the chip's own clock tree drives the port in its place, so a model
# with it read 0.18 to 0.30 ns longer clock to output at the slow corner. The
# SDC is read with set_driving_cell passed over, so every port is timed from
# an ideal edge.
set ::clock_tree_built 1
rename ::set_driving_cell ::sarp_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename ::set_driving_cell {}
rename ::sarp_set_driving_cell ::set_driving_cell

# The SDC loads the outputs after the parasitics are read, and OpenSTA keeps
# the parasitics reduced for the earlier load, which moves each clock to
# output by some picoseconds. The outputs are unloaded and the SPEF is read
# again, so that the model starts from the unloaded port.
set_load 0 [all_outputs]
read_spef $::env(VIEWS_SPEF)

write_timing_model -library_name sarp_slice_$corner -cell_name sarp_slice $::env(VIEWS_LIB)

# OpenSTA leaves the semicolon off the cell's area, which the Liberty syntax
# requires, so it is added here.
set handle [open $::env(VIEWS_LIB)]
set model [read $handle]
close $handle
if {![regsub -line {^([ \t]*area : [0-9.]+)[ \t]*$} $model {\1;} model]} {
  error "no area line without its semicolon in $::env(VIEWS_LIB)"
}
set handle [open $::env(VIEWS_LIB) w]
puts -nonewline $handle $model
close $handle

if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
