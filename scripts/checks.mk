CHECKS_BUILD ?= build/checks
CHECKS_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_STDCELL_LIB = $(CHECKS_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: scan-shift xcheck

# scan shift through every chain of a placed or later database
# SCAN_DEFECT=cut:N or skip:N breaks chain N in the simulated copy only. The
# cells are modelled from the Liberty view, whose flops update through
# nonblocking assignments, because the kit's Verilog flops lose bits behind a
# zero-delay clock tree.
SCAN_ODB ?= build/flow/work/results/ihp-sg13g2/sarp_slice/base/3_place.odb
SCAN_DEFECT ?=
SCAN_BUILD = $(CHECKS_BUILD)/scan_shift
scan-shift:
	rm -rf $(SCAN_BUILD)
	mkdir -p $(SCAN_BUILD)
	test -f $(SCAN_ODB)
	SCAN_ODB=$(abspath $(SCAN_ODB)) SCAN_OUT=$(abspath $(SCAN_BUILD)) SCAN_DEFECT=$(SCAN_DEFECT) \
	  openroad -no_init -exit -threads 2 scripts/scan_shift.tcl
	yosys -q -p "read_liberty -ignore_miss_func $(CHECKS_STDCELL_LIB); write_verilog -noattr $(SCAN_BUILD)/cells.v"
	yosys -q -p "read_liberty -lib $(CHECKS_LIBS)/sg13g2_sram/lib/$(CHECKS_SRAM)_typ_1p20V_25C.lib; \
	  write_verilog -noattr -blackboxes $(SCAN_BUILD)/sram.v"
	iverilog -g2012 -o $(SCAN_BUILD)/scan_shift.vvp -I $(SCAN_BUILD) -s scan_shift_tb tb/scan_shift_tb.sv \
	  tb/sg13g2_slgcp_1.v $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/sram.v $(SCAN_BUILD)/scan_netlist.v
	vvp -n $(SCAN_BUILD)/scan_shift.vvp > $(SCAN_BUILD)/scan_shift.log; cat $(SCAN_BUILD)/scan_shift.log
	grep -qx "SCAN SHIFT PASS" $(SCAN_BUILD)/scan_shift.log

# four-state simulation of the RTL from an unknown state through the resets
# XCHECK_ARGS passes reset lengths to the testbench (+rst_core_ps=0 never
# asserts the core reset). XCHECK_RTL is the folder that holds the rtl/ to
# simulate, so that a patched copy can be checked.
PYTHON ?= python3
XCHECK_ARGS ?=
XCHECK_RTL ?= .
XCHECK_BUILD = $(CHECKS_BUILD)/xcheck
XCHECK_SRAM_MODELS = $(CHECKS_LIBS)/sg13g2_sram/verilog
XCHECK_FILES = $(addprefix $(XCHECK_RTL)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
# Icarus has no concurrent assertions, so the engine's are left out. It notes
# every always_comb that reads a constant part-select, which only widens the
# sensitivity, so those notes are counted and the rest of the log is shown.
xcheck:
	rm -rf $(XCHECK_BUILD)
	mkdir -p $(XCHECK_BUILD)
	iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -o $(XCHECK_BUILD)/xcheck.vvp -s xcheck_tb $(XCHECK_FILES) \
	  $(XCHECK_SRAM_MODELS)/$(CHECKS_SRAM).v $(XCHECK_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  tb/xcheck_tb.sv > $(XCHECK_BUILD)/compile.log 2>&1; status=$$?; \
	  grep -v "sorry: constant selects in always_" $(XCHECK_BUILD)/compile.log; \
	  echo "$$(grep -c "sorry: constant selects in always_" $(XCHECK_BUILD)/compile.log) sensitivity notes in $(XCHECK_BUILD)/compile.log"; \
	  exit $$status
	vvp -n $(XCHECK_BUILD)/xcheck.vvp $(XCHECK_ARGS) > $(XCHECK_BUILD)/xcheck.log; cat $(XCHECK_BUILD)/xcheck.log
	grep -qx "XCHECK PASS" $(XCHECK_BUILD)/xcheck.log
