PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/sarp_slice.toml

.PHONY: all check-model cases bank-schedule ci ci-signoff mult2-rtl bench-mult2 signoff model

all: ci

-include model/murphi/model.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/eco.mk
-include scripts/pins.mk
-include scripts/power.mk

# reference model and bank schedule
check-model:
	$(PYTHON) model/check_model.py

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

bank-schedule:
	$(PYTHON) model/bank_schedule.py

# sources, bench, mutants and coverage
ci-signoff:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# the testbench with two twiddle multipliers, on a copy of the RTL whose package
# sets TWIDDLE_MULTIPLIERS to 2
MULT2_BENCH = build/mult2-bench
mult2-rtl:
	rm -rf $(MULT2_BENCH)
	mkdir -p $(MULT2_BENCH)/rtl
	cp rtl/*.sv $(MULT2_BENCH)/rtl/
	sed -i 's/\(localparam int TWIDDLE_MULTIPLIERS = \)3;/\12;/' $(MULT2_BENCH)/rtl/sarp_pkg.sv
	grep -q 'TWIDDLE_MULTIPLIERS = 2;' $(MULT2_BENCH)/rtl/sarp_pkg.sv
	sed 's#"rtl/#"$(MULT2_BENCH)/rtl/#' design.json > $(MULT2_BENCH)/design.json
	test $$(grep -c '"$(MULT2_BENCH)/rtl/' $(MULT2_BENCH)/design.json) -eq $$(grep -c '"rtl/' design.json)

bench-mult2: mult2-rtl
	$(SIGNOFF) run signoff/sarp_slice_mult2.toml --only design,bench,faults --out build/signoff/sarp_slice_mult2

ci: check-model bank-schedule ci-signoff bench-mult2 eco-lock ci-place

# full sign-off of every revision from a clean checkout, outside CI
# Every step runs, and the target fails when any of them failed. The base's
# sign-off runs beside the ECO rounds, which start from its routed database,
# and the 119 MHz revision's beside the 133 MHz rounds.
SIGNOFF_OUT ?= build/signoff/sarp_slice
SIGNOFF_ECO_OUT ?= build/signoff/sarp_slice_eco
SIGNOFF_ECO133_OUT ?= build/signoff/sarp_slice_eco133
ECO_CONFIG := signoff/sarp_slice_eco.toml
ECO133_CONFIG := signoff/sarp_slice_eco133.toml
eco_checks = \
	$(MAKE) --no-print-directory $(1)-count || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(2)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_REPORT_ODB=$(2)/6_final.odb FLOW_REPORT_SPEF=$(2)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory power-sources-check FLOW_REPORT_ODB=$(2)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory views-$(1) || status=1; \
	$(MAKE) --no-print-directory pins-check PINS_LEF=$(FLOW_BUILD)/views/$(1)/sarp_slice.lef || status=1
signoff: final
	status=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory bench-mult2 || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory power-sources-check || status=1; \
	$(MAKE) --no-print-directory views-base || status=1; \
	$(MAKE) --no-print-directory pins-check PINS_LEF=$(FLOW_BUILD)/views/base/sarp_slice.lef || status=1; \
	$(SIGNOFF) run $(CONFIG) -j 6 -D work=$(FLOW_BUILD)/work --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) \
	  > $(FLOW_BUILD)/signoff-base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory eco || status=1; \
	$(call eco_checks,eco,$(ECO_RESULTS)); \
	$(SIGNOFF) run $(ECO_CONFIG) -j 2 -D work=$(FLOW_BUILD)/work --out $(SIGNOFF_ECO_OUT) $(SIGNOFF_ARGS) \
	  > $(FLOW_BUILD)/signoff-eco.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory eco133 || status=1; \
	$(call eco_checks,eco133,$(eco133_RESULTS)); \
	wait $$base || status=1; \
	cat $(FLOW_BUILD)/signoff-base.log; \
	wait $$eco || status=1; \
	cat $(FLOW_BUILD)/signoff-eco.log; \
	$(SIGNOFF) run $(ECO133_CONFIG) -D work=$(FLOW_BUILD)/work --out $(SIGNOFF_ECO133_OUT) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
