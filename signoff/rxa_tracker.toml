include = "signoff/rxa_tracker.limits.toml"
name = "rxa_tracker-$variant"
design = "designs/rxa_tracker.json"

[vars]
variant = "base"

[files]
synth = "build/rxa_tracker/results/asap7/rxa_tracker/base/1_2_yosys.v"
odb = "build/rxa_tracker/results/asap7/rxa_tracker/base-eco/6_final.odb"
gds = "build/rxa_tracker/results/asap7/rxa_tracker/base-eco/6_final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/sdc/rxa_tracker.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rxa_tracker.shift.sdc"]

[[timing.port]]
name = ["dec*"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["ctl_*", "scan_in*"]
input_ns = [0.0, 0.627225]

[[timing.port]]
name = ["err_*", "sts_*", "scan_out*"]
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

# The CP lengths come at the carrier's rate, and the tracker counts decimated samples.
[[allow]]
what = "unread_input"
names = ["ctl_lte_cp_normal[0]", "ctl_lte_cp_long[0]", "ctl_nr_cp_normal[0]", "ctl_nr_cp_normal[1]", "ctl_nr_cp_long[0]", "ctl_nr_cp_long[1]"]
reason = "the low bits of the CP lengths fall below one decimated sample (LTE decimates by 2, NR by 4)"

# The reset synchronizers that test_mode bypasses stand at the top. The pin is kept for the partitions' common pin plan.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tracker has no reset synchronizer for test_mode to bypass"

# Bits 12 to 15 of the held timing error are copies of its sign, and synthesis keeps one register for them.
[[retimed]]
registers = [
  "u_lte.held_timing[12]", "u_lte.held_timing[13]", "u_lte.held_timing[14]", "u_lte.held_timing[15]",
  "u_nr.held_timing[12]", "u_nr.held_timing[13]", "u_nr.held_timing[14]", "u_nr.held_timing[15]",
  "u_lte.err_timing[12]", "u_lte.err_timing[13]", "u_lte.err_timing[14]", "u_lte.err_timing[15]",
  "u_nr.err_timing[12]", "u_nr.err_timing[13]", "u_nr.err_timing[14]", "u_nr.err_timing[15]"
]
reason = "synthesis merges the equal sign bits of the timing error"
