# after global placement: capture registers and pass-through stages to
# their pins, then the scan chains in placement order, then a buffer at
# each driven SRAM input
source $::env(PROJECT_DIR)/flow/capture.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/sram_inputs.tcl
