include = "signoff/hsb_head.limits.toml"
design = "designs/hsb_head.json"

# The routed database is closed by an ECO stage, whose sign-off extraction of the base
# variant comes from this file with -D variant=base.
[vars]
variant = "eco"

[files]
synth = "build/flow/hsb_head/results/ihp-sg13g2/hsb_head/base/1_2_yosys.v"
odb = "build/flow/hsb_head/results/ihp-sg13g2/hsb_head/$variant/6_final.odb"
gds = "build/flow/hsb_head/results/ihp-sg13g2/hsb_head/$variant/6_final.gds"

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
# Derived in the budgets note: top flop to partition flop, partition flop to top flop, and
# partition to partition through top wires. One entry holds every corner, so the minimum
# delays of the links and chains are the fast corner's, the least negative. The constraints
# give the slow and typical corners their own, more negative ones.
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
name = ["west_*", "east_*", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["func"]
input_ns = [-0.30, 6.195]
output_ns = [0.0, 6.845]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chain 3 holds the ring flops, so its ports take the ring budget on ring_clk.
[[timing.port]]
name = ["ring_*", "scan_in[3]", "scan_out[3]"]
modes = ["func"]
input_ns = [-0.35, 25.0]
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
name = ["west_*", "east_*", "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out[0]", "scan_out[1]", "scan_out[2]"]
modes = ["shift"]
input_ns = [-0.30, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ring_*", "scan_in[3]", "scan_out[3]"]
modes = ["shift"]
input_ns = [-0.35, 16.0]
output_ns = [0.0, 16.0]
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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["row_seed[27]"]
reason = "the hash reads seed bits 31:28, 23:16 and 7:0 after the xorshift steps, and bit 27 reaches none of them"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_ring_node.core_ready"]
reason = "request and acknowledge of the ring node's handshake, and the core's ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_wdata"]
to = ["u_ring_node.access_write", "u_ring_node.access_addr", "u_ring_node.access_wdata"]
gated_by = ["u_ring_node.u_request_sync.q"]
reason = "the request registers hold still while the request is high, and the core copies them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.core_rdata", "u_ring_node.core_error"]
to = ["u_ring_node.data_register", "u_ring_node.error_flag"]
gated_by = ["u_ring_node.u_acknowledge_sync.q"]
reason = "the core's result holds still while the acknowledge is high, and the node takes it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.second_stage"]
to = ["u_ring_node.core_down", "u_ring_node.u_core_ready_sync.first_stage", "u_ring_node.u_core_ready_sync.q"]
reason = "the core reset sets the core-down flag at once, and the flag clears only through the core-ready synchronizer behind it"

# The core reset also clears the request flop, which is no synchronizer stage. It leaves reset
# together with the core-down flag, and the flag holds the request's next state at 0 for at
# least two ring cycles after that, so the release cannot catch it changing.
[[crossing]]
scheme = "other"
from = ["u_core_reset.second_stage"]
to = ["u_ring_node.request"]
reason = "the core reset clears the ring node's request while the core-down flag, set by the same reset, holds its next state at 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "raw core reset into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage"]
modes = ["func"]
reason = "raw ring reset into its two-flop reset synchronizer"

[[crossing]]
scheme = "static"
from = ["head_id"]
reason = "tied to a constant for each instance at the top, so it never changes while the partition runs"
