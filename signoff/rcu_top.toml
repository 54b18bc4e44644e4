include = "signoff/rcu_top.limits.toml"
design = "designs/rcu_top.json"
# eight tiles of 24,000 cells make a flat gate-level run and the decks several times slower than a tile
patience = 4

[files]
synth = "build/flow/rcu_top/results/asap7/rcu_top/base/1_2_yosys.v"
odb = "build/flow/rcu_top/final.odb"
gds = "build/flow/rcu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "rcu_tile"
lef = "build/flow/rcu_tile/views/rcu_tile.lef"
gds = "build/flow/rcu_tile/final.gds"
lib = { slow = "build/flow/rcu_tile/views/rcu_tile_slow.lib", fast = "build/flow/rcu_tile/views/rcu_tile_fast.lib", typical = "build/flow/rcu_tile/views/rcu_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database"

[[allow]]
what = "unread_input"
names = ["a_scale", "b_scale"]
reason = "the E8M0 scales lie outside the checked sums"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[4]"]
reason = "ERROR bit 4 is reserved and no other register takes write data bit 4, so its clear has no flop"

[[timing.port]]
name = ["clk", "apb_pclk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["a_*", "b_*", "res_*", "step_*", "apb_*", "scan_*", "rst_n"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["mis_*", "irq"]
load_ff = 10

[[timing.port]]
name = ["a_*", "b_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["step_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["mis_*"]
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["irq"]
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3772]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3772]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 1.6]

# bump feed points on the M9 straps, as written by flow/rcu_top/bumps.tcl (make rcu_top-bumps)
[power]
sources.VDD = [
  ["M9", 126.740, 138.740],
  ["M9", 114.740, 138.740],
  ["M9", 78.740, 138.740],
  ["M9", 54.740, 138.740],
  ["M9", 210.740, 138.740],
  ["M9", 186.740, 138.740],
  ["M9", 258.740, 138.740],
  ["M9", 246.740, 138.740],
  ["M9", 90.740, 138.740],
  ["M9", 162.740, 138.740],
  ["M9", 222.740, 138.740],
  ["M9", 18.740, 186.740],
  ["M9", 54.740, 222.740],
  ["M9", 102.740, 186.740],
  ["M9", 138.740, 222.740],
  ["M9", 186.740, 186.740],
  ["M9", 222.740, 222.740],
  ["M9", 258.740, 186.740],
  ["M9", 294.740, 222.740],
  ["M9", 18.740, 30.740],
  ["M9", 54.740, 66.740],
  ["M9", 102.740, 30.740],
  ["M9", 138.740, 66.740],
  ["M9", 186.740, 30.740],
  ["M9", 222.740, 66.740],
  ["M9", 258.740, 30.740],
  ["M9", 294.740, 66.740]
]
sources.VSS = [
  ["M9", 135.540, 111.540],
  ["M9", 111.540, 111.540],
  ["M9", 75.540, 111.540],
  ["M9", 51.540, 111.540],
  ["M9", 207.540, 111.540],
  ["M9", 183.540, 111.540],
  ["M9", 267.540, 111.540],
  ["M9", 243.540, 111.540],
  ["M9", 99.540, 111.540],
  ["M9", 159.540, 111.540],
  ["M9", 219.540, 111.540],
  ["M9", 63.540, 183.540],
  ["M9", 27.540, 219.540],
  ["M9", 135.540, 183.540],
  ["M9", 99.540, 219.540],
  ["M9", 219.540, 183.540],
  ["M9", 183.540, 219.540],
  ["M9", 291.540, 183.540],
  ["M9", 255.540, 219.540],
  ["M9", 63.540, 27.540],
  ["M9", 27.540, 63.540],
  ["M9", 135.540, 27.540],
  ["M9", 99.540, 63.540],
  ["M9", 219.540, 27.540],
  ["M9", 183.540, 63.540],
  ["M9", 291.540, 27.540],
  ["M9", 255.540, 63.540]
]

# clock-domain crossings between clk and apb_pclk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.sync_stage1"]
reason = "the core reset is asserted asynchronously at the pin and released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.u_sync.sync_stage1"]
reason = "the APB reset is asserted asynchronously at the pin and released through a two-flop synchronizer on apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_core_regs.acknowledge", "u_core_regs.irq_source", "u_core_reset.reset"]
reason = "the request and acknowledge toggles of the register handshake, the interrupt level and the core's reset state are single bits, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_wdata", "u_apb_regs.request_index"]
to = ["u_core_regs.command_write", "u_core_regs.command_wdata", "u_core_regs.command_index"]
reason = "the request fields are held from the request toggle to its acknowledge and taken on clk only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_error", "u_core_regs.response_rdata"]
to = ["u_apb_regs.apb_pslverr", "u_apb_regs.apb_prdata"]
reason = "the response is held from the acknowledge toggle to the next request and taken on apb_pclk only when the synchronized acknowledge toggles"

# the tiles' views keep their scan inputs' hold, so the tile pins are clocked sinks of the cut scan ports
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in functional mode, so every scan flop in the tiles takes its functional input and a scan_in transition reaches no register; the functional SDC cuts scan_in for the same reason, and the bench drives random scan_in in every functional run"
