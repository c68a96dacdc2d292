PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/sarp_slice.toml

.PHONY: all check-model cases bank-schedule ci ci-signoff signoff model

all: ci

-include model/murphi/model.mk
-include flow/flow.mk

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
