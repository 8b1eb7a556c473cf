# Release 1.3.1 only: this configuration runs at commit 96ea460 and is outside the build
include = "signoff/ginan_prd_eco2.limits.toml"
design = "designs/ginan_prd_eco2.json"
patience = 3

[vars]
partition_views = "build/flow/ginan_antenna/routed"

# The patched RTL's netlist is the reference for the equivalence check
[files]
synth = "build/eco2/synth/ginan_prd/synth.v"
def = "build/flow/ginan_prd_eco2/final.def"
gds = "build/flow/ginan_prd_eco2/final.gds"

# Release 1.3's routed top, rebuilt by make and checked against its checksum, is the start. The ECO rewires spare
# cells of one group and reroutes the nets that they join on Metal1 to Metal5, so every cell, place, filler, port,
# pin, the outline and the top two metals stay as they were.
[frozen]
start = "build/flow/ginan_prd/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_g12_flop0"]
reason = "the spare flop that holds the refused-arm flag is the clock tree's one new sink, on a leaf of the scheduler's counter clock"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Five new nets from the spares' outputs, seven nets that the spares tap or that lose a load (the arm, running,
# accepted arm, counter clock leaf, core reset, scan enable and end_word[38]), the scan link that now feeds the
# spare flop, and the group's two ties that the used spares leave (the ECO's run record)
[[goal]]
figure = "nets_rerouted"
max = 15

# Release 1.2 power recovery: 5% under release 1.1's 301.94 mW at full load, on the same workload run
[[goal]]
figure = "power_mw"
max = 286.8

[[mode]]
name = "func"
sdc = ["constraints/ginan_prd_eco2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ginan_prd_eco2_shift.sdc"]

# The flat top holds some 180,000 cells on 7.4 mm2, where the kit's extra rules take over an hour. They are left
# out as at a release; the partition's own runs include them.
[decks]
extra_rules = false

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
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_ready"]
reason = "four-phase register handshake between the ring and the core, and the core-ready flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_write", "u_ring_node.core_address", "u_ring_node.core_write_data", "u_ring_node.core_answer_data", "u_ring_node.core_answer_error"]
reason = "access fields and answers held stable while the handshake's request or acknowledge is high"

# The ECO may take the load that release 1.3 left free on a net, up to the cells' own limit
[timing]
max_fanout = 8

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

# Coverage
[[coverage.exclude]]
module = "prd_root_sine_table"
text = [
  "9'd1: value = 11'd13;", "9'd3: value = 11'd38;", "9'd5: value = 11'd63;", "9'd8: value = 11'd100;",
  "9'd10: value = 11'd126;", "9'd12: value = 11'd151;", "9'd14: value = 11'd176;", "9'd16: value = 11'd201;",
  "9'd19: value = 11'd238;", "9'd21: value = 11'd263;", "9'd23: value = 11'd288;", "9'd25: value = 11'd313;",
  "9'd27: value = 11'd338;", "9'd30: value = 11'd375;", "9'd32: value = 11'd399;", "9'd34: value = 11'd424;",
  "9'd36: value = 11'd449;", "9'd38: value = 11'd473;", "9'd43: value = 11'd534;", "9'd45: value = 11'd558;",
  "9'd47: value = 11'd582;", "9'd49: value = 11'd606;", "9'd51: value = 11'd630;", "9'd54: value = 11'd666;",
  "9'd56: value = 11'd690;", "9'd58: value = 11'd713;", "9'd60: value = 11'd737;", "9'd62: value = 11'd760;",
  "9'd65: value = 11'd795;", "9'd67: value = 11'd818;", "9'd69: value = 11'd841;", "9'd71: value = 11'd864;",
  "9'd73: value = 11'd887;", "9'd78: value = 11'd943;", "9'd80: value = 11'd965;", "9'd82: value = 11'd987;",
  "9'd84: value = 11'd1009;", "9'd86: value = 11'd1031;", "9'd89: value = 11'd1063;", "9'd91: value = 11'd1085;",
  "9'd93: value = 11'd1106;", "9'd95: value = 11'd1127;", "9'd97: value = 11'd1148;", "9'd100: value = 11'd1179;",
  "9'd102: value = 11'd1199;", "9'd104: value = 11'd1219;", "9'd106: value = 11'd1239;", "9'd108: value = 11'd1259;",
  "9'd113: value = 11'd1308;", "9'd115: value = 11'd1328;", "9'd117: value = 11'd1347;", "9'd119: value = 11'd1365;",
  "9'd121: value = 11'd1384;", "9'd124: value = 11'd1411;", "9'd126: value = 11'd1430;", "9'd128: value = 11'd1447;",
  "9'd130: value = 11'd1465;", "9'd132: value = 11'd1483;", "9'd135: value = 11'd1508;", "9'd137: value = 11'd1525;",
  "9'd139: value = 11'd1542;", "9'd141: value = 11'd1558;", "9'd143: value = 11'd1574;", "9'd148: value = 11'd1614;",
  "9'd150: value = 11'd1629;", "9'd152: value = 11'd1644;", "9'd154: value = 11'd1659;", "9'd156: value = 11'd1674;",
  "9'd159: value = 11'd1695;", "9'd161: value = 11'd1709;", "9'd163: value = 11'd1723;", "9'd165: value = 11'd1736;",
  "9'd167: value = 11'd1749;", "9'd170: value = 11'd1769;", "9'd172: value = 11'd1781;", "9'd174: value = 11'd1793;",
  "9'd176: value = 11'd1805;", "9'd178: value = 11'd1817;", "9'd183: value = 11'd1845;", "9'd185: value = 11'd1856;",
  "9'd187: value = 11'd1866;", "9'd189: value = 11'd1876;", "9'd191: value = 11'd1886;", "9'd194: value = 11'd1901;",
  "9'd196: value = 11'd1910;", "9'd198: value = 11'd1919;", "9'd200: value = 11'd1927;", "9'd202: value = 11'd1936;",
  "9'd205: value = 11'd1948;", "9'd207: value = 11'd1955;", "9'd209: value = 11'd1962;", "9'd211: value = 11'd1969;",
  "9'd213: value = 11'd1976;", "9'd218: value = 11'd1992;", "9'd220: value = 11'd1997;", "9'd222: value = 11'd2003;",
  "9'd224: value = 11'd2008;", "9'd226: value = 11'd2012;", "9'd229: value = 11'd2019;", "9'd231: value = 11'd2023;",
  "9'd233: value = 11'd2027;", "9'd235: value = 11'd2030;", "9'd237: value = 11'd2033;", "9'd240: value = 11'd2037;",
  "9'd242: value = 11'd2039;", "9'd244: value = 11'd2041;", "9'd246: value = 11'd2043;", "9'd248: value = 11'd2045;",
  "9'd251: value = 11'd2046;", "9'd253: value = 11'd2047;", "9'd255: value = 11'd2047;", "default: value = 11'd0;"
]
reason = "the 139 phases m(k) of the root circle, and the quarter-turn offsets of their cosines, use only 146 of the 257 table indices, and the 9-bit index never exceeds 256"

[[coverage.exclude]]
module = "prd_ifft_twiddle_table"
text = ["default: value = 15'd0;"]
reason = "the 7-bit index is folded to the quarter wave, 0 to 64, before the table"

[[coverage.exclude]]
module = "prd_peak_finder"
text = ["if (kept_count == 3'(i)) begin"]
reason = "with one peak per window the only slot is 0, and an insert while one peak is kept takes the full branch"

[[coverage.exclude]]
module = "prd_power_noise"
text = ["assign clipped_power = scaled_power[24] ? POWER_MAX : scaled_power[23:0];"]
reason = "transform outputs stay below 25,200 in magnitude, so a bin power stays below 9.93e6, under the 24-bit limit"

# End reports that the patched testbench checks with the flag set, in its end-window runs
[[goal]]
figure = "bench_arm_refused_reports"
min = 12

# Release 1.3's RTL against the patched testbench, which must fail it
[[fault]]
name = "release_1_3_rtl"
build = "make eco2-fault-release-1-3"
fails = "bench"
