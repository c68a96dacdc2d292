# pins against release 1.1
# flow/pins_table.tcl holds every pin of release 1.1's LEF view, and flow/pins.tcl
# places the pins from it. pins-check compares a LEF view with the table, by
# default the base view that make views-base writes.
PYTHON ?= python3
PINS_TABLE = flow/pins_table.tcl
PINS_LEF ?= $(or $(FLOW_BUILD),build/flow)/views/base/sarp_slice.lef
PINS_BUILD ?= build/checks/pins

.PHONY: pins-check pins-check-bad
pins-check:
	$(PYTHON) scripts/pins_check.py $(PINS_LEF) $(PINS_TABLE)

# The check must fail on a copy of the LEF view in which img_data[0] sits one
# Metal2 track (0.48 um) further east.
pins-check-bad:
	test -f $(PINS_LEF)
	rm -rf $(PINS_BUILD)
	mkdir -p $(PINS_BUILD)
	awk '/^  PIN img_data\[0\]$$/ { pin = 1 } /^  END img_data\[0\]$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$2 = sprintf("%.2f", $$2 + 0.48); $$4 = sprintf("%.2f", $$4 + 0.48); moved++ } { print } \
	  END { exit moved != 1 }' $(PINS_LEF) > $(PINS_BUILD)/moved.lef
	test $$(diff $(PINS_LEF) $(PINS_BUILD)/moved.lef | grep -c '^>') -eq 1
	if $(PYTHON) scripts/pins_check.py $(PINS_BUILD)/moved.lef $(PINS_TABLE) > $(PINS_BUILD)/moved.log 2>&1; then \
	  cat $(PINS_BUILD)/moved.log; echo "pins_check.py passed a LEF with img_data[0] moved"; exit 1; \
	fi
	cat $(PINS_BUILD)/moved.log
	grep "FAIL pin img_data\[0\]: rectangle" $(PINS_BUILD)/moved.log
	test $$(grep -c "^FAIL" $(PINS_BUILD)/moved.log) -eq 1
