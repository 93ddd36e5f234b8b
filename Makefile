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

.PHONY: synth floorplan place ci-flow check-floorplan check-floorplan-demo clean-flow

# Synthesis
synth: $(SYNTH_ODB) $(STAGE_DIR)/synth_counts.txt

$(SYNTH_ODB): $(RTL_FILES) $(SDC_FILE) flow/config.mk
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) synth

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
place: $(STAGE_DIR)/3_place.odb

$(STAGE_DIR)/3_1_global_place.odb: $(STAGE_DIR)/2_floorplan.odb flow/global_place.tcl $(FLOW_SDC)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(STAGE_DIR)/logs/3_1_global_place.log

$(STAGE_DIR)/3_2_scan_stitch.odb: $(STAGE_DIR)/3_1_global_place.odb flow/scan_stitch.tcl
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(STAGE_DIR)/logs/3_2_scan_stitch.log

$(STAGE_DIR)/3_place.odb: $(STAGE_DIR)/3_2_scan_stitch.odb flow/place.tcl
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(STAGE_DIR)/logs/3_3_place.log
