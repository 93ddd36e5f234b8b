# Hand-off views: GDS, LEF, netlist and scan chain list, and for each corner SPEF, Liberty and an
# SDC of each mode
VIEW_CORNERS = slow typ fast
VIEW_MODES = func bist shift
VIEWS_DIR ?= $(STAGE_DIR)/views
VIEW_LOGS = $(VIEWS_DIR)/logs
VIEW_FAULTS = $(VIEWS_DIR)/faults
VIEW_GDS ?= $(STAGE_DIR)/final.gds
VIEW_OPENROAD = openroad -no_init -threads 4 -exit
VIEW_PYTHON = openroad -python -no_init -threads 1 -exit
VIEW_STA = sta -no_init -threads 4 -exit
export VIEWS_DIR

.PHONY: views check-views check-views-sdc check-views-model check-views-lef check-views-gds check-views-demo \
  port-clocks

views: $(STAGE_DIR)/final.gds $(STAGE_DIR)/final.odb flow/views.tcl
	mkdir -p $(VIEW_LOGS)
	cp $(STAGE_DIR)/final_slow.spef $(VIEWS_DIR)/acr_top_slow.spef
	cp $(STAGE_DIR)/final_fast.spef $(VIEWS_DIR)/acr_top_fast.spef
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES) model; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(VIEW_OPENROAD) flow/views.tcl \
	      2>&1 | tee $(VIEW_LOGS)/views_$${mode}_$$corner.log | grep -E '^(func|bist|shift|model|landing) '; \
	  done; \
	done
	cp $(STAGE_DIR)/final.gds $(VIEWS_DIR)/acr_top.gds
	cp $(STAGE_DIR)/scan_chains.txt $(VIEWS_DIR)/acr_top_scan_chains.txt
	ls -l $(VIEWS_DIR)

# Checks of the views. Each SDC read back alone in OpenSTA must give the worst setup and hold of
# the flow's session for its mode and corner, neither of them negative, each timing model must match OpenSTA on the
# netlist at the four interfaces' ports, the LEF must match the final database, and the filled
# GDS (VIEW_GDS) must keep its TopMetal2 out of the LEF's openings. Every part runs, and
# check-views fails at the end if any part failed.
check-views:
	status=0; \
	for part in check-views-sdc check-views-model check-views-lef check-views-gds; do \
	  $(MAKE) --no-print-directory $$part || { echo "view check failed: $$part"; status=1; }; \
	done; \
	exit $$status

check-views-sdc:
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for mode in $(VIEW_MODES); do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode $(VIEW_STA) scripts/view_sdc.tcl 2>&1 \
	      | tee $(VIEW_LOGS)/check_sdc_$${mode}_$$corner.log | grep -E '^(ok|FAIL|Error)' || status=1; \
	  done; \
	done; \
	exit $$status

check-views-model:
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_STEP=netlist $(VIEW_STA) scripts/view_model.tcl \
	    > $(VIEW_LOGS)/check_model_$${corner}_netlist.log 2>&1 || { echo "FAIL  model $$corner: netlist step"; status=1; }; \
	  VIEW_CORNER=$$corner VIEW_STEP=model $(VIEW_STA) scripts/view_model.tcl 2>&1 \
	    | tee $(VIEW_LOGS)/check_model_$$corner.log | grep -E '^(FAIL|model|Error)' || status=1; \
	done; \
	exit $$status

check-views-lef:
	status=0; \
	$(VIEW_OPENROAD) scripts/view_lef.tcl 2>&1 | tee $(VIEW_LOGS)/check_lef.log \
	  | grep -E '^(ok|FAIL|view_lef|Error| )' || status=1; \
	$(VIEW_PYTHON) scripts/view_antenna.py 2>&1 | tee $(VIEW_LOGS)/check_antenna.log \
	  | grep -E '^(ok|FAIL|view_antenna|Error|Traceback| )' || status=1; \
	exit $$status

check-views-gds:
	klayout -b -r scripts/view_gds.py -rd gds=$(VIEW_GDS) -rd lef=$(VIEWS_DIR)/acr_top.lef 2>&1 \
	  | tee $(VIEW_LOGS)/check_gds.log | grep -E '^(ok|FAIL|view_gds|ERROR|Traceback| )'

# The checks seen failing: the clk period changed in an SDC, one arc of a model changed, a LEF
# with TopMetal2 blocked over a landing column, with the openings as wide as the columns, with
# TopMetal1 blocked over the supply pins, with a pin on another layer, with one gate area or
# one partial area changed or with one pin's partial areas left out, a GDS with a fill square
# in an opening, 2.0 um from one or 2.0 um inside the die edge, and a GDS without TopMetal2
# no-fill over a column or without TopMetal1 no-fill
define view_expect_failure
	@if $(1) > $(VIEW_FAULTS)/$(2).log 2>&1; then echo "$(2): check passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(VIEW_FAULTS)/$(2).log
	@echo "$(2): failed as expected: $$(grep -m1 '$(3)' $(VIEW_FAULTS)/$(2).log)"
endef

check-views-demo:
	mkdir -p $(VIEW_FAULTS)
	sed 's/^create_clock -name clk -period 8.4796/create_clock -name clk -period 8.2796/' \
	  $(VIEWS_DIR)/acr_top_func_slow.sdc > $(VIEW_FAULTS)/clk_period.sdc
	! cmp -s $(VIEWS_DIR)/acr_top_func_slow.sdc $(VIEW_FAULTS)/clk_period.sdc
	$(call view_expect_failure,VIEW_CORNER=slow VIEW_MODE=func VIEW_SDC=$(VIEW_FAULTS)/clk_period.sdc \
	  $(VIEW_STA) scripts/view_sdc.tcl,clk_period,FAIL  func slow setup)
	sed 's/^create_clock -name clk -period 8.4796/create_clock -name clk -period 7.4796/' \
	  $(VIEWS_DIR)/acr_top_func_slow.sdc > $(VIEW_FAULTS)/negative_setup.sdc
	! cmp -s $(VIEWS_DIR)/acr_top_func_slow.sdc $(VIEW_FAULTS)/negative_setup.sdc
	$(call view_expect_failure,VIEW_CORNER=slow VIEW_MODE=func VIEW_SDC=$(VIEW_FAULTS)/negative_setup.sdc \
	  $(VIEW_STA) scripts/view_sdc.tcl,negative_setup,FAIL  func slow setup .* is negative in the view SDC)
	awk '/pin\("fe_i\[0\]"\)/ { found = 1 } found && /timing_type : setup_rising/ { setup = 1 } \
	  setup && /values\(/ { sub(/values\("[^"]*"\)/, "values(\"2.00000\")"); setup = 0; found = 0 } { print }' \
	  $(VIEWS_DIR)/acr_top_slow.lib > $(VIEW_FAULTS)/fe_setup.lib
	! cmp -s $(VIEWS_DIR)/acr_top_slow.lib $(VIEW_FAULTS)/fe_setup.lib
	VIEW_CORNER=slow VIEW_STEP=netlist $(VIEW_STA) scripts/view_model.tcl > $(VIEW_FAULTS)/fe_setup_netlist.log 2>&1
	$(call view_expect_failure,VIEW_CORNER=slow VIEW_STEP=model VIEW_LIB=$(VIEW_FAULTS)/fe_setup.lib \
	  $(VIEW_STA) scripts/view_model.tcl,fe_setup,FAIL  fe_i\[0\] setup)
	awk '{ print } /LAYER TopMetal2 ;/ { print "     RECT  0 0 10000 10000 ;" }' \
	  $(VIEWS_DIR)/acr_top.lef > $(VIEW_FAULTS)/landing_blocked.lef
	$(call view_expect_failure,VIEW_LEF=$(VIEW_FAULTS)/landing_blocked.lef $(VIEW_OPENROAD) scripts/view_lef.tcl,landing_blocked,FAIL  .* TopMetal2 obstructions)
	awk '/^  SIZE/ { width = $$2 } /LAYER TopMetal2 ;/ { obs = 1 } \
	  obs && /RECT/ { if ($$2 > 0) $$2 += 1.0; if ($$4 < width) $$4 -= 1.0 } { print }' \
	  $(VIEWS_DIR)/acr_top.lef > $(VIEW_FAULTS)/landing_edge.lef
	! cmp -s $(VIEWS_DIR)/acr_top.lef $(VIEW_FAULTS)/landing_edge.lef
	$(call view_expect_failure,VIEW_LEF=$(VIEW_FAULTS)/landing_edge.lef $(VIEW_OPENROAD) scripts/view_lef.tcl,landing_edge,FAIL  .* TopMetal2 obstructions)
	awk '/^  SIZE/ { size = $$2 " " $$4 } /^  OBS/ { obs = 1 } { print } \
	  obs && /LAYER TopMetal1 ;/ { print "     RECT  0 0 " size " ;" }' \
	  $(VIEWS_DIR)/acr_top.lef > $(VIEW_FAULTS)/supply_blocked.lef
	$(call view_expect_failure,VIEW_LEF=$(VIEW_FAULTS)/supply_blocked.lef $(VIEW_OPENROAD) scripts/view_lef.tcl,supply_blocked,FAIL  .* TopMetal1 obstructions)
	sed '0,/^      LAYER Metal3 ;/s//      LAYER Metal4 ;/' $(VIEWS_DIR)/acr_top.lef > $(VIEW_FAULTS)/pin_layer.lef
	$(call view_expect_failure,VIEW_LEF=$(VIEW_FAULTS)/pin_layer.lef $(VIEW_OPENROAD) scripts/view_lef.tcl,pin_layer,FAIL  .* signal pins)
	sed '0,/ANTENNAGATEAREA [0-9.]*/s//ANTENNAGATEAREA 0.01000/' $(VIEWS_DIR)/acr_top.lef > $(VIEW_FAULTS)/gate_area.lef
	! cmp -s $(VIEWS_DIR)/acr_top.lef $(VIEW_FAULTS)/gate_area.lef
	$(call view_expect_failure,VIEW_LEF=$(VIEW_FAULTS)/gate_area.lef $(VIEW_PYTHON) scripts/view_antenna.py,gate_area,FAIL  antenna)
	sed '0,/ANTENNAPARTIALMETALAREA [0-9.]*/s//ANTENNAPARTIALMETALAREA 0.0100/' $(VIEWS_DIR)/acr_top.lef \
	  > $(VIEW_FAULTS)/partial_area.lef
	! cmp -s $(VIEWS_DIR)/acr_top.lef $(VIEW_FAULTS)/partial_area.lef
	$(call view_expect_failure,VIEW_LEF=$(VIEW_FAULTS)/partial_area.lef $(VIEW_PYTHON) scripts/view_antenna.py,partial_area,FAIL  partial area: .* 1 wrong)
	awk '/^  PIN / { pin = $$2 } /ANTENNAPARTIAL/ && target == "" { target = pin } \
	  /ANTENNAPARTIAL/ && pin == target { next } { print }' $(VIEWS_DIR)/acr_top.lef > $(VIEW_FAULTS)/partial_missing.lef
	! cmp -s $(VIEWS_DIR)/acr_top.lef $(VIEW_FAULTS)/partial_missing.lef
	$(call view_expect_failure,VIEW_LEF=$(VIEW_FAULTS)/partial_missing.lef $(VIEW_PYTHON) scripts/view_antenna.py,partial_missing,but no partial area in the LEF)
	klayout -b -r scripts/view_gds.py -rd gds=$(VIEW_GDS) -rd lef=$(VIEWS_DIR)/acr_top.lef \
	  -rd plant=$(VIEW_FAULTS)/fill_in_opening.gds
	$(call view_expect_failure,klayout -b -r scripts/view_gds.py -rd gds=$(VIEW_FAULTS)/fill_in_opening.gds \
	  -rd lef=$(VIEWS_DIR)/acr_top.lef,fill_in_opening,FAIL  opening)
	klayout -b -r scripts/view_gds.py -rd gds=$(VIEW_GDS) -rd lef=$(VIEWS_DIR)/acr_top.lef \
	  -rd plant=$(VIEW_FAULTS)/fill_near_opening.gds -rd gap=2.0
	$(call view_expect_failure,klayout -b -r scripts/view_gds.py -rd gds=$(VIEW_FAULTS)/fill_near_opening.gds \
	  -rd lef=$(VIEWS_DIR)/acr_top.lef,fill_near_opening,FAIL  opening)
	klayout -b -r scripts/view_gds.py -rd gds=$(VIEW_GDS) -rd lef=$(VIEWS_DIR)/acr_top.lef \
	  -rd plant=$(VIEW_FAULTS)/fill_at_edge.gds -rd fault=edge -rd gap=2.0
	$(call view_expect_failure,klayout -b -r scripts/view_gds.py -rd gds=$(VIEW_FAULTS)/fill_at_edge.gds \
	  -rd lef=$(VIEWS_DIR)/acr_top.lef,fill_at_edge,FAIL  TopMetal1 fill within)
	klayout -b -r scripts/view_gds.py -rd gds=$(VIEW_GDS) -rd lef=$(VIEWS_DIR)/acr_top.lef \
	  -rd plant=$(VIEW_FAULTS)/column_unmarked.gds -rd fault=column
	$(call view_expect_failure,klayout -b -r scripts/view_gds.py -rd gds=$(VIEW_FAULTS)/column_unmarked.gds \
	  -rd lef=$(VIEWS_DIR)/acr_top.lef,column_unmarked,FAIL  no-fill over opening)
	klayout -b -r scripts/view_gds.py -rd gds=$(VIEW_GDS) -rd lef=$(VIEWS_DIR)/acr_top.lef \
	  -rd plant=$(VIEW_FAULTS)/outline_unmarked.gds -rd fault=outline
	$(call view_expect_failure,klayout -b -r scripts/view_gds.py -rd gds=$(VIEW_FAULTS)/outline_unmarked.gds \
	  -rd lef=$(VIEWS_DIR)/acr_top.lef,outline_unmarked,FAIL  TopMetal1 no-fill)
	rm -f $(VIEW_FAULTS)/fill_in_opening.gds $(VIEW_FAULTS)/fill_near_opening.gds $(VIEW_FAULTS)/fill_at_edge.gds \
	  $(VIEW_FAULTS)/column_unmarked.gds $(VIEW_FAULTS)/outline_unmarked.gds

# Clock insertion delay at the port registers, at the slow and fast corners
port-clocks:
	mkdir -p $(VIEW_LOGS)
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner $(VIEW_OPENROAD) scripts/port_clocks.tcl 2>&1 \
	    | tee $(VIEW_LOGS)/port_clocks_$$corner.log | grep -vE '^(\[|OpenROAD|Features|This program|Components)'; \
	done
