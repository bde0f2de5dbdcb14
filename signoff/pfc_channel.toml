# pfc_channel sign-off, one channel partition
include = "signoff/pfc_channel.limits.toml"
design = "designs/pfc_channel.json"

[vars]
stage = "6_final"
flow = "build/flow"
variant = "eco3"

[files]
synth = "$flow/results/asap7/pfc_channel/base/1_2_yosys.v"
odb = "$flow/results/asap7/pfc_channel/$variant/$stage.odb"
gds = "$flow/results/asap7/pfc_channel/$variant/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pfc_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfc_channel.shift.sdc"]

# Port budgets of the partition
# North ports are registered on both sides, and each level keeps about half of the one-cycle hop.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "timeout_cycles*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[timing.port]]
name = "emit_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[timing.port]]
name = "group_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[timing.port]]
name = "read_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[timing.port]]
name = "poison_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[timing.port]]
name = "link_reset"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[timing.port]]
name = "status_*"
modes = ["func"]
input_ns = [0.0, 0.469]
output_ns = [0.0, 0.469]

[[timing.port]]
name = "rx_lane*"
modes = ["func"]
input_ns = [-0.108, 0.108]
against = "pin"

[[timing.port]]
name = "tx_lane*"
modes = ["func"]
output_ns = [0.035, -0.035]
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "timeout_cycles*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "emit_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "group_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "read_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "poison_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "link_reset"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "status_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "rx_lane*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "tx_lane*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "txc"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Slot store
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The partition is tested where it stands, so the bench also builds the top's descriptor memories.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# Crossings between rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["*u_completion_fifo*write_gray*", "*u_completion_fifo*read_gray*", "*u_completion_fifo*write_count*", "*u_completion_fifo*read_count*"]
reason = "Gray-coded pointers of the completion FIFO. The top bit of a Gray code equals the count's, so synthesis keeps one register for both"

[[crossing]]
scheme = "qualified"
from = ["*u_completion_fifo*entries*"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["*u_corrected_crossing*rx_gray*", "*u_dropped_crossing*rx_gray*", "*u_corrected_crossing*rx_count*", "*u_dropped_crossing*rx_count*"]
reason = "Gray-coded event counts of the return path, whose top bit is shared with the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["*u_link_control*link_in_reset*", "*u_link_control*epoch*", "*u_link_control*rx_active*"]
reason = "link reset handshake and epoch, each a single level signal"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through pfc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "outside pins, released through pfc_reset_sync on scan_clk"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["fetch_tile[0]", "fetch_tile[1]"]
reason = "the two low tile address bits equal the channel number and are not sent on the link"

# Outline at RTL freeze
[[goal]]
figure = "die_width_um"
min = 185.32
max = 185.33

[[goal]]
figure = "die_height_um"
min = 62.63
max = 62.65

# The reconfiguration runs: a lower SLOT_TIMEOUT captured while a tile is lost, and a new picture
# table written while records taken under the old one are still being mapped. The design's bench
# holds the twelve runs that sign-off allows there, so these two run here, in coverage and mutants.
[[extra_bench]]
top = "giglio_pfc_tb"
files = [
  "rtl/common/pfc_desc_ram.sv",
  "rtl/top/giglio_pfc.sv",
  "rtl/top/pfc_gated_register.sv",
  "rtl/top/pfc_group_fifo.sv",
  "rtl/top/pfc_lane_slice.sv",
  "rtl/top/pfc_mapper.sv",
  "rtl/top/pfc_merge.sv",
  "rtl/top/pfc_record_intake.sv",
  "rtl/top/pfc_registers.sv",
  "tb/pfc_bench_pkg.sv",
  "tb/pfc_apb_driver.sv",
  "tb/pfc_mc_checker.sv",
  "tb/pfc_memory_model.sv",
  "tb/giglio_pfc_tb.sv",
]
plusargs = ["+test=timeout_change", "+test=config_change"]
