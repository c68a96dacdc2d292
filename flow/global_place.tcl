# after global placement: capture registers and pass-through stages to
# their pins, then the scan chains in placement order
source $::env(PROJECT_DIR)/flow/capture.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
