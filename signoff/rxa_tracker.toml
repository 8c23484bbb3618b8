include = "signoff/rxa_tracker.limits.toml"
name = "rxa_tracker-$variant"
design = "designs/rxa_tracker.json"

[vars]
variant = "base"

[files]
synth = "build/rxa_tracker/results/asap7/rxa_tracker/base/1_2_yosys.v"
odb = "build/rxa_tracker/results/asap7/rxa_tracker/base/6_final.odb"
gds = "build/rxa_tracker/results/asap7/rxa_tracker/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
