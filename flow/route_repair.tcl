# repair at sign-off's corners after detailed routing
source $::env(PROJECT_DIR)/flow/repair_procs.tcl
set ::sarp_route_args $::all_args
::sarp::route_repair
