include = "signoff/ginan_antenna.limits.toml"
design = "designs/ginan_antenna.json"

[files]
synth = "build/synth/ginan_antenna/synth.v"
def = "build/flow/ginan_antenna/final.def"
gds = "build/flow/ginan_antenna/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ginan_antenna_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ginan_antenna_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held constant in every mode"

# Partition port budgets, derived in the specification (Partition port budgets)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20
