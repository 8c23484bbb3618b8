include = "signoff/rxa.limits.toml"
name = "rxa-$variant"
design = "designs/rxa.json"
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
variant = "base"

[files]
synth = "build/rxa/results/asap7/rxa/base/1_2_yosys.v"
odb = "build/rxa/results/asap7/rxa/base/6_final.odb"
gds = "build/rxa/results/asap7/rxa/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
