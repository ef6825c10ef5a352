# Hogfish-SHP sign-off configuration
include = "signoff/hogfish.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/phys/synth/synth.v"
def = "build/phys/final/final.def"
gds = "build/phys/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hogfish_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hogfish_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hogfish_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hogfish_mbist.sdc"]

# Macros from the kit
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is inserted in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and stitched by placement"

# Scan pins outside shift mode carry the notification interface's budget, since
# the tester drives them from the same side as the buffer manager
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
