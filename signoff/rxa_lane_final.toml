include = "signoff/rxa_lane.limits.toml"
name = "rxa_lane-$variant"
design = "designs/rxa_lane_final.json"

[vars]
variant = "final"

[files]
synth = "build/rxa_lane/results/asap7/rxa_lane/final/1_2_yosys.v"
odb = "build/rxa_lane/results/asap7/rxa_lane/final-eco/6_final.odb"
gds = "build/rxa_lane/results/asap7/rxa_lane/final-eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["flow/sdc/rxa_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rxa_lane.shift.sdc"]

[[timing.port]]
name = ["dfe_*"]
input_ns = [0.0, 0.48]

[[timing.port]]
name = ["dmd_*"]
output_ns = [0.0, 0.53]

[[timing.port]]
name = ["loop_*", "ctl_*", "scan_in*"]
input_ns = [0.0, 0.627225]

[[timing.port]]
name = ["sts_*", "dec_*", "scan_out*"]
output_ns = [0.0, 0.627225]

[[timing.port]]
name = ["core_rst_n", "scan_en", "test_mode"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan is stitched by the flow after synthesis, so the netlists are compared with it held off.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches four chains by location after synthesis"


[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane has no reset synchronizer for test_mode to bypass"

# A bench holds twelve runs, so the base's random seeds run beside it.
[[extra_bench]]
top = "rxa_lane_tb"
files = ["build/final/sources/model/rxa_lane_model.sv", "build/final/sources/tb/rxa_lane_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]

# The final revision keeps the base's outline and pins, in the same order on each edge.
[frozen]
start = "build/rxa_lane/results/asap7/rxa_lane/base-eco/6_final.odb"
keep = ["outline", "pins", "pin_order"]
reason = "the final revision goes into the base's outline and pins"
