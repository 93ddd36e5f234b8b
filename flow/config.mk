# gmunden-acr flow settings, read by ORFS for synthesis and by our OpenROAD stages

ACR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = acr_top
export DESIGN_NICKNAME = acr
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)

LANES ?= 3
SCAN_CHAINS ?= 40
export LANES SCAN_CHAINS
export FLOW_VARIANT = lanes$(LANES)
# Thread count pinned to the one release 1.1 was built at (run 023): the placer, the tree builder
# and the routers give the same database again only at the same count
export NUM_CORES ?= 12

# Kit views
SRAM_NAME = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_NAME
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
# Repair buffers start at sg13g2_buf_2: chains of sg13g2_buf_1 driving 100 to 200 fF took about 1 ns
# a stage at the slow corner (runs/012)
export PNR_DONT_USE = $(DONT_USE_CELLS) sg13g2_buf_1

# Synthesis
# The block's sources are the copy that make src writes: the locked rtl/ with the patches of ECO 1
# and of the mends applied
RTL_FILES ?= $(addprefix $(ACR_ROOT)/build/src/rtl/,$(notdir $(sort $(wildcard $(ACR_ROOT)/rtl/acr_*.sv))))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES $(LANES) SCAN_CHAINS $(SCAN_CHAINS)
export SDC_FILE = $(ACR_ROOT)/constraints/acr.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8479.6
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export CLOCK_GATE_CELL = sg13g2_slgcp_1

# Floorplan
export CORE_UTILIZATION_TARGET = 53
export DIE_ASPECT = 1.4
export CORE_MARGIN_TARGET = 30
export MACRO_HALO = 10
export LANE_ROW_GAP = 20
export MIN_CHANNEL = 150
# The two SRAMs of a row stand seven sites apart. Abutted, the kit's layouts leave 0.12 um between
# their edge Metal1 (M1.b 0.18 um), and one site apart their edge NWell fails NW.b (0.62 um). Two
# sites clear the kit's deck with the macros' layouts, but the sign-off's DRC sees each macro's
# NWell and nBuLay, which reach its outline, as a net of its own, and NBL.c asks 3.2 um of PWell
# between nBuLay regions, so the gap is 3.36 um.
export SRAM_PAIR_GAP = 3.36
# Four lanes: sized from the trial's placed design (runs/032), where the estimate above left it at
# 54.1% against the 53% target, a point over (DR-61)
ifeq ($(LANES),4)
export PLACED_AREA_UM2 = 2773476
# The front-end sample registers stand at their channel's west mouth (flow/global_place.tcl)
export FE_REGISTERS_AT_CHANNEL = 1
# Global route repairs before it routes the repaired nets again (flow/global_route.tcl)
export GRT_REPAIR_INCREMENTAL = 0
# Metal3 keeps 10% more of its tracks, and the repair's reroutes may leave a global cell over
# until the stage's last route, which must end without overflow (runs/032)
export GRT_METAL3_ADJUSTMENT = 0.45
export GRT_ALLOW_CONGESTION = 1
endif
export SCAN_CELL_FAMILY = sg13g2_sdfrbp

# Power grid, derived in runs/004-power-grid.rst
export PDN_RING_WIDTH = 10
export PDN_TM1_WIDTH = 10
export PDN_TM1_PITCH_TARGET = 75
export PDN_M5_WIDTH = 4
export PDN_M5_PITCH = 50
export PDN_MACRO_M5_WIDTH = 3
export PDN_MACRO_M5_PITCH = 20

# Scan stitching
export SCAN_MAX_LENGTH = 300

# Placement
FLOW_SDC ?= $(ACR_ROOT)/constraints/func.sdc
export FLOW_SDC
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SETUP_SLACK_MARGIN = 0.0
# Global route reads setup about 0.6 ns worse than the placement estimate, so placement and the tree
# repair with a margin, and global route repairs again on its own parasitics
export EARLY_SETUP_MARGIN = 0.25
export GRT_SETUP_MARGIN = 0.05
# Long nets get repeaters near the resizer's optimum spacing (1,435 um for its buffer at the slow
# corner), since the placement estimate read the BIST fail bits' 1 mm nets a quarter low (runs/012)
export MAX_WIRE_LENGTH = 1400
# Routed, the BIST fail bits' 860 to 960 um nets read 0.28 to 0.36 fF a um against the estimate's
# 0.17, up to 351.7 fF on a 300 fF flop output (runs/014). At 0.36 fF a um a 1x output reaches its
# limit near 800 um, so global route repairs with repeaters from there on.
export GRT_MAX_WIRE_LENGTH = 800

# Spares
export SPARE_PITCH = 140

# Clock trees
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 200
export CTS_ROOT_BUF = sg13g2_buf_16
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# Repair after the tree, with a hold margin for the difference between the flow's and sign-off's parasitics
export HOLD_SLACK_MARGIN = 0.1
# Extra hold margin of the output ports in the ECO, for the views' per-corner reference register
export PORT_HOLD_MARGIN = 0.15

# Timing ECO on the routed database
export ECO_REPAIR ?= 1

# Routing, decap and fill. Decap is placed before detailed routing and fill after it;
# FILL_CELLS holds no decap.
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
