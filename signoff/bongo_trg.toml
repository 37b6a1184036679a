include = "signoff/bongo_trg.limits.toml"
design = "designs/bongo_trg.json"

# The layout's last stage; -D stage=3_place judges the placed partition while work goes on.
[vars]
stage = "6_final"

[files]
synth = "build/synth/bongo_trg/bongo_trg.v"
def = "build/bongo_trg/$stage.def"
gds = "build/bongo_trg/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bongo_trg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bongo_trg.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "trg_lane"
lef = "build/trg_lane/trg_lane.lef"
gds = "build/trg_lane/6_final.gds"
lib = { slow = "build/trg_lane/trg_lane_SS.lib", typical = "build/trg_lane/trg_lane_TT.lib", fast = "build/trg_lane/trg_lane_FF.lib" }

# POWER
# Feed points where the bumps meet the M9 straps of their rail, as the grid step writes them. Each rail has bumps on a
# staggered 50 um grid in two rows (Bongo-TRG top floorplan, section Bumps).
[power]
sources.VDD = [["M9", 12.500, 18.875], ["M9", 62.500, 18.875], ["M9", 112.500, 18.875], ["M9", 162.500, 18.875], ["M9", 212.500, 18.875], ["M9", 262.500, 18.875], ["M9", 312.500, 18.875], ["M9", 362.500, 18.875], ["M9", 412.500, 18.875], ["M9", 462.500, 18.875], ["M9", 512.500, 18.875], ["M9", 42.500, 68.875], ["M9", 32.500, 68.875], ["M9", 92.500, 68.875], ["M9", 82.500, 68.875], ["M9", 142.500, 68.875], ["M9", 132.500, 68.875], ["M9", 192.500, 68.875], ["M9", 182.500, 68.875], ["M9", 242.500, 68.875], ["M9", 232.500, 68.875], ["M9", 292.500, 68.875], ["M9", 282.500, 68.875], ["M9", 342.500, 68.875], ["M9", 332.500, 68.875], ["M9", 392.500, 68.875], ["M9", 382.500, 68.875], ["M9", 442.500, 68.875], ["M9", 432.500, 68.875], ["M9", 492.500, 68.875], ["M9", 482.500, 68.875]]
sources.VSS = [["M9", 37.500, 18.875], ["M9", 87.500, 18.875], ["M9", 137.500, 18.875], ["M9", 187.500, 18.875], ["M9", 237.500, 18.875], ["M9", 287.500, 18.875], ["M9", 337.500, 18.875], ["M9", 387.500, 18.875], ["M9", 437.500, 18.875], ["M9", 487.500, 18.875], ["M9", 17.500, 68.875], ["M9", 7.500, 68.875], ["M9", 67.500, 68.875], ["M9", 57.500, 68.875], ["M9", 117.500, 68.875], ["M9", 107.500, 68.875], ["M9", 167.500, 68.875], ["M9", 157.500, 68.875], ["M9", 217.500, 68.875], ["M9", 207.500, 68.875], ["M9", 267.500, 68.875], ["M9", 257.500, 68.875], ["M9", 317.500, 68.875], ["M9", 307.500, 68.875], ["M9", 367.500, 68.875], ["M9", 357.500, 68.875], ["M9", 417.500, 68.875], ["M9", 407.500, 68.875], ["M9", 467.500, 68.875], ["M9", 457.500, 68.875], ["M9", 517.500, 68.875], ["M9", 507.500, 68.875]]

# PORT BUDGETS
# The specification's budgets bind the functional mode. Shift keeps them, and the scan ports get their own.
[[timing.port]]
name = "lane*_sym*"
modes = ["shift"]
input_ns = [0.030, 0.450]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.030, 0.300]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.030, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = "*_clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# CLOCK OFFSETS
# The top's skew schedule lists the group, its path and its measured offset.
[[timing.offset]]
name = ["u_bank*.u_macro"]
reason = "the banks' clock pins hang on taps of their own ahead of the subtrees that clock the top's flops, about 65 ps early at SS, because the bank model asks 50 ps of input hold at every corner and padding its 8 x 144 inputs would near the buffer limit"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_trig_cfg.acknowledge_q", "u_trig_cfg.request_q", "u_trig_cfg.hold_q", "u_trig_cfg.unloaded_q"]
reason = "node 8's commit request and acknowledge toggles and its reload hold handshake (unloaded_q asks, hold_q answers), each from its own register into a trg_sync (u_sync_request in the core domain, u_sync_status in the ring domain)"

[[crossing]]
scheme = "synchroniser"
from = ["u_flit_ctrl.lane_run_q"]
reason = "the deskew run status is a register of the core domain and enters u_sync_status as one bit; it is read as status only"

[[crossing]]
scheme = "qualified"
from = ["u_trig_cfg.g_pattern[*].g_byte[*].value_byte_q", "u_trig_cfg.g_pattern[*].g_byte[*].mask_byte_q", "u_trig_cfg.g_pattern[*].g_timeout[*].timeout_byte_q", "u_trig_cfg.control_q", "u_trig_cfg.advance_q", "u_trig_cfg.fire_q"]
to = ["u_trig_cfg.pattern_value", "u_trig_cfg.pattern_mask", "u_trig_cfg.pattern_enable", "u_trig_cfg.pattern_kind", "u_trig_cfg.sequence_timeout", "u_trig_cfg.sequence_advance", "u_trig_cfg.sequence_fire"]
reason = "the shadows load only through u_shadow_gate, whose enable follows the synchronized commit request, the reload after a core reset once the ring's hold is seen, or a ring reset. Staging writes are dropped while node 8 is busy (commit pending or hold), and a ring reset loads constants, so the staging registers are stable at every load (Bongo-TRG specification, section Commit)"

[[crossing]]
scheme = "synchroniser"
from = ["u_trig_cfg.gray_q"]
reason = "the five status counters cross in Gray code into u_sync_status, one register a bit. Each code steps by one at most in a core cycle (the header overflow count follows its binary count through header_follow_q), and the 800 ps bound is shorter than the core period"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.stat_ready"]
reason = "each lane's ready level is a register in the partition's core domain and enters u_sync_status as one bit"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "lane*_rst_n", "ring_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n", "u_lane0.ring_in_rst_n"]
reason = "inside trg_lane these pins reach only trg_reset_sync chains (u_lane_reset, u_write_reset, u_core_reset and the ring node's u_reset_sync), which the partition's own run judges under its reset entry. The top sees the pin of the hardened block, which is no flip-flop"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "u_node8.u_reset_sync.rst_n_sync"]
reason = "the core reset enters u_core_reset, a trg_reset_sync with asynchronous assertion and synchronous release. Node 8's synchronized ring reset reaches the core domain only as a level through u_sync_request"
