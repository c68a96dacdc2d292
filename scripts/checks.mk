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

# the kit's antenna deck on a GDS, as installed and in its stricter form
# The stricter form credits a diode only where it is wired at or below the
# layer being counted, because the installed deck also credits a diode that
# only a higher metal joins. Both copies run from the kit's own folder.
ANTENNA_GDS ?= build/flow/work/results/ihp-sg13g2/sarp_slice/base/6_final.gds
ANTENNA_BUILD ?= $(CHECKS_BUILD)/antenna_decks
ANTENNA_THREADS ?= 2
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_RUN = klayout -b -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=sarp_slice -rd threads=$(ANTENNA_THREADS)
.PHONY: antenna-decks
antenna-decks:
	rm -rf $(ANTENNA_BUILD)
	mkdir -p $(ANTENNA_BUILD)
	test -f $(ANTENNA_GDS)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_BUILD)/strict.drc
	test $$(grep -c '"d" => diode, var =>\|area(d) > 0.16 ? 0 : area\|^ *script_dir = .$(ANTENNA_DECKS)' $(ANTENNA_BUILD)/strict.drc) -eq 3
	status=0; \
	( time $(ANTENNA_RUN) -r $(ANTENNA_DECKS)/antenna.drc -rd report=$(abspath $(ANTENNA_BUILD))/kit.lyrdb \
	  -rd log=$(abspath $(ANTENNA_BUILD))/kit.log ) > $(ANTENNA_BUILD)/kit.out 2>&1 & kit=$$!; \
	( time $(ANTENNA_RUN) -r $(abspath $(ANTENNA_BUILD))/strict.drc -rd report=$(abspath $(ANTENNA_BUILD))/strict.lyrdb \
	  -rd log=$(abspath $(ANTENNA_BUILD))/strict.log ) > $(ANTENNA_BUILD)/strict.out 2>&1 & strict=$$!; \
	wait $$kit || status=1; \
	wait $$strict || status=1; \
	tail -n 4 $(ANTENNA_BUILD)/kit.out $(ANTENNA_BUILD)/strict.out; \
	test $$status -eq 0
	$(PYTHON) scripts/deck_markers.py --top sarp_slice --last-rule Ant.i \
	  $(ANTENNA_BUILD)/kit.lyrdb:$(ANTENNA_BUILD)/kit.log $(ANTENNA_BUILD)/strict.lyrdb:$(ANTENNA_BUILD)/strict.log

# The marker count must fail on a report with one marker and on a log that
# stops before the deck's last rule. Both are copies of a finished run's.
ANTENNA_BAD = $(ANTENNA_BUILD)/bad
deck_markers_bad = if $(PYTHON) scripts/deck_markers.py --top sarp_slice --last-rule Ant.i $(1) > $(ANTENNA_BAD)/count.log 2>&1; then \
	  cat $(ANTENNA_BAD)/count.log; echo "deck_markers.py passed $(1)"; exit 1; \
	fi; \
	cat $(ANTENNA_BAD)/count.log; \
	grep -qx "DECK MARKERS FAIL" $(ANTENNA_BAD)/count.log
.PHONY: antenna-decks-bad
antenna-decks-bad:
	test -f $(ANTENNA_BUILD)/kit.lyrdb
	rm -rf $(ANTENNA_BAD)
	mkdir -p $(ANTENNA_BAD)
	sed 's|^ <items>.*|&\n  <item><category>Ant.b_Metal2</category><cell>sarp_slice</cell><values><value>box: (1,1;2,2)</value></values></item>|' \
	  $(ANTENNA_BUILD)/kit.lyrdb > $(ANTENNA_BAD)/marker.lyrdb
	! cmp -s $(ANTENNA_BUILD)/kit.lyrdb $(ANTENNA_BAD)/marker.lyrdb
	grep -v "Executing rule Ant.i" $(ANTENNA_BUILD)/kit.log > $(ANTENNA_BAD)/stopped.log
	$(call deck_markers_bad,$(ANTENNA_BAD)/marker.lyrdb:$(ANTENNA_BUILD)/kit.log)
	$(call deck_markers_bad,$(ANTENNA_BUILD)/kit.lyrdb:$(ANTENNA_BAD)/stopped.log)

# the kit's whole DRC deck, extra rules included, on one revision's GDS
# It runs outside make signoff, because the extra rules take almost six hours
# on this die. FULL_DECK_VARIANT is the flow variant (base, eco, eco133).
SIGNOFF ?= signoff
FULL_DECK_VARIANT ?= base
full-deck:
	test -f build/flow/work/results/ihp-sg13g2/sarp_slice/$(FULL_DECK_VARIANT)/6_final.gds
	$(SIGNOFF) run signoff/sarp_slice_full_deck.toml --only drc -j 6 -D variant=$(FULL_DECK_VARIANT) \
	  --out build/signoff/full-deck-$(FULL_DECK_VARIANT)
.PHONY: full-deck

# The 119 MHz revision's GDS against the base's
# With no instance changed, its round starts no router, so one run of the
# extra DRC rules and of the antenna decks on the base GDS covers both.
# gds-equal-bad compares the base with the 133 MHz grade, which must differ.
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
GDS_RESULTS = build/flow/work/results/ihp-sg13g2/sarp_slice
.PHONY: gds-equal gds-equal-bad
gds-equal:
	$(PYTHON_KLAYOUT) scripts/gds_equal.py $(GDS_RESULTS)/base/6_final.gds $(GDS_RESULTS)/eco/6_final.gds
gds-equal-bad:
	if $(PYTHON_KLAYOUT) scripts/gds_equal.py $(GDS_RESULTS)/base/6_final.gds $(GDS_RESULTS)/eco133/6_final.gds; then \
	  echo "gds_equal.py passed two different layouts"; exit 1; \
	fi
