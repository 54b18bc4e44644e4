include = "signoff/rcu_tile.limits.toml"
design = "designs/rcu_tile.json"

[files]
synth = "build/flow/rcu_tile/results/asap7/rcu_tile/base/1_2_yosys.v"
odb = "build/flow/rcu_tile/final.odb"
gds = "build/flow/rcu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database"

[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["rst", "step_*", "bload_*", "res_*"]
input_ns = [0.02, 0.200]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["hold"]
input_ns = [0.02, 0.220]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["cev_*", "rev_*", "parity_error"]
output_ns = [0.0, 0.250]
load_ff = 8

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.02, 0.3772]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.02, 1.6]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.3772]
load_ff = 8

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 1.6]
load_ff = 8

[[timing.port]]
name = ["scan_en"]
driver = "BUFx4_ASAP7_75t_L"

# the bench is the top's, whose replay buffers are SRAMs
[[macro]]
name = "fakeram_256x64"
