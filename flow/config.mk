export DESIGN_NAME = sarp_slice
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# libraries and corners
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds

# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose
# unit is the picofarad, which stops the resizer (RSZ-0169). The flow reads
# run-time copies made by flow.mk, with the limit in picofarads.
SRAM_LIB_DIR ?= $(PROJECT_DIR)/build/flow/lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/sarp_slice_func.sdc
# layer RC of each corner, as sign-off extracts it (slow at maximum RC, fast
# at minimum RC), for every estimate before extraction
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/setRC.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_canonicalize.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export REMOVE_ABC_BUFFERS = 1

# floorplan
# A 1.5:1 die at 46% utilization of the scan netlist, derived in the
# physical design manual. The core margins are whole sites and rows.
export DIE_AREA ?= 0 0 2583.36 1723.68
export CORE_AREA ?= 10.08 11.34 2573.28 1712.34
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_KEEPOUT = 20
export MACRO_PLACE_HALO = $(MACRO_KEEPOUT) $(MACRO_KEEPOUT)
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/keepout.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_connect.tcl

# clock tree
# The buffer list, root buffer and buffer distance are derived in the
# physical design manual (Clocks). Sink buffers drive a cluster of at most
# 8 flops, tree buffers a 200 um segment, and the H-tree's ends up to 8
# cluster buffers, each the smallest buffer that keeps the slew. CTS_ARGS
# replaces the flow's own arguments, so the cluster size and buffer distance
# are repeated here. Clusters of clock gates are held to 200 um, because
# gates clustered four to a buffer across the die had slow clock pins.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF = sg13g2_buf_8
export CTS_TREE_BUF = sg13g2_buf_4
export CTS_SINK_BUF = sg13g2_buf_4
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -macro_clustering_max_diameter 200 \
  -buf_list "$(CTS_BUF_LIST)" -root_buf $(CTS_ROOT_BUF) -tree_buf $(CTS_TREE_BUF) -sink_clustering_buffer $(CTS_SINK_BUF)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export SARP_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# repair margins
# Setup read 0.4 ns worse after detailed routing and extraction than at global
# route on the clock gates' enables, and sign-off's maximum RC put paths 0.1
# to 0.4 ns below the flow's slack, so the setup margin stays at 0.25 ns for
# the 133 MHz grade. The slew and capacitance margins were set while long
# nets reached the SRAM pins. Each driven SRAM input now has a buffer at its
# pin, and release 1.1's worst slew and load came to 49% and 25% of their
# limits at sign-off, so 20% and 10% are kept (physical design manual,
# Repair margins).
export SETUP_SLACK_MARGIN = 0.25
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_release.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/antennas.tcl
# After detailed routing, hold and setup are repaired once more on the
# extracted design at sign-off's corners, and the changed nets are routed
# again.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_repair.tcl

include $(PROJECT_DIR)/flow/route.mk
