POWER_BUILD ?= build/power
POWER_THREADS ?= 4
POWER_TEST ?= workload
POWER_SEED ?= 1
POWER_PERIOD ?= 8.695
POWER_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: enable-duty power-breakdown

# share of cycles in which each load enable of the RTL is asserted
# The counting module is written from the synthesized RTL and bound into the
# locked testbench, so that the testbench files are compiled as they are.
# POWER_SOURCE can name a checkout of another commit to measure.
POWER_SOURCE ?= .
enable-duty:
	mkdir -p $(POWER_BUILD)
	$(PYTHON) scripts/enable_duty.py --work $(POWER_BUILD) --source $(POWER_SOURCE) --threads $(POWER_THREADS) \
	  --test $(POWER_TEST) --seed $(POWER_SEED) --period $(POWER_PERIOD) \
	  --sram-lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(POWER_SRAM)_typ_1p20V_25C.lib \
	  --sram-models $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/$(POWER_SRAM).v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# sign-off's power per instance summed by kind of cell
POWER_ODB ?= build/flow/work/results/ihp-sg13g2/sarp_slice/base/6_final.odb
POWER_INSTANCES ?= build/signoff/sarp_slice/power/instances.tsv
POWER_REPORT ?= $(dir $(POWER_INSTANCES))../report.json
POWER_DUTY ?= $(POWER_BUILD)/duty.tsv
power-breakdown:
	mkdir -p $(POWER_BUILD)
	test -f $(POWER_ODB)
	test -f $(POWER_INSTANCES)
	POWER_ODB=$(abspath $(POWER_ODB)) POWER_KINDS=$(abspath $(POWER_BUILD))/kinds.tsv \
	  openroad -no_init -exit -threads 2 scripts/power_breakdown.tcl
	$(PYTHON) scripts/power_breakdown.py --kinds $(POWER_BUILD)/kinds.tsv --instances $(POWER_INSTANCES) \
	  --report $(POWER_REPORT) $(if $(wildcard $(POWER_DUTY)),--duty $(POWER_DUTY)) > $(POWER_BUILD)/breakdown.txt
	cat $(POWER_BUILD)/breakdown.txt
