# Four-lane derivative, level acr4: the block's sources (make src) with the patches of eco/acr4
# applied, in build/acr4/src. The block's copy stays as it is; the test cases are written again by
# the copied model.
ACR4_DIR = build/acr4
ACR4_SRC = $(ACR4_DIR)/src
ACR4_PATCHES = $(sort $(wildcard eco/acr4/*.patch))
ACR4_LANES = 4
# Twelve chains a lane and four in the shared logic, as the release has at three lanes (runs/002)
ACR4_SCAN_CHAINS = 52
ACR4_IDCODE = 0x10AC4001
ACR4_RTL = $(addprefix $(CURDIR)/$(ACR4_SRC)/rtl/,$(notdir $(sort $(wildcard rtl/acr_*.sv))))
# The flow's own settings at four lanes: variant lanes4, build/acr/lanes4
ACR4_VARS = LANES=$(ACR4_LANES) SCAN_CHAINS=$(ACR4_SCAN_CHAINS) RTL_FILES="$(ACR4_RTL)" IDCODE=$(ACR4_IDCODE)
ACR4_STAGE = build/acr/lanes$(ACR4_LANES)
ACR4_SIGNOFF = signoff run signoff/acr4.toml -j 4

.PHONY: acr4-src acr4-function

acr4-src: $(ACR4_SRC)/applied

# The copy is made in a fresh folder and only files whose content changed are moved into the
# sources, so a change to the bench alone does not synthesize the design again
ACR4_NEW = $(ACR4_DIR)/src.new
$(ACR4_SRC)/applied: $(SRC_DIR)/applied $(ACR4_PATCHES)
	rm -rf $(ACR4_NEW)
	mkdir -p $(ACR4_NEW) $(ACR4_SRC)
	cp -r $(SRC_DIR)/rtl $(SRC_DIR)/tb $(SRC_DIR)/model $(ACR4_NEW)/
	for patch in $(ACR4_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ACR4_NEW) < $$patch; \
	done
	rm -f $@
	rsync -rc --delete --exclude applied --exclude tests --exclude __pycache__ $(ACR4_NEW)/ $(ACR4_SRC)/
	rm -rf $(ACR4_NEW)
	python3 $(ACR4_SRC)/model/gen_cases.py --lanes $(ACR4_LANES) > $(ACR4_DIR)/gen_cases.log
	python3 $(ACR4_SRC)/model/check_model.py --lanes $(ACR4_LANES)
	touch $@

# Function checks of the derivative's level, as make test runs them for the block
acr4-function: $(ACR4_SRC)/applied
	$(ACR4_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/acr4.function

# The flow's stages and checks at four lanes, each made by the block's own rule: make acr4-place,
# acr4-timing, acr4-check-floorplan and so on
acr4-%: $(ACR4_SRC)/applied
	$(MAKE) --no-print-directory $(ACR4_VARS) $*

# Global route alone, where the flow is judged before detailed routing
.PHONY: acr4-grt
acr4-grt: $(ACR4_SRC)/applied
	$(MAKE) --no-print-directory $(ACR4_VARS) $(ACR4_STAGE)/5_1_grt.odb

# Pictures of the derivative: the placement by lane and the routed, filled layout
doc/acr4_placed.png: $(ACR4_STAGE)/3_place.odb flow/layout_boxes.tcl flow/layout_image.py
	BOXES_ODB=$(ACR4_STAGE)/3_place.odb BOXES_FILE=$(ACR4_STAGE)/3_place.boxes \
	  openroad -no_init -exit flow/layout_boxes.tcl > $(ACR4_STAGE)/logs/layout_boxes.log 2>&1
	klayout -zz -r flow/layout_image.py -rd boxes=$(ACR4_STAGE)/3_place.boxes -rd out=$@

doc/acr4_routed.png: $(ACR4_STAGE)/final.gds flow/gds_image.py
	klayout -zz -r flow/gds_image.py -rd gds=$(ACR4_STAGE)/final.gds \
	  -rd lyp=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp -rd out=$@

# Own checks at four lanes, each in folders of its own under build/acr4, beside the release's
ACR4_POWER = build/signoff/acr4_power_
ACR4_CHECK_VARS = CHECKS_DIR=$(ACR4_DIR)/checks LAYOUT_FAULT_DIR=$(ACR4_DIR)/layout_faults \
  GRID_CONFIG=signoff/acr4.toml GRID_POWER=$(ACR4_POWER) GRID_DIR=$(ACR4_DIR)/grid_current \
  ANTENNA_DIR=$(ACR4_DIR)/antenna_strict DRC_KIT_DIR=$(ACR4_DIR)/drc_kit
ACR4_OWN_CHECKS = check-layout check-layout-demo netlist-checks netlist-checks-demo check-views check-views-demo \
  check-grid-current check-grid-current-demo check-antenna-strict check-antenna-strict-demo port-clocks

.PHONY: acr4-power-workloads acr4-own-checks acr4-drc-kit acr4-signoff-run signoff-acr4

acr4-power-workloads: $(ACR4_SRC)/applied
	python3 scripts/power_workloads.py --config signoff/acr4.toml --work $(ACR4_DIR)/power_workloads \
	  --out-prefix $(ACR4_POWER)

acr4-own-checks: $(ACR4_SRC)/applied
	status=0; \
	for target in $(ACR4_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(ACR4_VARS) $(ACR4_CHECK_VARS) $$target || { echo "own check failed: acr4 $$target"; status=1; }; \
	done; \
	exit $$status

acr4-drc-kit: $(ACR4_SRC)/applied
	status=0; \
	for target in check-drc-kit check-drc-kit-demo; do \
	  $(MAKE) --no-print-directory $(ACR4_VARS) $(ACR4_CHECK_VARS) $$target || { echo "own check failed: acr4 $$target"; status=1; }; \
	done; \
	exit $$status

acr4-signoff-run: $(ACR4_SRC)/applied
	signoff run signoff/acr4.toml -j 6 --out build/signoff/acr4

# CI: the derivative's flow through global placement and scan stitching with the CI checks and
# their demonstration, and the floorplan check on the placed database
.PHONY: acr4-test-flow
acr4-test-flow: $(ACR4_SRC)/applied
	$(MAKE) --no-print-directory $(ACR4_VARS) ci-flow ci-flow-demo check-floorplan check-floorplan-demo

# The derivative whole from a clean checkout, alone on the machine: the flow to the filled GDS and
# the views, then the sign-off in the background beside the power workloads and the own checks, and
# the kit's whole deck once the sign-off has ended, since the two side by side would come near this
# machine's memory at four lanes (DR-57). Every part runs, and the target fails at the end if any
# part failed. The order is a first choice, to be set again from the stage times and peak memory
# of the first whole run (runs/032).
signoff-acr4: $(ACR4_SRC)/applied
	$(MAKE) --no-print-directory $(ACR4_VARS) gds views
	mkdir -p build/signoff
	status=0; \
	{ signoff run signoff/acr4.toml -j 6 --out build/signoff/acr4 > build/signoff/acr4.log 2>&1; \
	  echo $$? > build/signoff/acr4.status; } & signoff_pid=$$!; \
	$(MAKE) --no-print-directory acr4-power-workloads || { echo "own check failed: acr4 power workloads"; status=1; }; \
	$(MAKE) --no-print-directory acr4-own-checks || status=1; \
	wait $$signoff_pid; \
	[ "$$(cat build/signoff/acr4.status)" = 0 ] || status=1; \
	cat build/signoff/acr4.log; \
	$(MAKE) --no-print-directory acr4-drc-kit || status=1; \
	exit $$status
