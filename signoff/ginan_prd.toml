include = "signoff/ginan_prd.limits.toml"
design = "designs/ginan_prd.json"
patience = 3

[vars]
partition_views = "build/flow/ginan_antenna/routed"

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
lef = "$partition_views/ginan_antenna.lef"
gds = "build/flow/ginan_antenna/final.gds"
lib = { slow = "$partition_views/ginan_antenna_slow.lib", typical = "$partition_views/ginan_antenna_typ.lib", fast = "$partition_views/ginan_antenna_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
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

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_request_sync", "u_ring_node.u_acknowledge_sync", "u_ring_node.u_ready_sync"]
reason = "four-phase register handshake between the ring and the core, and the core-ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_write", "u_ring_node.core_address", "u_ring_node.core_write_data", "u_ring_node.core_answer_data", "u_ring_node.core_answer_error"]
reason = "access fields and answers held stable while the handshake's request or acknowledge is high"

# Ports in the modes that the specification leaves open
[[timing.port]]
name = "ant*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 25.0]
load_ff = 20

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
