include = "signoff/rxa_lane.limits.toml"
name = "rxa_lane-$variant"
design = "designs/rxa_lane.json"

[vars]
variant = "base"

[files]
synth = "build/rxa_lane/results/asap7/rxa_lane/base/1_2_yosys.v"
odb = "build/rxa_lane/results/asap7/rxa_lane/base/6_final.odb"
gds = "build/rxa_lane/results/asap7/rxa_lane/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
