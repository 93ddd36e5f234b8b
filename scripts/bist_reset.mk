# Core reset against the end of a memory BIST run, at the RTL with every macro failing

BIST_RESET_DIR = $(CHECKS_DIR)/bist_reset
BIST_RESET = python3 scripts/bist_reset.py
BIST_RESET_THREE = --lanes 3 --scan-chains 40 --idcode 0x10AC5001
BIST_RESET_FOUR = --lanes 4 --scan-chains 52 --idcode 0x10AC4001

.PHONY: bist-reset bist-reset-demo bist-reset-lanes3 bist-reset-lanes4 bist-reset-demo-lanes3 bist-reset-demo-lanes4

bist-reset: bist-reset-lanes3 bist-reset-lanes4
bist-reset-demo: bist-reset-demo-lanes3 bist-reset-demo-lanes4

# Mended sources
define bist_reset_check
	@mkdir -p $(BIST_RESET_DIR)
	$(BIST_RESET) --rtl $(1) $(2) --work $(BIST_RESET_DIR)/$(3) 2>&1 | tee $(BIST_RESET_DIR)/$(3).log
endef

bist-reset-lanes3: build/src/applied
	$(call bist_reset_check,build/src/rtl,$(BIST_RESET_THREE),lanes3)

bist-reset-lanes4: build/acr4/src/applied
	$(call bist_reset_check,build/acr4/src/rtl,$(BIST_RESET_FOUR),lanes4)

# Sources before the mend: the three reset cases after done reached the TAP must fail, while the
# run itself and the reset before it still pass, so that the failure is the one we mean
BIST_RESET_EXPECTED = 'ok    no_reset' 'ok    early' 'FAIL  first_edge' 'FAIL  second_edge' 'FAIL  tck_stopped'
define bist_reset_expect_failure
	@mkdir -p $(BIST_RESET_DIR)
	@if $(BIST_RESET) --rtl $(1) $(2) --work $(BIST_RESET_DIR)/$(3) > $(BIST_RESET_DIR)/$(3).log 2>&1; then \
	  echo "$(3): check passed the sources before the mend"; exit 1; fi
	@for line in $(BIST_RESET_EXPECTED); do \
	  grep -q "^$$line" $(BIST_RESET_DIR)/$(3).log || { echo "$(3): no '$$line', see $(BIST_RESET_DIR)/$(3).log"; exit 1; }; \
	done
	@echo "$(3): failed as expected:"; grep '^FAIL  ' $(BIST_RESET_DIR)/$(3).log
endef

bist-reset-demo-lanes3: build/eco1/src/applied
	$(call bist_reset_expect_failure,build/eco1/src/rtl,$(BIST_RESET_THREE),unmended3)

bist-reset-demo-lanes4: build/unmended4/src/applied
	$(call bist_reset_expect_failure,build/unmended4/src/rtl,$(BIST_RESET_FOUR),unmended4)
