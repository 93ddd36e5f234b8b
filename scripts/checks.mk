# Simulation checks of a netlist written from a database: scan shift, four-state outputs after
# reset, memory BIST through the TAP. Icarus only, one thread each.

NETLIST_ODB ?= $(STAGE_DIR)/final.odb
SCAN_CHAIN_LIST ?= $(STAGE_DIR)/scan_chains.txt
CHECKS_DIR = build/checks

.PHONY: netlist-checks netlist-checks-demo scan-shift scan-shift-demo four-state four-state-demo \
  bist-netlist bist-netlist-demo

# The database is not a prerequisite: make would rebuild a stale one, and a missing one must
# fail the check instead.
netlist-checks: scan-shift four-state bist-netlist
netlist-checks-demo: scan-shift-demo four-state-demo bist-netlist-demo

# Detail lines go to the log, failures and the figure line to the screen
define netlist_check
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/$(1) --odb $(NETLIST_ODB) --work $(CHECKS_DIR)/$(2) --lanes $(LANES) $(3) \
	  2>&1 | tee $(CHECKS_DIR)/$(2).log | grep -v '^ok    '
endef

# Each bad input must fail its check with the expected message
DEMO_DIR = $(CHECKS_DIR)/demo
define netlist_expect_failure
	@if $(1) > $(DEMO_DIR)/$(2).log 2>&1; then echo "$(2): check passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(DEMO_DIR)/$(2).log || { echo "$(2): failed without '$(3)', see $(DEMO_DIR)/$(2).log"; exit 1; }
	@echo "$(2): failed as expected: $$(grep -m1 '$(3)' $(DEMO_DIR)/$(2).log)"
endef

FAULT_NETLIST = python3 scripts/netlist_fault.py $(NETLIST_ODB)

# Scan shift
scan-shift:
	$(call netlist_check,scan_shift.py,scan_shift,--chains $(SCAN_CHAIN_LIST) --chain-count $(SCAN_CHAINS))

# The bad inputs: chain 17 cut at its first flop's scan input, and a chain list that is one
# flop out for chain 5
SCAN_CUT_FLOP = $(shell awk '$$1 == 17 { print $$5 }' $(SCAN_CHAIN_LIST))
SCAN_SHIFT_DEMO = python3 scripts/scan_shift.py --lanes $(LANES) --chain-count $(SCAN_CHAINS)
scan-shift-demo:
	@mkdir -p $(DEMO_DIR)
	$(FAULT_NETLIST) $(DEMO_DIR)/scan_cut.v --instance '$(SCAN_CUT_FLOP)' --pin SCD --value 0
	$(call netlist_expect_failure,$(SCAN_SHIFT_DEMO) --netlist $(DEMO_DIR)/scan_cut.v \
	  --chains $(SCAN_CHAIN_LIST) --work $(DEMO_DIR)/scan_cut,scan_cut,FAIL  chain 17)
	awk '$$1 == 5 { $$4 += 1 } { print }' $(SCAN_CHAIN_LIST) > $(DEMO_DIR)/chains_wrong_length.txt
	$(call netlist_expect_failure,$(SCAN_SHIFT_DEMO) --netlist $(DEMO_DIR)/scan_cut_source.v \
	  --chains $(DEMO_DIR)/chains_wrong_length.txt --work $(DEMO_DIR)/wrong_length,wrong_length,FAIL  chain  5)

# Four-state outputs
FOUR_STATE_OPTIONS = --scan-chains $(SCAN_CHAINS) --idcode $(IDCODE)
four-state:
	$(call netlist_check,netlist_four_state.py,four_state,$(FOUR_STATE_OPTIONS))

# The bad inputs: the reset pin of the TDO flop, and then of the PREADY flop, left open
four-state-demo:
	@mkdir -p $(DEMO_DIR)
	$(FAULT_NETLIST) $(DEMO_DIR)/tdo_reset_open.v --instance 'u_tap/tdo$$_DFF_PN0_' --pin RESET_B --value open
	$(call netlist_expect_failure,python3 scripts/netlist_four_state.py --lanes $(LANES) $(FOUR_STATE_OPTIONS) \
	  --netlist $(DEMO_DIR)/tdo_reset_open.v --work $(DEMO_DIR)/tdo_reset_open,tdo_reset_open,FAIL  tap_tdo)
	python3 scripts/netlist_fault.py $(DEMO_DIR)/tdo_reset_open_source.v $(DEMO_DIR)/pready_reset_open.v \
	  --instance 'u_apb/pready$$_DFF_PN0_' --pin RESET_B --value open
	$(call netlist_expect_failure,python3 scripts/netlist_four_state.py --lanes $(LANES) $(FOUR_STATE_OPTIONS) \
	  --netlist $(DEMO_DIR)/pready_reset_open.v --work $(DEMO_DIR)/pready_reset_open,pready_reset_open,FAIL  apb_pready)

# Memory BIST through the TAP
IDCODE ?= 0x10AC5001
BIST_OPTIONS = --scan-chains $(SCAN_CHAINS) --idcode $(IDCODE)
bist-netlist:
	$(call netlist_check,netlist_bist.py,bist_netlist,$(BIST_OPTIONS))

# The bad inputs: the model of lane 1 macro 2 with data bit 13 stuck at 0, then three macros
# of different lanes and positions with bit 31 stuck, the last in macro 1 of the last lane
# (9 at three lanes, 13 at four). Exactly those macros must fail.
BIST_DEMO = python3 scripts/netlist_bist.py --odb $(NETLIST_ODB) --lanes $(LANES) $(BIST_OPTIONS)
BIST_LAST_LANE_MACRO = $(shell echo $$((4 * $(LANES) - 3)))
BIST_STUCK_MACROS = 0,7,$(BIST_LAST_LANE_MACRO)
bist-netlist-demo:
	@mkdir -p $(DEMO_DIR)
	$(call netlist_expect_failure,$(BIST_DEMO) --work $(DEMO_DIR)/stuck_bit --stuck-macros 6 --stuck-bit 13,stuck_bit,failing macros: 6$$)
	$(call netlist_expect_failure,$(BIST_DEMO) --work $(DEMO_DIR)/stuck_bits --stuck-macros $(BIST_STUCK_MACROS) --stuck-bit 31,stuck_bits,failing macros: 0 7 $(BIST_LAST_LANE_MACRO)$$)
