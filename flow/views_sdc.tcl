set corners {slow typ fast}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/sarp_slice_$corner.spef
}

# The port budgets count from the register nearest the mean clock arrival at
# all three corners, and the written file names that register's clock pin.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_SDC_OUT)
