include = "signoff/rcu_tile.limits.toml"
design = "designs/rcu_tile.json"

[files]
synth = "build/flow/rcu_tile/results/1_synth.v"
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
