# Release 1.3's mends (eco/mend) are shown by tests that fail on the sources before them: ECO 1's
# sources at three lanes, and the same with the derivative's top patch at four
UNMENDED4_DIR = build/unmended4
UNMENDED4_SRC = $(UNMENDED4_DIR)/src

$(UNMENDED4_SRC)/applied: $(ECO1_SRC)/applied eco/acr4/top.patch
	rm -rf $(UNMENDED4_SRC)
	mkdir -p $(UNMENDED4_SRC)
	cp -r $(ECO1_SRC)/rtl $(UNMENDED4_SRC)/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(UNMENDED4_SRC) < eco/acr4/top.patch
	touch $@

# Comb sign step at the rail: the bench's regs run built alone on the sources before the mend must
# fail on W1, at three and four lanes. The kit's macro models and the clock gate's model stand in
# for the cells, as in the netlist checks.
COMB_RAIL_DIR = build/checks/comb_rail
SRAM_MODELS = $(SRAM_DIR)/verilog/$(SRAM_NAME).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
COMB_RAIL_FILES = $(addprefix rtl/,$(notdir $(sort $(wildcard rtl/acr_*.sv))))
COMB_RAIL_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --top-module acr_tb

# $(1) sources with the RTL, $(2) sources with the bench, $(3) name, $(4) defines
define comb_rail_expect_failure
	@mkdir -p $(COMB_RAIL_DIR)/$(3)
	$(COMB_RAIL_VERILATOR) $(4) --Mdir $(COMB_RAIL_DIR)/$(3)/obj $(SRAM_MODELS) tb/netlist_slgcp.sv \
	  $(1)/rtl/acr_sine_pkg.sv $(filter-out %acr_sine_pkg.sv,$(addprefix $(1)/,$(COMB_RAIL_FILES))) \
	  $(2)/tb/acr_tb.sv > $(COMB_RAIL_DIR)/$(3)/build.log 2>&1 || { tail -n 20 $(COMB_RAIL_DIR)/$(3)/build.log; exit 1; }
	@if $(COMB_RAIL_DIR)/$(3)/obj/Vacr_tb +test=regs +period_ns=8.4796 > $(COMB_RAIL_DIR)/$(3)/run.log 2>&1 \
	  && grep -q '^BENCH PASS' $(COMB_RAIL_DIR)/$(3)/run.log; then \
	  echo "$(3): bench passed the sources before the mend"; exit 1; fi
	@grep -q 'lane 0 W1 after a tap at the rail' $(COMB_RAIL_DIR)/$(3)/run.log \
	  || { echo "$(3): failed without the W1 check, see $(COMB_RAIL_DIR)/$(3)/run.log"; exit 1; }
	@echo "$(3): failed as expected:"; grep 'W1 after a tap at the rail' $(COMB_RAIL_DIR)/$(3)/run.log
endef

.PHONY: comb-rail-demo comb-rail-demo-lanes3 comb-rail-demo-lanes4
comb-rail-demo: comb-rail-demo-lanes3 comb-rail-demo-lanes4

comb-rail-demo-lanes3: $(ECO1_SRC)/applied
	$(call comb_rail_expect_failure,$(ECO1_SRC),$(ECO1_SRC),unmended3,)

comb-rail-demo-lanes4: $(UNMENDED4_SRC)/applied $(ACR4_SRC)/applied
	$(call comb_rail_expect_failure,$(UNMENDED4_SRC),$(ACR4_SRC),unmended4,-DACR_LANES=4 -DACR_SCAN_CHAINS=52 "-DACR_IDCODE=32'h10AC_4001")
