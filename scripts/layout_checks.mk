# Layout targets on the final database: the floorplan check again, then spares, decap and signal layers.
# The database is no prerequisite, so these targets never start the flow; a missing one fails the check.

.PHONY: check-layout check-layout-demo

LAYOUT_ODB ?= $(STAGE_DIR)/final.odb
PLACED_ODB ?= $(STAGE_DIR)/3_place.odb
LAYOUT_CHAINS ?= $(STAGE_DIR)/scan_chains.txt
# The placed database's own chain list; after an ECO it is the release's
PLACED_CHAINS ?= $(LAYOUT_CHAINS)
LAYOUT_FAULT_DIR ?= build/layout_faults
LAYOUT_FILTER = grep -E '^(ok|FAIL|info|check_floorplan|check_layout| )'
FLOORPLAN_RUN = CHECK_CHAINS=$(LAYOUT_CHAINS) openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl
FINAL_FLOORPLAN_RUN = CHECK_STAGE=final $(FLOORPLAN_RUN)
PLACED_FLOORPLAN_RUN = CHECK_CHAINS=$(PLACED_CHAINS) openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl
LAYOUT_RUN = openroad -no_init -threads 1 -exit scripts/check_layout.tcl

check-layout:
	status=0; \
	CHECK_ODB=$(PLACED_ODB) $(PLACED_FLOORPLAN_RUN) 2>&1 | grep -E 'utilization' || status=1; \
	CHECK_ODB=$(LAYOUT_ODB) $(FINAL_FLOORPLAN_RUN) 2>&1 | $(LAYOUT_FILTER) || status=1; \
	CHECK_ODB=$(LAYOUT_ODB) $(LAYOUT_RUN) 2>&1 | $(LAYOUT_FILTER) || status=1; \
	exit $$status

# Each bad input must fail with its message, and the good database must not show that message,
# so that a target that the final database already misses proves nothing here
define expect_layout_failure
	@if $(1) > $(LAYOUT_FAULT_DIR)/$(2).log 2>&1; then echo "$(2): check passed a bad input"; exit 1; fi
	@if grep -q '$(3)' $(LAYOUT_FAULT_DIR)/$(4); then echo "$(2): the good database fails with '$(3)' too"; exit 1; fi
	@grep -q '$(3)' $(LAYOUT_FAULT_DIR)/$(2).log || { echo "$(2): failed, but not with '$(3)'"; exit 1; }
	@echo "$(2): failed as expected: $$(grep -m1 '$(3)' $(LAYOUT_FAULT_DIR)/$(2).log)"
endef

check-layout-demo:
	mkdir -p $(LAYOUT_FAULT_DIR)
	FAULT_SET=layout FAULT_ODB=$(LAYOUT_ODB) FAULT_DIR=$(LAYOUT_FAULT_DIR) FAULT_CHAINS=$(LAYOUT_CHAINS) \
	  openroad -no_init -threads 1 -exit flow/faults.tcl > $(LAYOUT_FAULT_DIR)/faults.log 2>&1
	CHECK_ODB=$(LAYOUT_ODB) $(FINAL_FLOORPLAN_RUN) > $(LAYOUT_FAULT_DIR)/good_floorplan.log 2>&1 || true
	CHECK_ODB=$(LAYOUT_ODB) $(LAYOUT_RUN) > $(LAYOUT_FAULT_DIR)/good_layout.log 2>&1 || true
	$(call expect_layout_failure,CHECK_ODB=$(LAYOUT_FAULT_DIR)/no_spares.odb $(LAYOUT_RUN),no_spares,FAIL  every row point within,good_layout.log)
	$(call expect_layout_failure,CHECK_ODB=$(LAYOUT_FAULT_DIR)/untied_spare.odb $(LAYOUT_RUN),untied_spare,FAIL  every spare input on a tie,good_layout.log)
	$(call expect_layout_failure,CHECK_ODB=$(LAYOUT_FAULT_DIR)/decap_removed.odb $(LAYOUT_RUN),decap_removed,FAIL  no run of fill,good_layout.log)
	$(call expect_layout_failure,CHECK_ODB=$(LAYOUT_FAULT_DIR)/top_metal2.odb $(FINAL_FLOORPLAN_RUN),top_metal2,FAIL  nothing drawn on TopMetal2,good_floorplan.log)
	$(call expect_layout_failure,CHECK_ODB=$(LAYOUT_FAULT_DIR)/abutted_pair.odb $(FINAL_FLOORPLAN_RUN),abutted_pair,FAIL  lane 0 top row: the even and odd macro,good_floorplan.log)
	$(call expect_layout_failure,CHECK_ODB=$(LAYOUT_FAULT_DIR)/mixed_clock.odb $(FINAL_FLOORPLAN_RUN),mixed_clock,mixes shared and clocks pclk,good_floorplan.log)

# Supply-grid current per cut layer and metal layer against the kit's DC limits, on the final
# database at 1.25 times the sign-off workloads, whose power comes from the power reports of the
# same database (scripts/power_workloads.py). Like the targets above, it never starts the flow.
.PHONY: check-grid-current check-grid-current-demo

GRID_ODB ?= $(STAGE_DIR)/final.odb
GRID_CONFIG ?= signoff/acr.toml
GRID_DIR ?= build/grid_current
GRID_POWER ?= build/signoff/power_
GRID_REPORTS = --traffic-report $(GRID_POWER)traffic/report.json --bist-report $(GRID_POWER)bist/report.json
GRID_RUN = python3 scripts/grid_current.py --odb $(GRID_ODB) --config $(GRID_CONFIG) --lanes $(LANES) --threads 4

check-grid-current:
	@mkdir -p $(GRID_DIR)
	$(GRID_RUN) $(GRID_REPORTS) --work $(GRID_DIR)/final > $(GRID_DIR)/final.log 2>&1; status=$$?; \
	  cat $(GRID_DIR)/final.log; exit $$status

# One bad input is the load scaled up tenfold, which must take TopVia1 over its limit while the
# same database at the true load keeps it under. The others must stop the check before it solves
# anything: the BIST report without its macro power, one lane too many for the database's SRAMs,
# and the configuration with every tap moved 100 um east, off its pin.
GRID_DEMO_LINE = FAIL  TopVia1
GRID_NO_MACRO_LINE = FAIL  bist: no macro_power_mw
GRID_NO_MACRO = 'import json, sys; report = json.load(open(sys.argv[1])); \
  [figures.pop("macro_power_mw") for figures in (report["figures"], report["checks"]["power"]["figures"])]; \
  json.dump(report, open(sys.argv[2], "w"), indent=1)'
GRID_LANES_LINE = FAIL  power step found
GRID_OFF_PINS_LINE = taps on no pin of their net
GRID_OFF_PINS = 'import re, sys; text = open(sys.argv[1]).read(); \
  moved = re.sub(r"(\[\"TopMetal1\", )([\d.]+)", lambda tap: f"{tap.group(1)}{float(tap.group(2)) + 100:.2f}", text); \
  open(sys.argv[2], "w").write(moved)'
check-grid-current-demo:
	@mkdir -p $(GRID_DIR)
	$(GRID_RUN) $(GRID_REPORTS) --work $(GRID_DIR)/final > $(GRID_DIR)/final.log 2>&1 || true
	@if $(GRID_RUN) $(GRID_REPORTS) --load-scale 10 --work $(GRID_DIR)/load_x10 > $(GRID_DIR)/load_x10.log 2>&1; then \
	  echo "load_x10: check passed a bad input"; exit 1; fi
	@if grep -q '$(GRID_DEMO_LINE)' $(GRID_DIR)/final.log; then \
	  echo "load_x10: the true load fails with '$(GRID_DEMO_LINE)' too"; exit 1; fi
	@grep -q '$(GRID_DEMO_LINE)' $(GRID_DIR)/load_x10.log || { echo "load_x10: failed, but not with '$(GRID_DEMO_LINE)'"; exit 1; }
	@echo "load_x10: failed as expected: $$(grep -m1 '$(GRID_DEMO_LINE)' $(GRID_DIR)/load_x10.log)"
	python3 -c $(GRID_NO_MACRO) $(GRID_POWER)bist/report.json $(GRID_DIR)/no_macro.json
	@if $(GRID_RUN) --traffic-report $(GRID_POWER)traffic/report.json --bist-report $(GRID_DIR)/no_macro.json \
	  --work $(GRID_DIR)/no_macro > $(GRID_DIR)/no_macro.log 2>&1; then \
	  echo "no_macro: check passed a bad input"; exit 1; fi
	@if grep -q '$(GRID_NO_MACRO_LINE)' $(GRID_DIR)/final.log; then \
	  echo "no_macro: the true reports fail with '$(GRID_NO_MACRO_LINE)' too"; exit 1; fi
	@grep -q '$(GRID_NO_MACRO_LINE)' $(GRID_DIR)/no_macro.log || { echo "no_macro: failed, but not with '$(GRID_NO_MACRO_LINE)'"; exit 1; }
	@echo "no_macro: failed as expected: $$(grep -m1 '$(GRID_NO_MACRO_LINE)' $(GRID_DIR)/no_macro.log)"
	@if $(GRID_RUN) $(GRID_REPORTS) --lanes $$(($(LANES) + 1)) --work $(GRID_DIR)/lanes > $(GRID_DIR)/lanes.log 2>&1; then \
	  echo "lanes: check passed a bad input"; exit 1; fi
	@if grep -q '$(GRID_LANES_LINE)' $(GRID_DIR)/final.log; then \
	  echo "lanes: the true lane count fails with '$(GRID_LANES_LINE)' too"; exit 1; fi
	@grep -q '$(GRID_LANES_LINE)' $(GRID_DIR)/lanes.log || { echo "lanes: failed, but not with '$(GRID_LANES_LINE)'"; exit 1; }
	@echo "lanes: failed as expected: $$(grep -m1 '$(GRID_LANES_LINE)' $(GRID_DIR)/lanes.log)"
	python3 -c $(GRID_OFF_PINS) $(GRID_CONFIG) $(GRID_DIR)/off_pins.toml
	@if $(GRID_RUN) $(GRID_REPORTS) --config $(GRID_DIR)/off_pins.toml --work $(GRID_DIR)/off_pins > $(GRID_DIR)/off_pins.log 2>&1; then \
	  echo "off_pins: check passed a bad input"; exit 1; fi
	@if grep -q '$(GRID_OFF_PINS_LINE)' $(GRID_DIR)/final.log; then \
	  echo "off_pins: the true taps fail with '$(GRID_OFF_PINS_LINE)' too"; exit 1; fi
	@grep -q '$(GRID_OFF_PINS_LINE)' $(GRID_DIR)/off_pins.log || { echo "off_pins: failed, but not with '$(GRID_OFF_PINS_LINE)'"; exit 1; }
	@echo "off_pins: failed as expected: $$(grep -m1 '$(GRID_OFF_PINS_LINE)' $(GRID_DIR)/off_pins.log)"
