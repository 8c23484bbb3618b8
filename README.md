# RXA receive aligner

RXA aligns the receive streams of the four antennas of an LTE-NR handset modem for its two cell groups, in
ASAP7 at 1,105.92 MHz. Each of four lane partitions buffers both groups in SRAM rings, resamples the NR group
onto the LTE-locked grid with a Farrow resampler and applies timing slips. A tracker partition measures
timing and frequency error on the antenna-combined stream, and the top level closes both loops, holds the
AXI4-Lite register file and passes the uplink bus through. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

<img src="runs/rxa_lane_3_place.png" width="300" alt="rxa_lane after detailed placement">

*A lane partition after detailed placement (run lane-5): the LTE and NR ring SRAMs on the west and east
edges, ingress pins on the south edge and egress pins on the north edge. The tracker's picture is
`runs/rxa_tracker_3_place.png`.*

## Status

This is the trial netlist. RTL, models and benches exist for every level; the partitions are placed, the top
is synthesized. Nothing is routed and nothing is signed off: no level has a `signoff run` without `--only`
or `--early`. Each layout figure names its run in `runs/runs.rst`, which gives the commit it was made from; bench figures come from the CI run of commit f9d98c6.

| Item | Target | Measured |
|---|---|---|
| Lane throughput | 614.4 Msps per lane | 614.40 Msps (`rxa_tb +test=workload`, 0.555556 samples a cycle) |
| Core clock, lane placed at SS | 904.225 ps, WNS within -45 ps at placement | -31.1 ps (lane-5, four taps); -7.8 ps with six taps (lane-4); not routed |
| Core clock, tracker placed at SS | 904.225 ps | +17.3 ps placed, +0.4 ps after the tree (tracker-1) |
| Lane size | about 22,000 cells | 53,200 cells at the flow's synthesis with RESAMPLER_TAPS = 4, 52,335 placed, 8,915 flops (lane-5) |
| Tracker size | about 19,000 cells | 26,128 cells mapped with ABC, 30,553 placed (tracker-1) |
| Top size, own logic | about 10,000 cells | 10,417 cells at synthesis, partitions as black boxes |
| Utilization | lanes 52%, tracker 54% | lane 52.1% (lane-5), tracker 53.2% (tracker-1), at placement |
| Outline | about 2:1, die about 360 x 176 um | about 496 x 234 um (2.12:1) from lane 120 x 156 um and tracker 182 x 62 um; the die is not built |
| DFE, egress, AXI, uplink budgets | 360, 450, 800, 410/460 ps | in the SDC and passed by `signoff --early` at every level; not timed on a layout |
| Channels, IR drop, Vt mix, clock skew | see doc/plan.rst | not measured (no top floorplan, grid or tree yet) |

## What is closed and what is open

Closed:

- Specification, interface specification, integration notes and the review table (`doc/`).
- Bit-exact models (`model/`) and self-checking benches for each level (`tb/`). `signoff run --only
  lock,design,bench,coverage,mutants` passes on rxa_lane and rxa_tracker, and lock, design and bench on rxa.
- Constraints by mode (`flow/sdc/`), floorplan, grid, scan and placement scripts for both partitions, synthesis
  of the top, the floorplan and constraint checks (`make check-floorplan`, `make check-constraints`).

Open:

- The top's own mutants: 25 of 30 caught (85% needed), 18 of 20 in control logic, listed in
  `signoff/pending` with the survivors.
- The lane's worst paths at placement (-31.1 ps, within the 45 ps allowed there), and every figure after placement.
- Lane and tracker sizes stand at about 2.4 and 1.6 times their estimates, with RESAMPLER_TAPS = 4, the
  value within 4 to 8 that comes nearest 22,000 cells; the die grows from the first cut's 360 x 176 um to
  about 496 x 234 um. The plan derives it, and the outline joins the limits at RTL freeze.
- Clock trees, routing, GDS, views, the top floorplan and grid, full sign-off, the scan shift simulation, the
  four-state reset simulation as a committed script, flat timing and the remaining target scripts.
- The final revision.

Listed weaknesses and misses are in `signoff/pending` and in the run records.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.

## Test command

`make ci` (what `.ci/run` calls). It runs the lane flow through global placement with the constraint and
floorplan checks, synthesis of the tracker and the top, `signoff run --early` on all three levels, and
`signoff run --only lock,design,bench,mutants` on all three levels.

Other targets: `make synth|floorplan|place|cts LEVEL=rxa_lane|rxa_tracker`, `make report-place`,
`make picture`, `make bench LEVEL=...`, `make early LEVEL=...`.
