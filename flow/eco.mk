# timing-ECO revisions
# Each revision is a flow variant whose rounds are the scripts of its own
# folder, run in order on a copy of the routed base. The last round's
# database goes through the flow's final report and GDS steps.
ECO_SHARED_INPUTS = flow/repair_procs.tcl flow/eco_open.tcl flow/eco_close.tcl flow/eco_timing.tcl flow/setRC.tcl flow/config.mk \
  constraints/sarp_slice_func.sdc constraints/sarp_slice_shift.sdc

# $(1) flow variant, $(2) folder of its rounds, $(3) core period
define eco_revision
$(1)_PERIOD = $(3)
$(1)_RESULTS = $$(FLOW_BUILD)/work/results/ihp-sg13g2/sarp_slice/$(1)
$(1)_ROUNDS = $$(sort $$(wildcard $(2)/round*.tcl))
$(1)_LAST = $$(basename $$(notdir $$(lastword $$($(1)_ROUNDS))))
$(1)_INPUTS = $$($(1)_ROUNDS) $$(ECO_SHARED_INPUTS)
$(1)_MAKE = $$(FLOW_MAKE) FLOW_VARIANT=$(1) PERIOD=$(3)

.PHONY: $(1)
$(1): $$(FLOW_BUILD)/$(1).stamp

$$(FLOW_BUILD)/$(1).stamp: $$(FLOW_BUILD)/final.stamp $$(call flow_changed,$(1),$$($(1)_INPUTS))
	test -n "$$($(1)_ROUNDS)"
	rm -rf $$($(1)_RESULTS)
	mkdir -p $$($(1)_RESULTS)
	cp $$(FLOW_RESULTS)/6_final.odb $$($(1)_RESULTS)/eco_round0.odb
	cp $$(FLOW_RESULTS)/6_final.sdc $$($(1)_RESULTS)/eco_round0.sdc
	set -e; for round in $$($(1)_ROUNDS); do \
	  name=$$$$(basename $$$$round .tcl); \
	  $$($(1)_MAKE) RUN_SCRIPT=$$(abspath $$$$round) RUN_LOG_NAME_STEM=eco_$$$$name run; \
	  test -f $$($(1)_RESULTS)/eco_$$$$name.odb; \
	done
	cp $$($(1)_RESULTS)/eco_$$($(1)_LAST).odb $$($(1)_RESULTS)/6_1_fill.odb
	cp $$($(1)_RESULTS)/eco_$$($(1)_LAST).sdc $$($(1)_RESULTS)/6_1_fill.sdc
	$$($(1)_MAKE) do-6_report
	$$($(1)_MAKE) do-gds
	echo $$(call flow_sum,$$($(1)_INPUTS)) > $$@
endef

# 119 MHz
$(eval $(call eco_revision,eco,eco,8.403))
ECO_PERIOD = $(eco_PERIOD)
ECO_RESULTS = $(eco_RESULTS)

# 133 MHz speed grade
$(eval $(call eco_revision,eco133,eco133,7.518))
