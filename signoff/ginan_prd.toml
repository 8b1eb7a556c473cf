include = "signoff/ginan_prd.limits.toml"
design = "designs/ginan_prd.json"
patience = 3

[files]
synth = "build/synth/ginan_prd/synth.v"
def = "build/flow/ginan_prd/final.def"
gds = "build/flow/ginan_prd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ginan_prd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ginan_prd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "ginan_antenna"
lef = "build/flow/ginan_antenna/ginan_antenna.lef"
gds = "build/flow/ginan_antenna/final.gds"
lib = { slow = "build/flow/ginan_antenna/ginan_antenna_slow.lib", typical = "build/flow/ginan_antenna/ginan_antenna_typ.lib", fast = "build/flow/ginan_antenna/ginan_antenna_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released by its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released by its own synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held constant in every mode"
