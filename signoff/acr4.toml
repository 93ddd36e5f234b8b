# gmunden-acr four-lane derivative: ECO 1's sources at LANES = 4 (make acr4-src), flat, one level
include = "signoff/acr4.limits.toml"
design = "designs/acr4.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/acr/lanes4/1_2_yosys.v"
odb = "build/acr/lanes4/final.odb"
gds = "build/acr/lanes4/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# Request and acknowledge of the APB bridge, BIST start and done
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_bist.done", "u_bridge.ack", "u_tap.bist_request"]
reason = "four-phase request and acknowledge levels, each through a two-flop acr_sync"

# The core reset releases the pclk and tck sides' core-ready status only through their synchronizers
[[crossing]]
scheme = "reset"
from = ["u_rst_core.sync_stage2"]
reason = "the core reset reaches the APB slave and the TAP only through their core-ready synchronizers, which the raw rst_n clears at once and each side reads after two edges of its own clock"

# Data held stable while a synchronized request or acknowledge takes it
[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
to = ["u_bridge.addr", "u_bridge.bus_wdata", "u_bridge.bus_write"]
reason = "held by the APB slave from the request until the acknowledge, taken on the synchronized request edge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_rdata", "u_bridge.ack_err"]
to = ["u_apb.prdata_q", "u_apb.pslverr_q"]
reason = "held by the bridge while its acknowledge is high, taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bist.fail"]
to = ["u_tap.result"]
reason = "fail bits held while done is high, taken into the TAP result on the synchronized done only while the TAP's core-ready status is high; a core reset, which clears done and the fail bits, clears that status at once through the raw rst_n"

# APB word addresses: the two low address bits select no register
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, and the interface specification (Ports) ignores address bits 1:0"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func", "bist"]
reason = "outside resets, asserted asynchronously and released through acr_reset_sync"

# Power on full-load traffic, the higher of the two workloads at three lanes
# (scripts/power_workloads.py), in the four-lane bench's window: every line delay is read from
# 72.50 us, and the last reads fall from 288.37 us on. The taps are the centres of the six
# TopMetal1 pins of each rail that flow/pdn.tcl draws at the north and south edges
# (build/acr/lanes4/2_floorplan.odb), VDD and VSS 16 um apart round 1/6, 1/2 and 5/6 of the
# 1987.20 um die width
[power]
workload = "test=workload"
mode = "func"
from_ns = 74000
to_ns = 288000
# The check weights the SRAM clock-pin energy by independent enable duties, so the access energy
# that this leaves out at full load is added to every macro (runs/013)
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.5257
sources.VDD = [
  ["TopMetal1", 323.2, 9.12],
  ["TopMetal1", 985.6, 9.12],
  ["TopMetal1", 1648.0, 15.37],
  ["TopMetal1", 323.2, 2772.96],
  ["TopMetal1", 985.6, 2772.96],
  ["TopMetal1", 1648.0, 2763.04]
]
sources.VSS = [
  ["TopMetal1", 339.2, 3.12],
  ["TopMetal1", 1001.6, 3.12],
  ["TopMetal1", 1664.0, 3.12],
  ["TopMetal1", 339.2, 2778.96],
  ["TopMetal1", 1001.6, 2778.96],
  ["TopMetal1", 1664.0, 2778.96]
]
