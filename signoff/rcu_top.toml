include = "signoff/rcu_top.limits.toml"
design = "designs/rcu_top.json"

[files]
synth = "build/flow/rcu_top/results/1_synth.v"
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
