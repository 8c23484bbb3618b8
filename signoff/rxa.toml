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

[[mode]]
name = "func"
sdc = ["flow/sdc/rxa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rxa.shift.sdc"]

[[macro]]
name = "rxa_lane"

[[macro]]
name = "rxa_tracker"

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

# Each partition's mutants are drawn and judged at its own level, by its own bench.

[[mutants.keep]]
module = "rxa_lane"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_booth_rows"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_compressor"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_constant_sum"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_decimation_filter"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_decimator"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_delay"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_farrow"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_horner_step"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_lte_group"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_lte_read"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_mixer"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_multiplier"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_nr_group"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_nr_read"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_nr_window"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_oscillator"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_packer"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_phase_accumulator"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_queue"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_read_position"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_resampler"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_ring_port"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_word_queue"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_lane_write_side"
reason = "part of a hardened partition, whose mutants rxa_lane_tb catches at its own level"

[[mutants.keep]]
module = "rxa_tracker"
reason = "part of a hardened partition, whose mutants rxa_tracker_tb catches at its own level"

[[mutants.keep]]
module = "rxa_tracker_combiner"
reason = "part of a hardened partition, whose mutants rxa_tracker_tb catches at its own level"

[[mutants.keep]]
module = "rxa_tracker_cophase"
reason = "part of a hardened partition, whose mutants rxa_tracker_tb catches at its own level"

[[mutants.keep]]
module = "rxa_tracker_cordic"
reason = "part of a hardened partition, whose mutants rxa_tracker_tb catches at its own level"

[[mutants.keep]]
module = "rxa_tracker_cp_correlator"
reason = "part of a hardened partition, whose mutants rxa_tracker_tb catches at its own level"

[[mutants.keep]]
module = "rxa_tracker_group"
reason = "part of a hardened partition, whose mutants rxa_tracker_tb catches at its own level"

[[mutants.keep]]
module = "rxa_tracker_history"
reason = "part of a hardened partition, whose mutants rxa_tracker_tb catches at its own level"

[[mutants.keep]]
module = "rxa_tracker_symbol_counter"
reason = "part of a hardened partition, whose mutants rxa_tracker_tb catches at its own level"

[[mutants.keep]]
module = "rxa_tracker_sync_correlator"
reason = "part of a hardened partition, whose mutants rxa_tracker_tb catches at its own level"

[[mutants.keep]]
module = "rxa_tracker_sync_line"
reason = "part of a hardened partition, whose mutants rxa_tracker_tb catches at its own level"
