# SRAM input buffers released for global route repair
# repair_design stops with RSZ-3006 when a net that it must buffer ends on a
# dont_touch cell: at 20% slew margin a 460 um net from a placement buffer to
# the bank 6 address buffer did. The SRAM input buffers are released for
# this step, whose timing repair removes no buffer, and held again after it.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_in_* [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
set ::env(SKIP_BUFFER_REMOVAL) 1
utl::info FLW 924 "$released SRAM input buffers released for global route repair"
