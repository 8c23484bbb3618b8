include = ["signoff/rxa.limits.toml", "flow/rxa/power_sources.toml"]
name = "rxa-$variant"
design = "designs/rxa_final.json"
related_clocks = [["core_clk", "cfg_clk"]]

[vars]
variant = "final"

[files]
synth = "build/rxa/results/asap7/rxa/final/1_2_yosys.v"
odb = "build/rxa/results/asap7/rxa/final-eco/6_final.odb"
gds = "build/rxa/results/asap7/rxa/final-eco/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/sdc/rxa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rxa.shift.sdc"]

# Each partition's views come from its own routed run (make views).
[[macro]]
name = "rxa_lane"
lef = "build/rxa_lane/results/asap7/rxa_lane/final/views/rxa_lane.lef"
gds = "build/rxa_lane/results/asap7/rxa_lane/final-eco/6_final.gds"
lib = { slow = "build/rxa_lane/results/asap7/rxa_lane/final/views/rxa_lane_slow.lib", typical = "build/rxa_lane/results/asap7/rxa_lane/final/views/rxa_lane_typ.lib", fast = "build/rxa_lane/results/asap7/rxa_lane/final/views/rxa_lane_fast.lib" }

[[macro]]
name = "rxa_tracker"
lef = "build/rxa_tracker/results/asap7/rxa_tracker/base/views/rxa_tracker.lef"
gds = "build/rxa_tracker/results/asap7/rxa_tracker/base-eco/6_final.gds"
lib = { slow = "build/rxa_tracker/results/asap7/rxa_tracker/base/views/rxa_tracker_slow.lib", typical = "build/rxa_tracker/results/asap7/rxa_tracker/base/views/rxa_tracker_typ.lib", fast = "build/rxa_tracker/results/asap7/rxa_tracker/base/views/rxa_tracker_fast.lib" }

# The flow stitches chains 0 to 5 through the partitions and the top's own flops after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0, "u_tracker/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches chains 0 to 5 through the partitions and the top's flops after synthesis; each partition's scan inputs, tied low in the RTL, are held low, as a partition reads them only with scan_en high"

# Each reset is asserted asynchronously and released through its own domain's synchronizer.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "ul_rst_n"]
to = ["u_core_reset_sync.meta_n", "u_cfg_reset_sync.meta_n", "u_ul_reset_sync.meta_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage synchronizer in the reset's own domain"

# The register file answers OKAY or SLVERR only, takes whole 32-bit words and ignores the protection type.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the responses are OKAY (0) and SLVERR (2) only, so bit 0 of each is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]"]
reason = "the registers are 32-bit words on word addresses, and the protection type is not used (interface specification, AXI4-Lite ports)"

# Scan ports keep 300 ps outside the block in both modes, against the mean arrival of their chain's clock.
[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 0.3]

# Shift mode keeps the functional port budgets, which the limits give for func only.
[[timing.port]]
name = ["dfe*"]
modes = ["shift"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["dmd*"]
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["ul_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.41]

[[timing.port]]
name = ["ul_out_*"]
modes = ["shift"]
output_ns = [0.0, 0.46]

# Each partition's mutants are drawn and judged at its own level, by its own bench. Keeping a module keeps
# every module below it.
[[mutants.keep]]
module = "rxa_lane"
reason = "a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_tracker"
reason = "a hardened partition, whose mutants rxa_tracker_tb catches at its own level"

# The final revision keeps the base top's outline and pins, in the same order on each edge.
[frozen]
start = "build/rxa/results/asap7/rxa/base-eco/6_final.odb"
keep = ["outline", "pins", "pin_order"]
reason = "the final revision goes into the base's outline and pins"
