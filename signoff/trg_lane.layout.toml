# The partition's layout and the checks that both speed grades share: the files, the partition testbench, the power
# sources, the budgets that do not follow the core period, the clock offsets, scan and the crossings. Each grade's
# file includes it with that grade's limits.

# The layout's last stage; -D stage=3_place judges the placed partition while work goes on.
[vars]
stage = "6_final"

[files]
synth = "build/synth/trg_lane/trg_lane.v"
def = "build/trg_lane/$stage.def"
gds = "build/trg_lane/6_final.gds"

# PARTITION TESTBENCH
# The partition alone on one lane's words, for what the top leaves unseen or flushes away: stat_overflow, the
# partial sums between strobes, stat_aligned and an empty buffer while the lane hunts.
[[extra_bench]]
top = "trg_lane_tb"
files = ["tb/trg_lane_tb.sv"]
plusargs = ["+test=lane_unit"]

# Feed points where the top's via stacks from its M8 straps land on the partition's M5 supply pins, so that the drop
# along those pins is counted at this level and the top's at its own. The top's grid stage writes them from the stacks
# over the first partition (lane_power_sources.toml beside its database), in the partition's coordinates.
[power]
sources.VDD = [["M5", 1.272, 4.230], ["M5", 1.272, 10.230], ["M5", 1.272, 16.230], ["M5", 1.272, 22.230], ["M5", 1.272, 28.230], ["M5", 1.272, 34.230], ["M5", 1.272, 40.230], ["M5", 1.272, 46.230], ["M5", 1.272, 52.230], ["M5", 1.272, 58.230], ["M5", 1.272, 64.230], ["M5", 1.272, 70.230], ["M5", 1.272, 76.230], ["M5", 5.592, 4.230], ["M5", 5.592, 10.230], ["M5", 5.592, 16.230], ["M5", 5.592, 22.230], ["M5", 5.592, 28.230], ["M5", 5.592, 34.230], ["M5", 5.592, 40.230], ["M5", 5.592, 46.230], ["M5", 5.592, 52.230], ["M5", 5.592, 58.230], ["M5", 5.592, 64.230], ["M5", 5.592, 70.230], ["M5", 5.592, 76.230], ["M5", 9.912, 4.230], ["M5", 9.912, 10.230], ["M5", 9.912, 16.230], ["M5", 9.912, 22.230], ["M5", 9.912, 28.230], ["M5", 9.912, 34.230], ["M5", 9.912, 40.230], ["M5", 9.912, 46.230], ["M5", 9.912, 52.230], ["M5", 9.912, 58.230], ["M5", 9.912, 64.230], ["M5", 9.912, 70.230], ["M5", 9.912, 76.230], ["M5", 14.232, 4.230], ["M5", 14.232, 10.230], ["M5", 14.232, 16.230], ["M5", 14.232, 22.230], ["M5", 14.232, 28.230], ["M5", 14.232, 34.230], ["M5", 14.232, 40.230], ["M5", 14.232, 46.230], ["M5", 14.232, 52.230], ["M5", 14.232, 58.230], ["M5", 14.232, 64.230], ["M5", 14.232, 70.230], ["M5", 14.232, 76.230], ["M5", 18.552, 4.230], ["M5", 18.552, 10.230], ["M5", 18.552, 16.230], ["M5", 18.552, 22.230], ["M5", 18.552, 28.230], ["M5", 18.552, 34.230], ["M5", 18.552, 40.230], ["M5", 18.552, 46.230], ["M5", 18.552, 52.230], ["M5", 18.552, 58.230], ["M5", 18.552, 64.230], ["M5", 18.552, 70.230], ["M5", 18.552, 76.230], ["M5", 22.872, 4.230], ["M5", 22.872, 10.230], ["M5", 22.872, 16.230], ["M5", 22.872, 22.230], ["M5", 22.872, 28.230], ["M5", 22.872, 34.230], ["M5", 22.872, 40.230], ["M5", 22.872, 46.230], ["M5", 22.872, 52.230], ["M5", 22.872, 58.230], ["M5", 22.872, 64.230], ["M5", 22.872, 70.230], ["M5", 22.872, 76.230], ["M5", 27.192, 4.230], ["M5", 27.192, 10.230], ["M5", 27.192, 16.230], ["M5", 27.192, 22.230], ["M5", 27.192, 28.230], ["M5", 27.192, 34.230], ["M5", 27.192, 40.230], ["M5", 27.192, 46.230], ["M5", 27.192, 52.230], ["M5", 27.192, 58.230], ["M5", 27.192, 64.230], ["M5", 27.192, 70.230], ["M5", 27.192, 76.230], ["M5", 31.512, 4.230], ["M5", 31.512, 10.230], ["M5", 31.512, 16.230], ["M5", 31.512, 22.230], ["M5", 31.512, 28.230], ["M5", 31.512, 34.230], ["M5", 31.512, 40.230], ["M5", 31.512, 46.230], ["M5", 31.512, 52.230], ["M5", 31.512, 58.230], ["M5", 31.512, 64.230], ["M5", 31.512, 70.230], ["M5", 31.512, 76.230], ["M5", 35.832, 4.230], ["M5", 35.832, 10.230], ["M5", 35.832, 16.230], ["M5", 35.832, 22.230], ["M5", 35.832, 28.230], ["M5", 35.832, 34.230], ["M5", 35.832, 40.230], ["M5", 35.832, 46.230], ["M5", 35.832, 52.230], ["M5", 35.832, 58.230], ["M5", 35.832, 64.230], ["M5", 35.832, 70.230], ["M5", 35.832, 76.230], ["M5", 40.152, 4.230], ["M5", 40.152, 10.230], ["M5", 40.152, 16.230], ["M5", 40.152, 22.230], ["M5", 40.152, 28.230], ["M5", 40.152, 34.230], ["M5", 40.152, 40.230], ["M5", 40.152, 46.230], ["M5", 40.152, 52.230], ["M5", 40.152, 58.230], ["M5", 40.152, 64.230], ["M5", 40.152, 70.230], ["M5", 40.152, 76.230], ["M5", 44.472, 4.230], ["M5", 44.472, 10.230], ["M5", 44.472, 16.230], ["M5", 44.472, 22.230], ["M5", 44.472, 28.230], ["M5", 44.472, 34.230], ["M5", 44.472, 40.230], ["M5", 44.472, 46.230], ["M5", 44.472, 52.230], ["M5", 44.472, 58.230], ["M5", 44.472, 64.230], ["M5", 44.472, 70.230], ["M5", 44.472, 76.230]]
sources.VSS = [["M5", 1.080, 1.239], ["M5", 1.080, 7.230], ["M5", 1.080, 13.230], ["M5", 1.080, 19.230], ["M5", 1.080, 25.230], ["M5", 1.080, 31.230], ["M5", 1.080, 37.230], ["M5", 1.080, 43.230], ["M5", 1.080, 49.230], ["M5", 1.080, 55.230], ["M5", 1.080, 61.230], ["M5", 1.080, 67.230], ["M5", 1.080, 73.230], ["M5", 1.080, 79.221], ["M5", 5.400, 1.239], ["M5", 5.400, 7.230], ["M5", 5.400, 13.230], ["M5", 5.400, 19.230], ["M5", 5.400, 25.230], ["M5", 5.400, 31.230], ["M5", 5.400, 37.230], ["M5", 5.400, 43.230], ["M5", 5.400, 49.230], ["M5", 5.400, 55.230], ["M5", 5.400, 61.230], ["M5", 5.400, 67.230], ["M5", 5.400, 73.230], ["M5", 5.400, 79.221], ["M5", 9.720, 1.239], ["M5", 9.720, 7.230], ["M5", 9.720, 13.230], ["M5", 9.720, 19.230], ["M5", 9.720, 25.230], ["M5", 9.720, 31.230], ["M5", 9.720, 37.230], ["M5", 9.720, 43.230], ["M5", 9.720, 49.230], ["M5", 9.720, 55.230], ["M5", 9.720, 61.230], ["M5", 9.720, 67.230], ["M5", 9.720, 73.230], ["M5", 9.720, 79.221], ["M5", 14.040, 1.239], ["M5", 14.040, 7.230], ["M5", 14.040, 13.230], ["M5", 14.040, 19.230], ["M5", 14.040, 25.230], ["M5", 14.040, 31.230], ["M5", 14.040, 37.230], ["M5", 14.040, 43.230], ["M5", 14.040, 49.230], ["M5", 14.040, 55.230], ["M5", 14.040, 61.230], ["M5", 14.040, 67.230], ["M5", 14.040, 73.230], ["M5", 14.040, 79.221], ["M5", 18.360, 1.239], ["M5", 18.360, 7.230], ["M5", 18.360, 13.230], ["M5", 18.360, 19.230], ["M5", 18.360, 25.230], ["M5", 18.360, 31.230], ["M5", 18.360, 37.230], ["M5", 18.360, 43.230], ["M5", 18.360, 49.230], ["M5", 18.360, 55.230], ["M5", 18.360, 61.230], ["M5", 18.360, 67.230], ["M5", 18.360, 73.230], ["M5", 18.360, 79.221], ["M5", 22.680, 1.239], ["M5", 22.680, 7.230], ["M5", 22.680, 13.230], ["M5", 22.680, 19.230], ["M5", 22.680, 25.230], ["M5", 22.680, 31.230], ["M5", 22.680, 37.230], ["M5", 22.680, 43.230], ["M5", 22.680, 49.230], ["M5", 22.680, 55.230], ["M5", 22.680, 61.230], ["M5", 22.680, 67.230], ["M5", 22.680, 73.230], ["M5", 22.680, 79.221], ["M5", 27.000, 1.239], ["M5", 27.000, 7.230], ["M5", 27.000, 13.230], ["M5", 27.000, 19.230], ["M5", 27.000, 25.230], ["M5", 27.000, 31.230], ["M5", 27.000, 37.230], ["M5", 27.000, 43.230], ["M5", 27.000, 49.230], ["M5", 27.000, 55.230], ["M5", 27.000, 61.230], ["M5", 27.000, 67.230], ["M5", 27.000, 73.230], ["M5", 27.000, 79.221], ["M5", 31.320, 1.239], ["M5", 31.320, 7.230], ["M5", 31.320, 13.230], ["M5", 31.320, 19.230], ["M5", 31.320, 25.230], ["M5", 31.320, 31.230], ["M5", 31.320, 37.230], ["M5", 31.320, 43.230], ["M5", 31.320, 49.230], ["M5", 31.320, 55.230], ["M5", 31.320, 61.230], ["M5", 31.320, 67.230], ["M5", 31.320, 73.230], ["M5", 31.320, 79.221], ["M5", 35.640, 1.239], ["M5", 35.640, 7.230], ["M5", 35.640, 13.230], ["M5", 35.640, 19.230], ["M5", 35.640, 25.230], ["M5", 35.640, 31.230], ["M5", 35.640, 37.230], ["M5", 35.640, 43.230], ["M5", 35.640, 49.230], ["M5", 35.640, 55.230], ["M5", 35.640, 61.230], ["M5", 35.640, 67.230], ["M5", 35.640, 73.230], ["M5", 35.640, 79.221], ["M5", 39.960, 1.239], ["M5", 39.960, 7.230], ["M5", 39.960, 13.230], ["M5", 39.960, 19.230], ["M5", 39.960, 25.230], ["M5", 39.960, 31.230], ["M5", 39.960, 37.230], ["M5", 39.960, 43.230], ["M5", 39.960, 49.230], ["M5", 39.960, 55.230], ["M5", 39.960, 61.230], ["M5", 39.960, 67.230], ["M5", 39.960, 73.230], ["M5", 39.960, 79.221], ["M5", 44.280, 1.239], ["M5", 44.280, 7.230], ["M5", 44.280, 13.230], ["M5", 44.280, 19.230], ["M5", 44.280, 25.230], ["M5", 44.280, 31.230], ["M5", 44.280, 37.230], ["M5", 44.280, 43.230], ["M5", 44.280, 49.230], ["M5", 44.280, 55.230], ["M5", 44.280, 61.230], ["M5", 44.280, 67.230], ["M5", 44.280, 73.230], ["M5", 44.280, 79.221]]

# PORT BUDGETS
# Shares of the flat paths through the top, derived in the floorplan notes. The core clock's ports keep their share
# of the period at each speed grade and stand in each grade's file. Shift keeps the functional budgets.
[[timing.port]]
name = "*_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "lane_sym*"
input_ns = [0.030, 0.460]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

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
from = ["u_cfg.acknowledge_q", "u_cfg.hold_q", "u_cfg.loaded_q", "u_cfg.request_q", "u_cfg.stop_q", "u_eb.overflow_toggle_q", "u_eb.read_code_q", "u_eb.write_code_q", "u_os_strip.aligned_q"]
reason = "Gray pointers of the elastic buffer, the overflow, commit and acknowledge toggles, the ring reset's stop level and the aligned flag, each into a trg_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "lane_rst_n", "ring_in_rst_n"]
reason = "every reset enters trg_reset_sync (asynchronous assertion, synchronous release); the ring node's synchronized reset stays in the ring domain, and the lane sees it only as the stop level, a ring register that enters a trg_sync"

[[crossing]]
scheme = "qualified"
from = ["u_eb.g_entry[*].word_q"]
to = ["u_eb.flit_data", "u_eb.flit_sof", "u_eb.mark_q", "u_eb.mark_shown_q"]
reason = "an entry is read only once the synchronized write pointer shows it written, and is not written again before the synchronized read pointer frees it"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.staging_q"]
to = ["u_cfg.shadow_q"]
reason = "the staging register is held while the node is busy, from the commit until the acknowledge and from the lane reset until its reload, and the lane loads it only on the synchronized commit request or hold; a ring reset puts the lane into its ring-reset branch, which loads constants only, one ring edge after the reset is first seen (the stop level), and clears the staging register two ring edges later, and the request and hold after that"

[[crossing]]
scheme = "static"
from = ["lane_index"]
reason = "tied at the top and never changes while a clock runs"
