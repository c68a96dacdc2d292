# ECO revision at 119 MHz
# Each round is a script in eco/, run as the flow variant eco on the previous
# round's database, starting from a copy of the routed base. The last round's
# database goes through the flow's final report and GDS steps.
ECO_PERIOD = 8.403
ECO_RESULTS = $(FLOW_BUILD)/work/results/ihp-sg13g2/sarp_slice/eco
ECO_ROUNDS = $(sort $(wildcard eco/round*.tcl))
ECO_LAST = $(basename $(notdir $(lastword $(ECO_ROUNDS))))
ECO_INPUTS = $(ECO_ROUNDS) flow/repair_procs.tcl flow/setRC.tcl flow/config.mk constraints/sarp_slice_func.sdc
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco PERIOD=$(ECO_PERIOD)

.PHONY: eco
eco: $(FLOW_BUILD)/eco.stamp

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/final.stamp $(call flow_changed,eco,$(ECO_INPUTS))
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_round0.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_round0.sdc
	set -e; for round in $(ECO_ROUNDS); do \
	  name=$$(basename $$round .tcl); \
	  $(ECO_MAKE) RUN_SCRIPT=$(abspath $$round) RUN_LOG_NAME_STEM=eco_$$name run; \
	  test -f $(ECO_RESULTS)/eco_$$name.odb; \
	done
	cp $(ECO_RESULTS)/eco_$(ECO_LAST).odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/eco_$(ECO_LAST).sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_MAKE) do-6_report
	$(ECO_MAKE) do-gds
	echo $(call flow_sum,$(ECO_INPUTS)) > $@
