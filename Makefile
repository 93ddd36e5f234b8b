# gmunden-acr physical flow

LANES ?= 3
include flow/config.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ORFS_WORK = $(CURDIR)/build/orfs
SYNTH_DIR = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
SYNTH_ODB = $(SYNTH_DIR)/1_synth.odb
STAGE_DIR = build/acr/$(FLOW_VARIANT)
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
export SYNTH_ODB STAGE_DIR ACR_ROOT

.PHONY: synth floorplan place cts route final gds views signoff signoff-release timing congestion ci-flow ci-flow-demo \
  check-floorplan check-floorplan-demo

# Sources of the block: the locked rtl/ with tb/ and model/, ECO 1's patches (eco/eco1) and the
# mends of release 1.3 (eco/mend) applied, in build/src. The copy is made in a fresh folder and
# only files whose content changed are moved into the sources, so a change to the bench alone does
# not synthesize the design again; the test cases are written again by the copied model.
SRC_DIR = build/src
SRC_PATCHES = $(sort $(wildcard eco/eco1/*.patch)) $(sort $(wildcard eco/mend/*.patch))
SRC_NEW = build/src.new
.PHONY: src
src: $(SRC_DIR)/applied

$(SRC_DIR)/applied: $(wildcard rtl/*.sv tb/*.sv model/*.py) $(SRC_PATCHES)
	rm -rf $(SRC_NEW)
	mkdir -p $(SRC_NEW) $(SRC_DIR)
	cp -r rtl tb model $(SRC_NEW)/
	for patch in $(SRC_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(SRC_NEW) < $$patch; \
	done
	rm -f $@
	rsync -rc --delete --exclude applied --exclude tests --exclude __pycache__ $(SRC_NEW)/ $(SRC_DIR)/
	rm -rf $(SRC_NEW)
	python3 $(SRC_DIR)/model/gen_cases.py > build/src_gen_cases.log
	python3 $(SRC_DIR)/model/check_model.py
	touch $@

# The flow reads the copied RTL by absolute path (flow/config.mk); a file whose content is
# unchanged keeps its date
$(ACR_ROOT)/$(SRC_DIR)/rtl/%.sv $(SRC_DIR)/rtl/%.sv: $(SRC_DIR)/applied
	@test -f $@

# Synthesis
synth: $(SYNTH_ODB) $(STAGE_DIR)/synth_counts.txt

# ORFS does not follow the settings, so a change here synthesizes afresh
$(SYNTH_ODB): $(RTL_FILES) $(SDC_FILE) flow/config.mk
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) clean_synth synth

$(STAGE_DIR)/synth_counts.txt: $(SYNTH_ODB) flow/synth_counts.tcl
	@mkdir -p $(STAGE_DIR)/logs
	$(OPENROAD) flow/synth_counts.tcl 2>&1 | tee $(STAGE_DIR)/logs/1_counts.log

# Floorplan, scan flops and power grid
floorplan: $(STAGE_DIR)/2_floorplan.odb

$(STAGE_DIR)/2_1_floorplan.odb: $(SYNTH_ODB) flow/floorplan.tcl flow/common.tcl flow/config.mk
	@mkdir -p $(STAGE_DIR)/logs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(STAGE_DIR)/logs/2_1_floorplan.log

$(STAGE_DIR)/2_2_scan.odb: $(STAGE_DIR)/2_1_floorplan.odb flow/scan_swap.tcl
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(STAGE_DIR)/logs/2_2_scan.log

$(STAGE_DIR)/2_floorplan.odb: $(STAGE_DIR)/2_2_scan.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(STAGE_DIR)/logs/2_3_pdn.log

# Placement
SDC_DEPS = $(FLOW_SDC) $(wildcard constraints/*.sdc)
place: $(STAGE_DIR)/3_place.odb

$(STAGE_DIR)/3_1_global_place.odb: $(STAGE_DIR)/2_floorplan.odb flow/global_place.tcl $(SDC_DEPS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(STAGE_DIR)/logs/3_1_global_place.log

$(STAGE_DIR)/3_2_scan_stitch.odb: $(STAGE_DIR)/3_1_global_place.odb flow/scan_stitch.tcl $(SDC_DEPS)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(STAGE_DIR)/logs/3_2_scan_stitch.log

$(STAGE_DIR)/3_place.odb: $(STAGE_DIR)/3_2_scan_stitch.odb flow/place.tcl $(SDC_DEPS)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(STAGE_DIR)/logs/3_3_place.log

# Spares, reset and clock trees, repair after the tree
cts: $(STAGE_DIR)/4_cts.odb

$(STAGE_DIR)/4_1_spares.odb: $(STAGE_DIR)/3_place.odb flow/spares.tcl
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(STAGE_DIR)/logs/4_1_spares.log

$(STAGE_DIR)/4_2_cts.odb: $(STAGE_DIR)/4_1_spares.odb flow/cts.tcl $(SDC_DEPS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(STAGE_DIR)/logs/4_2_cts.log

$(STAGE_DIR)/4_cts.odb: $(STAGE_DIR)/4_2_cts.odb flow/cts_repair.tcl $(SDC_DEPS)
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(STAGE_DIR)/logs/4_3_cts_repair.log

# Global route with antenna repair, decap and detailed route, fill
route: $(STAGE_DIR)/5_3_fill.odb

$(STAGE_DIR)/5_1_grt.odb: $(STAGE_DIR)/4_cts.odb flow/global_route.tcl
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(STAGE_DIR)/logs/5_1_grt.log

$(STAGE_DIR)/5_2_route.odb: $(STAGE_DIR)/5_1_grt.odb flow/detail_route.tcl
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(STAGE_DIR)/logs/5_2_route.log

$(STAGE_DIR)/5_3_fill.odb: $(STAGE_DIR)/5_2_route.odb flow/fill.tcl
	$(OPENROAD) flow/fill.tcl 2>&1 | tee $(STAGE_DIR)/logs/5_3_fill.log

# Timing ECO on the routed database: final.odb, its DEF and netlist
final: $(STAGE_DIR)/final.odb

$(STAGE_DIR)/5_3_fill_slow.spef: $(STAGE_DIR)/5_3_fill.odb flow/extract.tcl
	EXTRACT_ODB=$(STAGE_DIR)/5_3_fill.odb EXTRACT_SPEF=$(STAGE_DIR)/5_3_fill $(OPENROAD) flow/extract.tcl \
	  2>&1 | tee $(STAGE_DIR)/logs/5_4_extract.log

$(STAGE_DIR)/6_1_eco.odb: $(STAGE_DIR)/5_3_fill.odb $(STAGE_DIR)/5_3_fill_slow.spef flow/eco.tcl $(SDC_DEPS)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(STAGE_DIR)/logs/6_1_eco.log

$(STAGE_DIR)/final.odb: $(STAGE_DIR)/6_1_eco.odb flow/final.tcl
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(STAGE_DIR)/logs/6_2_final.log
	EXTRACT_ODB=$@ EXTRACT_SPEF=$(STAGE_DIR)/final $(OPENROAD) flow/extract.tcl \
	  2>&1 | tee $(STAGE_DIR)/logs/6_3_extract.log

# GDS: streamed from the DEF's own folder, since the layer file finds the LEFs relative to it,
# then filled
GDS_DIR = $(STAGE_DIR)/gds
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
SRAM_EMPTY_CELLS = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
gds: $(STAGE_DIR)/final.gds

$(STAGE_DIR)/final.gds: $(STAGE_DIR)/final.odb flow/gds_fill.py
	@mkdir -p $(GDS_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(GDS_DIR)/klayout.lyt --reference-dir $(STAGE_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	cd $(STAGE_DIR) && GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=gds/streamed.gds -rd tech_file=gds/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/7_1_stream.log
	klayout -b -r flow/gds_fill.py -rd input=$(GDS_DIR)/streamed.gds -rd output=$(GDS_DIR)/filled.gds \
	  2>&1 | tee $(STAGE_DIR)/logs/7_2_fill.log
	cp $(GDS_DIR)/filled.gds $@

# Timing of each mode at placement
MODES = func bist shift
TIMING_ODB ?= $(STAGE_DIR)/3_place.odb
timing: $(TIMING_ODB) flow/report_timing.tcl
	@mkdir -p $(STAGE_DIR)/logs
	for mode in $(MODES); do \
	  MODE=$$mode TIMING_ODB=$(TIMING_ODB) $(OPENROAD) flow/report_timing.tcl \
	    2>&1 | tee $(STAGE_DIR)/logs/timing_$$mode.log | grep -E '^(func|bist|shift) setup'; \
	done

# Global routing of the placed database for its congestion, and the layout picture
congestion: $(STAGE_DIR)/reports/global_route.txt

$(STAGE_DIR)/reports/global_route.txt: $(STAGE_DIR)/3_place.odb flow/congestion.tcl
	@mkdir -p $(STAGE_DIR)/reports
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $@.partial
	mv $@.partial $@

doc/layout_routed.png: $(STAGE_DIR)/final.gds flow/gds_image.py
	klayout -zz -r flow/gds_image.py -rd gds=$(STAGE_DIR)/final.gds \
	  -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd out=$@

doc/layout_placed.png: $(STAGE_DIR)/3_place.odb flow/layout_boxes.tcl flow/layout_image.py
	BOXES_ODB=$(STAGE_DIR)/3_place.odb BOXES_FILE=$(STAGE_DIR)/3_place.boxes \
	  openroad -no_init -exit flow/layout_boxes.tcl > $(STAGE_DIR)/logs/layout_boxes.log 2>&1
	klayout -zz -r flow/layout_image.py -rd boxes=$(STAGE_DIR)/3_place.boxes -rd out=$@

# CI: synthesis to global placement and scan stitching, failing on an unconstrained endpoint,
# an SDC name that matches nothing, an illegal macro placement or an unconnected supply
CHECK_SDC_DIR ?= $(CURDIR)/constraints
export CHECK_SDC_DIR
ci-flow: $(STAGE_DIR)/3_2_scan_stitch.odb flow/ci_checks.tcl
	for mode in $(MODES); do \
	  MODE=$$mode CHECK_ODB=$(STAGE_DIR)/3_2_scan_stitch.odb $(OPENROAD) flow/ci_checks.tcl \
	    2>&1 | tee $(STAGE_DIR)/logs/ci_checks_$$mode.log | grep -E '^(ok|FAIL|ci checks| )'; \
	done

# Floorplan targets on the placed database
check-floorplan: $(STAGE_DIR)/3_place.odb scripts/check_floorplan.tcl
	CHECK_ODB=$(STAGE_DIR)/3_place.odb CHECK_CHAINS=$(STAGE_DIR)/scan_chains.txt \
	  openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 | grep -E '^(ok|FAIL|check_floorplan| )'

# The checks seen failing: each bad input must fail its check with the expected message
FAULT_DIR = $(STAGE_DIR)/faults
define expect_failure
	@if $(1) > $(FAULT_DIR)/$(2).log 2>&1; then echo "$(2): check passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(FAULT_DIR)/$(2).log
	@echo "$(2): failed as expected: $$(grep -m1 '$(3)' $(FAULT_DIR)/$(2).log)"
endef
CHECK_FLOORPLAN = openroad -no_init -exit scripts/check_floorplan.tcl
CI_CHECKS = MODE=func $(OPENROAD) flow/ci_checks.tcl

check-floorplan-demo: $(STAGE_DIR)/3_place.odb flow/faults.tcl scripts/check_floorplan.tcl
	FAULT_ODB=$(STAGE_DIR)/3_place.odb FAULT_DIR=$(FAULT_DIR) $(OPENROAD) flow/faults.tcl > /dev/null
	$(call expect_failure,CHECK_ODB=$(FAULT_DIR)/flipped.odb CHECK_CHAINS=$(STAGE_DIR)/scan_chains.txt $(CHECK_FLOORPLAN),flipped_macro,FAIL  macro orientation)
	$(call expect_failure,DIE_ASPECT=1.5 CHECK_ODB=$(STAGE_DIR)/3_place.odb CHECK_CHAINS=$(STAGE_DIR)/scan_chains.txt $(CHECK_FLOORPLAN),wrong_aspect,FAIL  DIE_ASPECT = 1.5)

ci-flow-demo: $(STAGE_DIR)/3_2_scan_stitch.odb flow/faults.tcl flow/ci_checks.tcl
	FAULT_ODB=$(STAGE_DIR)/3_2_scan_stitch.odb FAULT_DIR=$(FAULT_DIR) $(OPENROAD) flow/faults.tcl > /dev/null
	$(call expect_failure,CHECK_ODB=$(STAGE_DIR)/3_2_scan_stitch.odb CHECK_SDC_DIR=$(FAULT_DIR)/missing_name $(CI_CHECKS),missing_name,matches nothing)
	$(call expect_failure,CHECK_ODB=$(STAGE_DIR)/3_2_scan_stitch.odb CHECK_SDC_DIR=$(FAULT_DIR)/unconstrained $(CI_CHECKS),unconstrained,check_setup reports problems)
	$(call expect_failure,CHECK_ODB=$(FAULT_DIR)/overlap.odb $(CI_CHECKS),overlap,overlaps)
	$(call expect_failure,CHECK_ODB=$(FAULT_DIR)/unpowered.odb $(CI_CHECKS),unpowered,supply pins unconnected)

include scripts/checks.mk
include scripts/layout_checks.mk
include scripts/views.mk
include scripts/antenna.mk
include scripts/rc.mk
include scripts/drc_kit.mk
include scripts/eco1.mk
include scripts/acr4.mk
include scripts/mend.mk
include scripts/bist_reset.mk

# Whole sign-off from a clean checkout: every stage to the filled GDS and the hand-off views, power
# on both workloads, the project's own checks on the final database and netlist, then the sign-off
# command. Power runs first because the grid-current check takes its load from the two power
# reports. Every part runs, and the target fails at the end if any part failed.
OWN_CHECKS = check-layout check-layout-demo netlist-checks netlist-checks-demo check-views check-views-demo \
  check-grid-current check-grid-current-demo check-antenna-strict check-antenna-strict-demo port-clocks \
  check-drc-kit check-drc-kit-demo
# The sign-off and the kit's whole deck (make check-drc-kit, about 1.5 hours) each take an hour or
# more and read only the final database and GDS, so they run beside the other own checks; their
# logs are printed when they end.
signoff: gds views
	mkdir -p build/signoff
	rm -f build/signoff/acr.status
	status=0; \
	{ $(SIGNOFF_WHOLE) --out build/signoff/acr > build/signoff/acr.log 2>&1; \
	  echo $$? > build/signoff/acr.status; } & signoff_pid=$$!; \
	$(MAKE) check-drc-kit > build/signoff/check-drc-kit.log 2>&1 & kit_pid=$$!; \
	python3 scripts/power_workloads.py || { echo "own check failed: power workloads"; status=1; }; \
	for target in $(filter-out check-drc-kit,$(OWN_CHECKS)); do \
	  $(MAKE) $$target || { echo "own check failed: $$target"; status=1; }; \
	done; \
	wait $$kit_pid || { echo "own check failed: check-drc-kit"; status=1; }; \
	tail -n 40 build/signoff/check-drc-kit.log; \
	wait $$signoff_pid; \
	[ "$$(cat build/signoff/acr.status)" = 0 ] || status=1; \
	cat build/signoff/acr.log; \
	exit $$status

# The release bars compare the run's figures with runs/signoff.csv, so they run after a make
# signoff whose sign-off wrote that file (--record) and on the same build
signoff-release:
	signoff run signoff/acr.toml -j 6 --release --out build/signoff/acr_release

# Test command of the README and CI: the function checks of the sign-off command, for the block
# and for the four-lane derivative, run beside the flow through placement, its checks and the early
# sign-off on the placed database, the derivative's flow through placement with its checks, and
# the tests of the mends on the sources before and after them.
# make signoff runs the sign-off at -j 6, as release 1.1 (run 023) was signed off; at -j 4 beside
# the kit's deck the whole make took 6 h 47 min
SIGNOFF = signoff run signoff/acr.toml -j 4
SIGNOFF_WHOLE = signoff run signoff/acr.toml -j 6
.PHONY: test test-function test-model test-flow test-mends
test:
	$(MAKE) -j5 test-function test-flow acr4-function acr4-test-flow test-mends

test-mends: bist-reset bist-reset-demo comb-rail-demo

# Coverage joins from RTL freeze on
test-function: test-model $(SRC_DIR)/applied
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/acr.function

test-model:
	mkdir -p build
	python3 model/check_model.py
	if python3 model/check_model.py --wrong-delay > build/check_model_wrong_delay.log 2>&1; then \
	  echo "model check passed a wrong line delay"; exit 1; fi
	echo "model check failed on a wrong line delay, as it must"

test-flow: ci-flow ci-flow-demo check-floorplan check-floorplan-demo
	$(SIGNOFF) --early $(STAGE_DIR)/3_place.odb
