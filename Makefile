PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/sarp_slice.toml

.PHONY: all check-model cases bank-schedule ci ci-signoff signoff model

all: ci

-include model/murphi/model.mk
-include flow/flow.mk
-include scripts/checks.mk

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

ci: check-model bank-schedule ci-signoff ci-place

# full sign-off from a clean checkout, outside CI
# Every step runs, and the target fails when any of them failed.
SIGNOFF_OUT ?= build/signoff/sarp_slice
signoff: final
	status=0; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory power-sources-check || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) run $(CONFIG) -D work=$(FLOW_BUILD)/work --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	exit $$status
