# gmunden-acr ECO 1: STATUS.LOST_k in metal only on the spares of release 1.1
# Release 1.2's ECO level. Release 1.3 (level acr) has LOST_k in logic, so this level, its make
# targets and its scripts run only at commit c8c7551 (README).
include = "signoff/acr_eco1.limits.toml"
design = "designs/acr_eco1.json"
patience = 4

[files]
synth = "build/eco1/orfs/results/ihp-sg13g2/acr/lanes3/1_2_yosys.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

# Release 1.1's final database is the start. The change joins spares in metal: Metal1 to Metal5
# and Via1 to Via4 change, the layers listed here keep every wire, via and fill shape, and the
# base layers keep every cell, the joined spares among them, in its place.
[frozen]
start = "build/acr/lanes3/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "ECO 1 is a metal-only change on release 1.1's spares; the masks of Metal1 to Metal5 and Via1 to Via4 change"

# No cell added, removed, moved or resized: the change is in metal only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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

# The core reset releases the pclk side's core-ready status only through its synchronizer
[[crossing]]
scheme = "reset"
from = ["u_rst_core.sync_stage2"]
reason = "the core reset clears the core-ready synchronizer of the APB slave, which the slave reads after two pclk edges"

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
reason = "fail bits held while done is high, taken into the TAP result on the synchronized done; in release 1.2 a core reset clears them while done may still be in the TAP's synchronizer, so a run can read as a pass (release 1.3 mends this at level acr)"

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

# Power on full-load traffic, the higher of the two workloads (scripts/power_workloads.py), fed at the
# six TopMetal1 pins of each rail
[power]
workload = "test=workload"
mode = "func"
from_ns = 72000
to_ns = 286000
# The check weights the SRAM clock-pin energy by independent enable duties, so the access energy
# that this leaves out at full load is added to every macro (runs/013)
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.5257
sources.VDD = [
  ["TopMetal1", 277.76, 9.12],
  ["TopMetal1", 849.28, 15.37],
  ["TopMetal1", 1420.8, 15.37],
  ["TopMetal1", 277.76, 2391.18],
  ["TopMetal1", 849.28, 2381.26],
  ["TopMetal1", 1420.8, 2381.26]
]
sources.VSS = [
  ["TopMetal1", 293.76, 3.12],
  ["TopMetal1", 865.28, 3.12],
  ["TopMetal1", 1436.8, 3.12],
  ["TopMetal1", 293.76, 2397.18],
  ["TopMetal1", 865.28, 2397.18],
  ["TopMetal1", 1436.8, 2397.18]
]
