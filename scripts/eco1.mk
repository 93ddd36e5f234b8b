# ECO 1: the release's sources with the patches of eco/eco1 applied, in build/eco1/src. The released
# rtl/, tb/ and model/ stay as they are; the test cases are written again by the patched model.
ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_SIGNOFF = signoff run signoff/acr_eco1.toml -j 4

.PHONY: eco1-src eco1-function eco1-synth eco1-start eco1-route eco1-gds eco1-masks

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
export ECO1_MAX_LAYER ?= Metal5
eco1-route: $(ECO1_DIR)/final.odb

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/start.checked flow/eco1.tcl
	@mkdir -p $(ECO1_DIR)/logs
	STAGE_DIR=$(ECO1_DIR) ECO1_START=$(STAGE_DIR)/final.odb ECO1_CHAINS_IN=$(STAGE_DIR)/scan_chains.txt \
	  ECO1_ROUTE=1 $(OPENROAD) flow/eco1.tcl 2>&1 | tee $(ECO1_DIR)/logs/eco1.log
	STAGE_DIR=$(ECO1_DIR) EXTRACT_ODB=$@ EXTRACT_SPEF=$(ECO1_DIR)/final $(OPENROAD) flow/extract.tcl \
	  2>&1 | tee $(ECO1_DIR)/logs/eco1_extract.log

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
