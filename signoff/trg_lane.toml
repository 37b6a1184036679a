include = "signoff/trg_lane.limits.toml"
design = "designs/trg_lane.json"

# The layout's last stage; -D stage=3_place judges the placed partition while work goes on.
[vars]
stage = "6_final"

[files]
synth = "build/synth/trg_lane/trg_lane.v"
def = "build/trg_lane/$stage.def"
gds = "build/trg_lane/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trg_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_lane.shift.sdc"]

# PORT BUDGETS
# Shares of the flat paths through the top, derived in the floorplan notes. Shift keeps the functional budgets.
[[timing.port]]
name = "*_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "lane_sym*"
input_ns = [0.030, 0.460]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "dsk_read"
input_ns = [0.030, 0.600]

[[timing.port]]
name = "dsk_readable"
output_ns = [0.0, 0.740]
load_ff = 4

[[timing.port]]
name = "dsk_mark"
output_ns = [0.0, 0.740]
load_ff = 4

[[timing.port]]
name = "dsk_mode*"
input_ns = [0.030, 0.600]

[[timing.port]]
name = "flit_*"
output_ns = [0.0, 0.600]
load_ff = 4

[[timing.port]]
name = "synd_*"
output_ns = [0.0, 0.600]
load_ff = 4

[[timing.port]]
name = "crc_*"
output_ns = [0.0, 0.600]
load_ff = 4

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.600]
load_ff = 4

[[timing.port]]
name = "ring_in_*"
input_ns = [0.030, 2.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 2.0]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.030, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.030, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# CLOCK TREE
# The skew schedule of the partition flow lists the group, its path and its measured offset.
[[timing.offset]]
name = ["u_decode.symbol_q*"]
reason = "the lane capture flops hang on three buffers behind lane_clk, about 65 ps ahead of the balanced tree at SS, so that the lane symbols' 30 ps minimum input delay, counted from the clock pin, needs less hold padding on its 64 bits"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.acknowledge_q", "u_cfg.hold_q", "u_cfg.loaded_q", "u_cfg.request_q", "u_eb.overflow_toggle_q", "u_eb.read_code_q", "u_eb.write_code_q", "u_os_strip.aligned_q"]
reason = "Gray pointers of the elastic buffer, the overflow, commit and acknowledge toggles and the aligned flag, each into a trg_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "lane_rst_n", "ring_in_rst_n", "u_ring_node.u_reset_sync.rst_n_sync"]
reason = "every reset enters trg_reset_sync (asynchronous assertion, synchronous release); the ring node's synchronized reset reaches the lane domain through a trg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_eb.g_entry[*].word_q"]
to = ["u_eb.flit_data", "u_eb.flit_sof", "u_eb.mark_q", "u_eb.mark_shown_q"]
reason = "an entry is read only once the synchronized write pointer shows it written, and is not written again before the synchronized read pointer frees it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.staging_q"]
to = ["u_cfg.shadow_q"]
reason = "the staging register is held while the node is busy, and the lane loads it only on the synchronized commit request"

[[crossing]]
scheme = "static"
from = ["lane_index"]
reason = "tied at the top and never changes while a clock runs"
