include = "signoff/hsb_head.limits.toml"
design = "designs/hsb_head.json"

[files]
synth = "build/flow/hsb_head/results/ihp-sg13g2/hsb_head/base/1_2_yosys.v"
odb = "build/flow/hsb_head/results/ihp-sg13g2/hsb_head/base/6_final.odb"
gds = "build/flow/hsb_head/results/ihp-sg13g2/hsb_head/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/hsb_head_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/hsb_head_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched after global placement"

# PORT BUDGETS
# Derived in the budgets note: top flop to partition flop, partition flop to top flop,
# and partition to partition through top wires with the fast corner's hold budget.
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 6.845]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 6.845]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hd_*"
modes = ["func"]
input_ns = [0.0, 6.845]
output_ns = [0.0, 6.845]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "slot_ready"
modes = ["func"]
output_ns = [0.0, 6.845]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [-0.40, 6.195]
output_ns = [0.0, 6.845]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [-0.40, 6.195]
output_ns = [0.0, 6.845]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.40, 6.195]
output_ns = [0.0, 6.845]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [-0.60, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.845]
output_ns = [0.0, 6.845]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# The neighbor-link overflow, tag mismatch and seam counters can only be provoked at the
# partition's own ports.
[[extra_bench]]
top = "hsb_head_tb"
files = ["tb/hsb_head_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+head=0", "+head=1", "+head=3"]
