FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_BUILD)/work/results/ihp-sg13g2/sarp_slice/base
FLOW_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_BUILD)/work) NUM_CORES=$(FLOW_CORES) SRAM_LIB_DIR=$(abspath $(FLOW_BUILD)/lib)
FLOW_OPENROAD = openroad -no_init -exit -threads $(FLOW_CORES)

# Each stage runs again when the checksum of its inputs differs from the one
# in its stamp, or when an earlier stage has run since.
flow_sum = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)
flow_changed = $(if $(filter $(call flow_sum,$(2)),$(shell cat $(FLOW_BUILD)/$(1).stamp 2>/dev/null)),,flow-force)

FLOW_SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) constraints/sarp_slice_func.sdc flow/config.mk \
  flow/synth_canonicalize.tcl flow/clock_gate.v
FLOW_FLOORPLAN_INPUTS = flow/config.mk flow/setRC.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
  flow/macros.tcl flow/keepout.tcl flow/pdn.tcl
FLOW_PLACE_INPUTS = flow/config.mk flow/setRC.tcl flow/pins.tcl flow/pins_table.tcl flow/global_place.tcl flow/capture.tcl flow/scan_stitch.tcl \
  flow/sram_inputs.tcl flow/place_connect.tcl
FLOW_CTS_INPUTS = flow/config.mk flow/setRC.tcl flow/cts.tcl flow/clock_fanout.tcl constraints/sarp_slice_func.sdc
FLOW_ROUTE_INPUTS = flow/config.mk flow/setRC.tcl flow/route.mk flow/grt_release.tcl flow/antennas.tcl flow/route_repair.tcl flow/repair_procs.tcl
FLOW_FINAL_INPUTS = flow/config.mk flow/setRC.tcl flow/route.mk

# SRAM views
# The views' A_DOUT capacitance limit is written in farads in a library
# that counts picofarads, so the flow reads copies with the limit converted.
FLOW_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
FLOW_SRAM_LIBS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(FLOW_BUILD)/lib/$(FLOW_SRAM)_$(corner).lib)

$(FLOW_BUILD)/lib/%.lib: $(FLOW_PLATFORM)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : "0.064"/' $< > $@.tmp
	grep -q 'max_capacitance : "0.064"' $@.tmp
	mv $@.tmp $@

.PHONY: flow-force synth floorplan place cts route final synth-mult2 ci-place clock-report power-sources power-sources-check
flow-force:

$(FLOW_BUILD)/synth.stamp: $(FLOW_SRAM_LIBS) $(call flow_changed,synth,$(FLOW_SYNTH_INPUTS))
	$(FLOW_MAKE) clean_synth
	$(FLOW_MAKE) synth
	echo $(call flow_sum,$(FLOW_SYNTH_INPUTS)) > $@

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth.stamp $(call flow_changed,floorplan,$(FLOW_FLOORPLAN_INPUTS))
	$(FLOW_MAKE) do-floorplan
	echo $(call flow_sum,$(FLOW_FLOORPLAN_INPUTS)) > $@

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.stamp $(call flow_changed,place,$(FLOW_PLACE_INPUTS))
	$(FLOW_MAKE) do-place
	echo $(call flow_sum,$(FLOW_PLACE_INPUTS)) > $@

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/place.stamp $(call flow_changed,cts,$(FLOW_CTS_INPUTS))
	$(FLOW_MAKE) do-cts
	echo $(call flow_sum,$(FLOW_CTS_INPUTS)) > $@

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/cts.stamp $(call flow_changed,route,$(FLOW_ROUTE_INPUTS))
	$(FLOW_MAKE) do-route
	echo $(call flow_sum,$(FLOW_ROUTE_INPUTS)) > $@

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/route.stamp $(call flow_changed,final,$(FLOW_FINAL_INPUTS))
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	echo $(call flow_sum,$(FLOW_FINAL_INPUTS)) > $@

synth: $(FLOW_BUILD)/synth.stamp
floorplan: $(FLOW_BUILD)/floorplan.stamp
place: $(FLOW_BUILD)/place.stamp
cts: $(FLOW_BUILD)/cts.stamp
route: $(FLOW_BUILD)/route.stamp
final: $(FLOW_BUILD)/final.stamp

# two twiddle multipliers
# The count at two multipliers comes from a copy of the RTL whose package
# sets TWIDDLE_MULTIPLIERS to 2, synthesised and scan-replaced as a variant.
FLOW_MULT2 = $(FLOW_BUILD)/mult2
FLOW_MULT2_FILES = $(sort $(abspath $(addprefix $(FLOW_MULT2)/,$(wildcard rtl/*.sv))))
synth-mult2: $(FLOW_SRAM_LIBS)
	rm -rf $(FLOW_MULT2)/rtl
	mkdir -p $(FLOW_MULT2)/rtl
	cp rtl/*.sv $(FLOW_MULT2)/rtl/
	sed -i 's/\(localparam int TWIDDLE_MULTIPLIERS = \)3;/\12;/' $(FLOW_MULT2)/rtl/sarp_pkg.sv
	grep -q 'TWIDDLE_MULTIPLIERS = 2;' $(FLOW_MULT2)/rtl/sarp_pkg.sv
	$(FLOW_MAKE) FLOW_VARIANT=mult2 VERILOG_FILES="$(FLOW_MULT2_FILES)" clean_synth
	$(FLOW_MAKE) FLOW_VARIANT=mult2 VERILOG_FILES="$(FLOW_MULT2_FILES)" synth
	$(FLOW_MAKE) FLOW_VARIANT=mult2 VERILOG_FILES="$(FLOW_MULT2_FILES)" do-2_1_floorplan

# CI: through placement, then the placed design's own checks
FLOW_CHECK_ENV = FLOW_ODB=$(abspath $(FLOW_RESULTS)/3_place.odb) FLOW_CONFIG=$(abspath flow/config.mk) \
  FLOW_LIBS="$(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(abspath $(FLOW_BUILD)/lib/$(FLOW_SRAM)_slow_1p08V_125C.lib)"
ci-place: place
	$(FLOW_CHECK_ENV) FLOW_SDC=$(abspath constraints/sarp_slice_func.sdc) $(FLOW_OPENROAD) flow/ci_gate.tcl
	$(FLOW_CHECK_ENV) FLOW_SDC=$(abspath constraints/sarp_slice_shift.sdc) $(FLOW_OPENROAD) flow/ci_gate.tcl
	signoff run signoff/sarp_slice.toml --early $(FLOW_RESULTS)/3_place.odb
	$(FLOW_CHECK_ENV) $(FLOW_OPENROAD) scripts/check_placement.tcl
	$(FLOW_CHECK_ENV) FLOW_ROTATED_ODB=$(abspath $(FLOW_BUILD)/rotated.odb) $(FLOW_OPENROAD) scripts/rotate_bank.tcl
	if $(FLOW_CHECK_ENV) FLOW_ODB=$(abspath $(FLOW_BUILD)/rotated.odb) $(FLOW_OPENROAD) scripts/check_placement.tcl \
	    > $(FLOW_BUILD)/rotated.log 2>&1; then \
	  echo "check_placement passed a rotated bank"; exit 1; \
	fi
	grep "FAIL macro orientation" $(FLOW_BUILD)/rotated.log

# clock tree report of the routed database, one corner a session
FLOW_REPORT_ODB ?= $(FLOW_RESULTS)/6_final.odb
FLOW_REPORT_SPEF ?= $(FLOW_RESULTS)/6_final.spef
clock-report:
	FLOW_ODB=$(abspath $(FLOW_REPORT_ODB)) FLOW_SPEF=$(abspath $(FLOW_REPORT_SPEF)) FLOW_CORNER=slow \
	  $(FLOW_OPENROAD) scripts/clock_report.tcl
	FLOW_ODB=$(abspath $(FLOW_REPORT_ODB)) FLOW_SPEF=$(abspath $(FLOW_REPORT_SPEF)) FLOW_CORNER=fast \
	  $(FLOW_OPENROAD) scripts/clock_report.tcl

# IR feed points
# signoff/power_sources.toml is generated from the routed database and
# committed. The check fails when the committed file differs from a fresh one.
power-sources:
	FLOW_ODB=$(abspath $(FLOW_REPORT_ODB)) SOURCES_TOML=$(abspath signoff/power_sources.toml) $(FLOW_OPENROAD) scripts/power_sources.tcl
power-sources-check:
	FLOW_ODB=$(abspath $(FLOW_REPORT_ODB)) SOURCES_TOML=$(abspath $(FLOW_BUILD)/power_sources.toml) $(FLOW_OPENROAD) scripts/power_sources.tcl
	cmp $(FLOW_BUILD)/power_sources.toml signoff/power_sources.toml


-include flow/eco.mk
-include flow/views.mk
