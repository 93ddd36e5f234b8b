# The kit's whole DRC deck on the filled GDS with the SRAMs' own layouts, which the sign-off's DRC
# reads as black boxes. The whole die takes about an hour on eight threads.
DRC_KIT_GDS ?= $(STAGE_DIR)/final.gds
DRC_KIT_DIR ?= build/drc_kit
DRC_KIT_THREADS ?= 8
DRC_KIT_RUN = python3 scripts/drc_kit.py --threads $(DRC_KIT_THREADS)
DRC_KIT_DEMO = $(DRC_KIT_DIR)/demo

.PHONY: check-drc-kit check-drc-kit-demo

check-drc-kit:
	$(DRC_KIT_RUN) --gds $(DRC_KIT_GDS) --work $(DRC_KIT_DIR)/run

# The bad inputs: one row's two SRAMs abutted, a GDS cut short, and a table whose klayout dies twice
define drc_kit_expect_failure
	@if $(1) > $(DRC_KIT_DEMO)/$(2).log 2>&1; then echo "$(2): check passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(DRC_KIT_DEMO)/$(2).log || { echo "$(2): failed, but not with '$(3)'"; exit 1; }
	@echo "$(2): failed as expected: $$(grep -m1 '$(3)' $(DRC_KIT_DEMO)/$(2).log)"
endef

# A klayout on PATH that lets table $(1) run and then dies with SIGSEGV, on its first $(2) calls
DRC_KIT_SHIM = $(abspath $(DRC_KIT_DEMO))/shim
drc_kit_crash = PATH=$(DRC_KIT_SHIM):$$PATH KLAYOUT_REAL=$(shell command -v klayout) \
  KLAYOUT_CRASH_TABLE=$(1) KLAYOUT_CRASH_CALLS=$(2) KLAYOUT_CRASH_COUNT=$(abspath $(DRC_KIT_DEMO))/$(3).calls

check-drc-kit-demo:
	mkdir -p $(DRC_KIT_DEMO)
	$(DRC_KIT_RUN) --draw-pair $(DRC_KIT_DEMO)/abutted.gds --gap 0
	$(call drc_kit_expect_failure,$(DRC_KIT_RUN) --gds $(DRC_KIT_DEMO)/abutted.gds --top PAIR \
	  --work $(DRC_KIT_DEMO)/abutted,abutted,^M1.b .*outside the macros .*VIOLATION)
	head -c 600 $(DRC_KIT_DEMO)/abutted.gds > $(DRC_KIT_DEMO)/truncated.gds
	$(call drc_kit_expect_failure,$(DRC_KIT_RUN) --gds $(DRC_KIT_DEMO)/truncated.gds --top PAIR \
	  --work $(DRC_KIT_DEMO)/truncated,truncated,FAIL  drc_kit: the GDS can.t be read)

# crash of the maximal table once, then of the density table twice, on a clean pair
	mkdir -p $(DRC_KIT_SHIM)
	cp scripts/drc_kit_crash.sh $(DRC_KIT_SHIM)/klayout
	rm -f $(DRC_KIT_DEMO)/crash_once.calls $(DRC_KIT_DEMO)/crash_twice.calls
	$(DRC_KIT_RUN) --draw-pair $(DRC_KIT_DEMO)/spaced.gds --gap 3.36 --fill
	$(call drc_kit_crash,sg13g2_maximal,1,crash_once) $(DRC_KIT_RUN) --gds $(DRC_KIT_DEMO)/spaced.gds \
	  --top PAIR --work $(DRC_KIT_DEMO)/crash_once > $(DRC_KIT_DEMO)/crash_once.log 2>&1 \
	  || { tail -n 30 $(DRC_KIT_DEMO)/crash_once.log; echo "crash_once: check failed"; exit 1; }
	@grep -q '^table sg13g2_maximal, retry: exit 0, completed' $(DRC_KIT_DEMO)/crash_once.log \
	  || { echo "crash_once: passed without a retry of sg13g2_maximal"; exit 1; }
	@grep -A3 '^table ' $(DRC_KIT_DEMO)/crash_once.log
	@echo "crash_once: passed on the retry: $$(tail -n 1 $(DRC_KIT_DEMO)/crash_once.log)"
	$(call drc_kit_expect_failure,$(call drc_kit_crash,density,2,crash_twice) $(DRC_KIT_RUN) \
	  --gds $(DRC_KIT_DEMO)/spaced.gds --top PAIR \
	  --work $(DRC_KIT_DEMO)/crash_twice,crash_twice,FAIL  drc_kit: table density crashed twice)
	@grep -A3 '^table ' $(DRC_KIT_DEMO)/crash_twice.log
