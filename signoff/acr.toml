# gmunden-acr, flat block, one sign-off level
include = "signoff/acr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/orfs/results/ihp-sg13g2/acr/lanes3/1_2_yosys.v"
odb = "build/acr/lanes3/final.odb"
gds = "build/acr/lanes3/final.gds"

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

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func", "bist"]
reason = "outside resets, asserted asynchronously and released through acr_reset_sync"
