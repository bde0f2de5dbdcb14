# giglio_pfc sign-off, the top level with its four partitions
include = "signoff/giglio_pfc.limits.toml"
design = "designs/giglio_pfc.json"
# Four hardened partitions and 112,000 placed cells: every tool gets three times its time-out.
patience = 3

[vars]
stage = "6_final"
variant = "eco4"
flow = "build/flow"
partition = "build/flow/results/asap7/pfc_channel/eco3"
slow_view = "pfc_channel_slow"
typical_view = "pfc_channel_typical"
fast_view = "pfc_channel_fast"

[files]
synth = "$flow/results/asap7/giglio_pfc/base/1_2_yosys.v"
odb = "$flow/results/asap7/giglio_pfc/$variant/$stage.odb"
gds = "$flow/results/asap7/giglio_pfc/$variant/6_final.gds"

# Each partition draws the power of its own sign-off run on the rated workload (41.83 mW at TT,
# ninth pass, the partition's third ECO round), since its timing views carry none.
[power]
macro_mw.pfc_channel = 41.83

# Modes
[[mode]]
name = "func"
sdc = ["constraints/giglio_pfc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/giglio_pfc.shift.sdc"]

# Functional ports in shift mode, held and ignored by the tester

[[timing.port]]
name = "cu_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "mc_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "ch*_rx_lane*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "ch*_tx_lane*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "ch*_txc"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "pfc_channel"
lef = "$partition/pfc_channel.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/$slow_view.lib", typical = "$partition/$typical_view.lib", fast = "$partition/$fast_view.lib" }

# Crossings between apb_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["*control_enable", "*counter_request", "*irq_acknowledge"]
reason = "enable, counter read request and interrupt acknowledges, level signals from the APB side"

[[crossing]]
scheme = "synchroniser"
from = ["*core_reset_flag", "*enabled", "*counter_acknowledge", "*irq_request"]
reason = "core state, counter read acknowledge and interrupt requests, level signals from the core side"

[[crossing]]
scheme = "qualified"
from = ["u_registers.g_table[*].u_luma.value", "u_registers.g_table[*].u_chroma.value", "u_registers.g_table[*].u_stride.value", "u_registers.u_picture_size.value", "u_registers.u_slot_timeout.value"]
reason = "configuration, captured by the core on the synchronized enable while APB writes to it are refused"

[[crossing]]
scheme = "qualified"
from = ["u_registers.counter_index_register"]
reason = "counter index, held by the APB side from the counter read request until the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["*counter_snapshot"]
reason = "counter value, held by the core until the synchronized acknowledge has been seen"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
to = ["u_core_reset_sync*", "u_apb_reset_sync*"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through pfc_reset_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
to = ["u_core_reset_sync*", "u_apb_reset_sync*"]
modes = ["shift"]
reason = "outside pins, released through pfc_reset_sync on scan_clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ch*_rx_rst_n"]
to = ["u_channel*"]
reason = "raw resets into the partitions, which synchronize them and are signed off at their own level"

# Partition scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
reason = "heads of the partitions' scan chains, which carry data only while the chains shift"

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
names = ["cu_data[40]", "cu_data[41]", "cu_data[42]", "cu_data[43]", "cu_data[58]", "cu_data[59]", "cu_data[60]", "cu_data[61]", "cu_data[76]", "cu_data[77]", "cu_data[78]", "cu_data[79]", "cu_data[94]", "cu_data[95]", "cu_data[96]", "cu_data[97]"]
reason = "the four fractional bits of each motion vector, which the interpolation margin covers"

# Outline at RTL freeze
[[goal]]
figure = "die_width_um"
min = 758.64
max = 758.65

[[goal]]
figure = "die_height_um"
min = 120.14
max = 120.16

# The reconfiguration runs: a lower SLOT_TIMEOUT captured while a tile is lost, and a new picture
# table written while records taken under the old one are still being mapped. The design's bench
# holds the twelve runs that sign-off allows there, so these two run here, in coverage and mutants.
[[extra_bench]]
top = "giglio_pfc_tb"
files = [
  "tb/pfc_bench_pkg.sv",
  "tb/pfc_apb_driver.sv",
  "tb/pfc_mc_checker.sv",
  "tb/pfc_memory_model.sv",
  "tb/giglio_pfc_tb.sv",
]
plusargs = ["+test=timeout_change", "+test=config_change"]
