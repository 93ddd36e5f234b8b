# ECO 1: the release's sources with the patches of eco/eco1 applied, in build/eco1/src. The released
# rtl/, tb/ and model/ stay as they are; the test cases are written again by the patched model.
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_SIGNOFF = signoff run signoff/acr_eco1.toml -j 4

.PHONY: eco1-src eco1-function eco1-synth eco1-start eco1-route eco1-gds eco1-masks eco1-views eco1-checks eco1-signoff eco1-demo

eco1-src: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(wildcard rtl/*.sv tb/*.sv model/*.py) $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch; \
	done
	python3 $(ECO1_SRC)/model/gen_cases.py > $(ECO1_DIR)/gen_cases.log
	python3 $(ECO1_SRC)/model/check_model.py
	touch $@

# Function checks of the ECO level, as make test runs them for the block
eco1-function: $(ECO1_SRC)/applied
	$(ECO1_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/acr_eco1.function

# The patched RTL synthesized as the release's was, for the equivalence check
ECO1_ORFS = $(CURDIR)/$(ECO1_DIR)/orfs
ECO1_SYNTH = $(ECO1_DIR)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)/1_2_yosys.v
eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): eco/eco1/rtl.patch $(RTL_FILES) $(SDC_FILE) flow/config.mk | $(ECO1_SRC)/applied
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1_ORFS) \
	  RTL_FILES="$(sort $(wildcard $(CURDIR)/$(ECO1_SRC)/rtl/acr_*.sv))" clean_synth synth

# Start: release 1.1's final database, as make rebuilt it, must be the one that was released
ECO1_FINGERPRINT = eco/eco1/release-1.1.fingerprint
eco1-start: $(ECO1_DIR)/start.checked

$(ECO1_DIR)/start.checked: $(STAGE_DIR)/final.def $(STAGE_DIR)/final.gds $(ECO1_FINGERPRINT) scripts/fingerprint.py
	@mkdir -p $(ECO1_DIR)
	python3 scripts/fingerprint.py --def $(STAGE_DIR)/final.def --gds $(STAGE_DIR)/final.gds \
	  --expect $(ECO1_FINGERPRINT)
	touch $@

# The spares joined and routed in metal, then parasitics of the result
# The ECO runs beside the release's sign-off, so it takes eight threads, pinned as NUM_CORES is
export ECO1_MAX_LAYER ?= Metal5
export ECO1_ANTENNA_MAX_LAYER ?= Metal3
ECO1_THREADS = 8
ECO1_OPENROAD = openroad -no_init -threads $(ECO1_THREADS) -exit
eco1-route: $(ECO1_DIR)/final.odb

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/start.checked flow/eco1.tcl
	@mkdir -p $(ECO1_DIR)/logs
	STAGE_DIR=$(ECO1_DIR) ECO1_START=$(STAGE_DIR)/final.odb ECO1_CHAINS_IN=$(STAGE_DIR)/scan_chains.txt \
	  ECO1_ROUTE=1 $(ECO1_OPENROAD) flow/eco1.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco1.log
	STAGE_DIR=$(ECO1_DIR) EXTRACT_ODB=$@ EXTRACT_SPEF=$(ECO1_DIR)/final $(ECO1_OPENROAD) flow/extract.tcl \
	  2>&1 | tee $(ECO1_DIR)/logs/eco1_extract.log
	python3 scripts/eco1_nets.py $(STAGE_DIR)/final.def $(ECO1_DIR)/final.def \
	  --touched $(ECO1_DIR)/nets_touched.txt | tee $(ECO1_DIR)/reports/eco1_nets.txt

# GDS: streamed as the release's, filled afresh, and the fill of the unchanged layers taken back
# from the release
ECO1_GDS_DIR = $(ECO1_DIR)/gds
ECO1_REFILLED = 8 10 30 50 67
eco1-gds: $(ECO1_DIR)/final.gds

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.odb $(STAGE_DIR)/final.gds flow/gds_fill.py flow/eco1_fill.py
	@mkdir -p $(ECO1_GDS_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO1_GDS_DIR)/klayout.lyt --reference-dir $(ECO1_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	cd $(ECO1_DIR) && GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_GDS)" -rd seal_file="" \
	  -rd out_file=gds/streamed.gds -rd tech_file=gds/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee logs/eco1_stream.log
	klayout -b -r flow/gds_fill.py -rd input=$(ECO1_GDS_DIR)/streamed.gds -rd output=$(ECO1_GDS_DIR)/refilled.gds \
	  2>&1 | tee $(ECO1_DIR)/logs/eco1_fill.log
	klayout -b -r flow/eco1_fill.py -rd eco=$(ECO1_GDS_DIR)/refilled.gds -rd release=$(STAGE_DIR)/final.gds \
	  -rd refilled="$(ECO1_REFILLED)" -rd output=$@ 2>&1 | tee -a $(ECO1_DIR)/logs/eco1_fill.log

# Masks: only the routing layers and their vias may differ from the release
ECO1_ALLOWED_LAYERS = 8 19 10 29 30 49 50 66 67
eco1-masks: $(ECO1_DIR)/final.gds scripts/eco1_masks.py
	python3 scripts/eco1_masks.py $(STAGE_DIR)/final.gds $(ECO1_DIR)/final.gds --allowed "$(ECO1_ALLOWED_LAYERS)" \
	  | tee $(ECO1_DIR)/masks.txt

# The release's DEF and netlist come with its final database
$(STAGE_DIR)/final.def $(STAGE_DIR)/final.v: $(STAGE_DIR)/final.odb ;

# Hand-off views of ECO 1, as the release's
# VIEWS_DIR is exported, so each sub-make names it: run 026's sub-make took the release's
# folder from the environment and wrote ECO 1's views over release 1.1's
ECO1_VIEWS_DIR = $(ECO1_DIR)/views
eco1-views: $(ECO1_DIR)/final.gds
	$(MAKE) --no-print-directory STAGE_DIR=$(ECO1_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR) \
	  -o $(ECO1_DIR)/final.odb -o $(ECO1_DIR)/final.gds views

# The own checks on the ECO's database, each in folders of its own, with the placed database
# of the release for utilization (the ECO places nothing) and the spares it joined left out of
# the tie check
ECO1_CHECK_VARS = STAGE_DIR=$(ECO1_DIR) VIEWS_DIR=$(ECO1_VIEWS_DIR) PLACED_ODB=$(STAGE_DIR)/3_place.odb PLACED_CHAINS=$(STAGE_DIR)/scan_chains.txt CHECKS_DIR=$(ECO1_DIR)/checks \
  GRID_DIR=$(ECO1_DIR)/grid_current GRID_POWER=build/signoff/eco1_power_ ANTENNA_DIR=$(ECO1_DIR)/antenna_strict \
  DRC_KIT_DIR=$(ECO1_DIR)/drc_kit CHECK_JOINED=$(ECO1_DIR)/spares_joined.txt
ECO1_CHECKS = check-layout netlist-checks check-views port-clocks check-grid-current check-antenna-strict

eco1-checks:
	status=0; \
	python3 scripts/power_workloads.py --config signoff/acr_eco1.toml --work $(ECO1_DIR)/power_workloads \
	  --out-prefix build/signoff/eco1_power_ || { echo "own check failed: eco1 power workloads"; status=1; }; \
	for target in $(ECO1_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $$target || { echo "own check failed: eco1 $$target"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory eco1-masks || { echo "own check failed: eco1-masks"; status=1; }; \
	$(MAKE) --no-print-directory eco1-lost-netlist || { echo "own check failed: eco1-lost-netlist"; status=1; }; \
	exit $$status

# ECO 1 whole: the start checked against the release, the change, its views, then the sign-off of
# level acr_eco1 and the kit's whole deck in the background beside the own checks. With
# ECO1_SIGNOFF_AFTER set to a file, as make signoff sets it, the sign-off starts once that file
# exists.
ECO1_SIGNOFF_WHOLE = signoff run signoff/acr_eco1.toml -j 6
eco1-signoff: eco1-views eco1-synth eco1-src
	mkdir -p build/signoff
	status=0; \
	{ if [ -n "$(ECO1_SIGNOFF_AFTER)" ]; then \
	    echo "sign-off of acr_eco1 waits for $(ECO1_SIGNOFF_AFTER)"; \
	    while [ ! -e $(ECO1_SIGNOFF_AFTER) ]; do sleep 20; done; date -u +"started %T"; fi; \
	  $(ECO1_SIGNOFF_WHOLE) --out build/signoff/acr_eco1; } > build/signoff/acr_eco1.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory $(ECO1_CHECK_VARS) DRC_KIT_GDS=$(ECO1_DIR)/final.gds check-drc-kit \
	  > build/signoff/eco1-check-drc-kit.log 2>&1 & kit_pid=$$!; \
	$(MAKE) --no-print-directory eco1-checks eco1-demo || status=1; \
	wait $$kit_pid || { echo "own check failed: eco1 check-drc-kit"; status=1; }; \
	tail -n 40 build/signoff/eco1-check-drc-kit.log; \
	wait $$signoff_pid || status=1; \
	cat build/signoff/acr_eco1.log; \
	exit $$status

# The ECO's own checks seen failing: a start database one coordinate off the release, a GDS pair
# fingerprinted and then moved, and an ECO GDS with a shape added on TopMetal1
ECO1_DEMO = $(ECO1_DIR)/demo
define eco1_expect_failure
	@if $(1) > $(ECO1_DEMO)/$(2).log 2>&1; then echo "$(2): check passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(ECO1_DEMO)/$(2).log || { echo "$(2): failed, but not with '$(3)'"; exit 1; }
	@echo "$(2): failed as expected: $$(grep -m1 '$(3)' $(ECO1_DEMO)/$(2).log)"
endef

eco1-demo:
	mkdir -p $(ECO1_DEMO)
	awk '/^COMPONENTS/ { inside = 1 } inside && / PLACED \( / && !done { sub(/PLACED \( [0-9]+/, "&0"); done = 1 } { print }' \
	  $(STAGE_DIR)/final.def > $(ECO1_DEMO)/moved.def
	! cmp -s $(STAGE_DIR)/final.def $(ECO1_DEMO)/moved.def
	$(call eco1_expect_failure,python3 scripts/fingerprint.py --def $(ECO1_DEMO)/moved.def --expect $(ECO1_FINGERPRINT),moved_def,FAIL  fingerprint: def_sha256 differs)
	python3 scripts/drc_kit.py --draw-pair $(ECO1_DEMO)/pair.gds --gap 3.36
	python3 scripts/fingerprint.py --gds $(ECO1_DEMO)/pair.gds --write $(ECO1_DEMO)/pair.fingerprint
	python3 scripts/drc_kit.py --draw-pair $(ECO1_DEMO)/pair_moved.gds --gap 3.40
	$(call eco1_expect_failure,python3 scripts/fingerprint.py --gds $(ECO1_DEMO)/pair_moved.gds --expect $(ECO1_DEMO)/pair.fingerprint,moved_gds,FAIL  fingerprint: gds_sha256 differs)
	python3 -c 'import klayout.db as k, sys; l = k.Layout(); l.read(sys.argv[1]); \
	  l.top_cell().shapes(l.layer(126, 0)).insert(k.DBox(100, 100, 110, 110)); l.write(sys.argv[2])' \
	  $(ECO1_DIR)/final.gds $(ECO1_DEMO)/top_metal1.gds
	$(call eco1_expect_failure,python3 scripts/eco1_masks.py $(STAGE_DIR)/final.gds $(ECO1_DEMO)/top_metal1.gds --allowed "$(ECO1_ALLOWED_LAYERS)",top_metal1,FAIL  eco1_masks: layers changed outside the allowed list: TopMetal1)
	rm -f $(ECO1_DEMO)/top_metal1.gds
	$(MAKE) --no-print-directory eco1-lost-netlist-demo

# Picture of ECO 1 on its final database: the spares it joined (red) and the wires of the nets whose
# pins it changed (blue), both widened to show at the die's scale, over the free spares and macros
doc/eco1_routed.png: $(ECO1_DIR)/final.odb flow/eco1_boxes.tcl flow/layout_image.py
	BOXES_ODB=$(ECO1_DIR)/final.odb BOXES_FILE=$(ECO1_DIR)/final.boxes ECO1_MARK_UM=20 ECO1_WIRE_UM=4 \
	  ECO1_JOINED=$(ECO1_DIR)/spares_joined.txt ECO1_TOUCHED=$(ECO1_DIR)/nets_touched.txt \
	  openroad -no_init -exit flow/eco1_boxes.tcl > $(ECO1_DIR)/logs/eco1_boxes.log 2>&1 \
	  || { tail -n 5 $(ECO1_DIR)/logs/eco1_boxes.log; exit 1; }
	tail -n 1 $(ECO1_DIR)/logs/eco1_boxes.log
	klayout -zz -r flow/layout_image.py -rd boxes=$(ECO1_DIR)/final.boxes -rd out=$@ -rd target=$@

# STATUS.LOST_k simulated on the ECO's netlist through the block's ports, with the patched model
# for the expected reads. ECO1_LOST_ECO_DIR and ECO1_LOST_RELEASE_DIR name the folders read, so
# that the check can run on the databases of an earlier build.
ECO1_LOST_ECO_DIR ?= $(ECO1_DIR)
ECO1_LOST_RELEASE_DIR ?= $(STAGE_DIR)
ECO1_LOST_WORK = $(ECO1_DIR)/checks/lost_netlist
ECO1_LOST = python3 scripts/netlist_lost.py --model $(ECO1_SRC)/model --lanes $(LANES)

.PHONY: eco1-lost-netlist eco1-lost-netlist-demo

eco1-lost-netlist: $(ECO1_SRC)/applied
	@mkdir -p $(ECO1_LOST_WORK)
	$(ECO1_LOST) --odb $(ECO1_LOST_ECO_DIR)/final.odb --work $(ECO1_LOST_WORK) \
	  2>&1 | tee $(ECO1_LOST_WORK).log | grep -v '^ok    '

# The bad inputs: release 1.1, which reads LOST as 0, then the ECO with the D pin of lane 1's
# LOST_2 flop tied to 0, and with the reset pin of lane 2's LOST_0 flop tied to 1. The flops are
# found by their Q nets in the ECO's list of pins joined.
ECO1_LOST_DEMO = $(ECO1_DEMO)/lost_netlist
eco1_lost_flop = $(shell awk '$$3 == "eco1_lane$(1)_lost_$(2)" && sub("/Q$$", "", $$1) { print $$1 }' \
  $(ECO1_LOST_ECO_DIR)/reports/eco1_changes.txt)

eco1-lost-netlist-demo: $(ECO1_SRC)/applied
	@mkdir -p $(ECO1_LOST_DEMO)
	$(call eco1_expect_failure,$(ECO1_LOST) --odb $(ECO1_LOST_RELEASE_DIR)/final.odb --work $(ECO1_LOST_DEMO)/release,lost_release,FAIL  a fall of LOCK_k sets LOST_k)
	python3 scripts/netlist_fault.py $(ECO1_LOST_ECO_DIR)/final.odb $(ECO1_LOST_DEMO)/data_cut.v \
	  --instance '$(call eco1_lost_flop,1,2)' --pin D --value 0
	$(call eco1_expect_failure,$(ECO1_LOST) --netlist $(ECO1_LOST_DEMO)/data_cut.v --work $(ECO1_LOST_DEMO)/data_cut,lost_data_cut,LOST bits read wrong: lane 1 tracker 2$$)
	python3 scripts/netlist_fault.py $(ECO1_LOST_DEMO)/data_cut_source.v $(ECO1_LOST_DEMO)/reset_cut.v \
	  --instance '$(call eco1_lost_flop,2,0)' --pin RESET_B --value 1
	$(call eco1_expect_failure,$(ECO1_LOST) --netlist $(ECO1_LOST_DEMO)/reset_cut.v --work $(ECO1_LOST_DEMO)/reset_cut,lost_reset_cut,LOST bits read wrong: lane 2 tracker 0$$)
