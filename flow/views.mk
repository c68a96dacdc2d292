# hand-off views
# Each revision's views are written from its finished database and checked
# by reading them back. The targets build no database, so final (and eco or
# eco133 for an ECO revision) must have run first.
VIEWS = $(FLOW_BUILD)/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_BASE_ENV = PERIOD=8.695
VIEWS_ECO_ENV = PERIOD=$(ECO_PERIOD)
VIEWS_ECO_RESULTS = $(FLOW_BUILD)/work/results/ihp-sg13g2/sarp_slice/eco
VIEWS_ECO133_ENV = PERIOD=$(eco133_PERIOD)
VIEWS_ECO133_RESULTS = $(eco133_RESULTS)

views-base views-check-bad: VIEWS_REVISION = base
views-base views-check-bad: VIEWS_RESULTS = $(FLOW_RESULTS)
views-base views-check-bad: VIEWS_ENV = $(VIEWS_BASE_ENV)
views-eco: VIEWS_REVISION = eco
views-eco: VIEWS_RESULTS = $(VIEWS_ECO_RESULTS)
views-eco: VIEWS_ENV = $(VIEWS_ECO_ENV)
views-eco133: VIEWS_REVISION = eco133
views-eco133: VIEWS_RESULTS = $(VIEWS_ECO133_RESULTS)
views-eco133: VIEWS_ENV = $(VIEWS_ECO133_ENV)

VIEWS_OUT = $(abspath $(VIEWS)/$(VIEWS_REVISION))
VIEWS_LOGS = $(abspath $(VIEWS_WORK)/$(VIEWS_REVISION))
VIEWS_ODB = $(abspath $(VIEWS_RESULTS)/6_final.odb)
VIEWS_RUN = cd $(VIEWS_LOGS) && env $(VIEWS_ENV) VIEWS_ODB=$(VIEWS_ODB)

# libraries of each corner
VIEWS_LIBS_slow = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(abspath $(FLOW_BUILD)/lib/$(FLOW_SRAM)_slow_1p08V_125C.lib)
VIEWS_LIBS_typ = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(abspath $(FLOW_BUILD)/lib/$(FLOW_SRAM)_typ_1p20V_25C.lib)
VIEWS_LIBS_fast = $(FLOW_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(abspath $(FLOW_BUILD)/lib/$(FLOW_SRAM)_fast_1p32V_m55C.lib)

# parasitics
# One OpenRCX extraction with the kit's rules, as sign-off extracts. Its
# capacitance is scaled in the SPEF header to maximum RC at the slow corner
# and minimum RC at the fast corner.
VIEWS_CAP_SCALE = slow:1.12 typ:1.0 fast:0.88

# timing models
# A model is written in a session with one corner's libraries, parasitics and
# the functional constraints as sign-off reads them (SIGNOFF_MODE set),
# without the flow's extra margins.
views_model = $(VIEWS_RUN) SIGNOFF_MODE=func VIEWS_CORNER=$(1) VIEWS_LIBS="$(VIEWS_LIBS_$(1))" \
  VIEWS_SPEF=$(VIEWS_OUT)/sarp_slice_$(1).spef VIEWS_SDC=$(abspath constraints/sarp_slice_func.sdc) \
  VIEWS_LIB=$(VIEWS_OUT)/sarp_slice_$(1).lib $(2) $(FLOW_OPENROAD) $(abspath flow/views_model.tcl) \
  > $(VIEWS_LOGS)/model_$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/model_$(1).log; exit 1; }

# constraints
# Each mode's SDC is the one that OpenSTA writes after reading the project's
# SDC as sign-off reads it, with the revision's variables. Its period and
# port budgets are numbers, and it needs neither the environment nor the
# sign-off helper that the project's SDC sources.
views_sdc = $(VIEWS_RUN) SIGNOFF_MODE=$(1) VIEWS_LIBS_slow="$(VIEWS_LIBS_slow)" VIEWS_LIBS_typ="$(VIEWS_LIBS_typ)" \
  VIEWS_LIBS_fast="$(VIEWS_LIBS_fast)" VIEWS_DIR=$(VIEWS_OUT) VIEWS_SDC=$(abspath constraints/sarp_slice_$(1).sdc) \
  VIEWS_SDC_OUT=$(VIEWS_OUT)/sarp_slice_$(1).sdc $(FLOW_OPENROAD) $(abspath flow/views_sdc.tcl) \
  > $(VIEWS_LOGS)/sdc_$(1).log 2>&1 || { tail -20 $(VIEWS_LOGS)/sdc_$(1).log; exit 1; }

# read-back check of a views folder at the slow corner
views_check = $(VIEWS_RUN) VIEWS_DIR=$(1) VIEWS_CORNER=slow VIEWS_LIBS="$(VIEWS_LIBS_slow)" \
  VIEWS_CAP_SCALE="$(VIEWS_CAP_SCALE)" $(FLOW_OPENROAD) $(abspath scripts/check_views.tcl)

.PHONY: views views-base views-eco views-eco133 views-check-bad
views:
	$(MAKE) --no-print-directory views-base
	$(MAKE) --no-print-directory views-eco
	$(MAKE) --no-print-directory views-eco133

views-base views-eco views-eco133: $(FLOW_SRAM_LIBS)
	test -f $(VIEWS_ODB)
	rm -rf $(VIEWS_OUT) $(VIEWS_LOGS)
	mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_OUT)/sarp_slice.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_OUT)/sarp_slice.v

	$(VIEWS_RUN) VIEWS_RULES=$(FLOW_PLATFORM)/rcx_patterns.rules VIEWS_SPEF=$(VIEWS_LOGS)/extracted.spef \
	  $(FLOW_OPENROAD) $(abspath flow/views_extract.tcl) > $(VIEWS_LOGS)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_LOGS)/extract.log; exit 1; }
	set -e; for pair in $(VIEWS_CAP_SCALE); do \
	  corner=$${pair%%:*}; scale=$${pair#*:}; \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(VIEWS_LOGS)/extracted.spef > $(VIEWS_OUT)/sarp_slice_$$corner.spef; \
	  grep -qx "\*C_UNIT $$scale PF" $(VIEWS_OUT)/sarp_slice_$$corner.spef; \
	done
	rm $(VIEWS_LOGS)/extracted.spef

	$(call views_model,slow,VIEWS_LEF=$(VIEWS_OUT)/sarp_slice.lef)
	$(call views_model,typ)
	$(call views_model,fast)
	$(call views_sdc,func)
	$(call views_sdc,shift)

	$(call views_check,$(VIEWS_OUT)) | tee $(VIEWS_LOGS)/check.log
	grep -qx "VIEWS CHECK PASS" $(VIEWS_LOGS)/check.log

# The check must fail on a LEF without one pin and on a model whose setup
# arc at one input is 10 ps off. Each case is a folder of links to the base
# views with one file replaced.
VIEWS_BAD = $(abspath $(VIEWS_WORK)/bad)
views-check-bad:
	test -f $(VIEWS_OUT)/sarp_slice.lef
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/lef $(VIEWS_BAD)/liberty $(VIEWS_LOGS)
	ln -s $(VIEWS_OUT)/* $(VIEWS_BAD)/lef/
	ln -s $(VIEWS_OUT)/* $(VIEWS_BAD)/liberty/

	rm $(VIEWS_BAD)/lef/sarp_slice.lef
	sed '/^  PIN img_data\[0\]$$/,/^  END img_data\[0\]$$/d' $(VIEWS_OUT)/sarp_slice.lef > $(VIEWS_BAD)/lef/sarp_slice.lef
	! cmp -s $(VIEWS_OUT)/sarp_slice.lef $(VIEWS_BAD)/lef/sarp_slice.lef
	if $(call views_check,$(VIEWS_BAD)/lef) > $(VIEWS_BAD)/lef.log 2>&1; then \
	  echo "check_views passed a LEF without img_data[0]"; exit 1; \
	fi
	grep "FAIL lef pin img_data\[0\]: not in the LEF" $(VIEWS_BAD)/lef.log

	rm $(VIEWS_BAD)/liberty/sarp_slice_slow.lib
	awk '/pin\("smp_i\[0\]"\)/ { port = 1 } port && /setup_rising/ { setup = 1 } \
	  setup && /values\(/ && match($$0, /"[-0-9.]+"/) { \
	    $$0 = substr($$0, 1, RSTART) sprintf("%.5f", substr($$0, RSTART + 1, RLENGTH - 2) + 0.01) substr($$0, RSTART + RLENGTH - 1); \
	    port = 0; setup = 0 } { print }' \
	  $(VIEWS_OUT)/sarp_slice_slow.lib > $(VIEWS_BAD)/liberty/sarp_slice_slow.lib
	! cmp -s $(VIEWS_OUT)/sarp_slice_slow.lib $(VIEWS_BAD)/liberty/sarp_slice_slow.lib
	if $(call views_check,$(VIEWS_BAD)/liberty) > $(VIEWS_BAD)/liberty.log 2>&1; then \
	  echo "check_views passed a model with a changed setup arc"; exit 1; \
	fi
	grep "FAIL liberty arc setup smp_i\[0\] rise" $(VIEWS_BAD)/liberty.log
