# RXA receive aligner

RXA aligns the receive streams of the four antennas of an LTE-NR handset modem for its two cell groups, in
ASAP7 at 1,105.92 MHz. Each of four lane partitions buffers both groups in SRAM rings, resamples the NR group
onto the LTE-locked grid with a Farrow resampler and applies timing slips. A tracker partition measures
timing and frequency error on the antenna-combined stream, and the top level closes both loops, holds the
AXI4-Lite register file and passes the uplink bus through. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

<img src="runs/rxa_tracker_3_place.png" width="420" alt="rxa_tracker after detailed placement">

*The tracker partition after detailed placement (run tracker-1): the two 256x64 history SRAMs at its west
and east ends, pins on the north edge.*

## Status

This is the trial netlist. RTL, models and benches exist for every level; the partitions are placed, the top
is synthesized. Nothing is routed and nothing is signed off: no level has a `signoff run` without `--only`
or `--early`. The figures below come from commit `TBD` unless a row names a run in `runs/runs.rst`.

| Item | Target | Measured |
|---|---|---|
| Lane throughput | 614.4 Msps per lane | 614.40 Msps (`rxa_tb +test=workload`, 0.555556 samples a cycle) |
| Core clock, lane placed at SS | 904.225 ps, WNS within -45 ps at placement | not met yet, see runs/runs.rst (lane-1: -248 ps) |
| Core clock, tracker placed at SS | 904.225 ps | +17.3 ps placed, +0.4 ps after the tree (tracker-1) |
| Lane size | about 22,000 cells | 43,915 cells mapped with ABC, 8,821 flops (estimate was 22,000) |
| Tracker size | about 19,000 cells | 26,128 cells mapped with ABC, 30,553 placed (tracker-1) |
| Top size, own logic | about 10,000 cells | 10,417 cells at synthesis, partitions as black boxes |
| Utilization | lanes 52%, tracker 54% | tracker 53.2% placed; lane outline resized for the new area, not yet placed |
| Outline | about 2:1, die about 360 x 176 um | not met: partition outlines grew with the measured area (tracker 182 x 62 um) |
| DFE, egress, AXI, uplink budgets | 360, 450, 800, 410/460 ps | in the SDC and passed by `signoff --early` at every level; not timed on a layout |
| Channels, IR drop, Vt mix, clock skew | see doc/plan.rst | not measured (no top floorplan, grid or tree yet) |

## What is closed and what is open

Closed:

- Specification, interface specification, integration notes and the review table (`doc/`).
- Bit-exact models (`model/`) and self-checking benches for each level (`tb/`). `signoff run --only
  lock,design,bench,coverage,mutants` passes on rxa_lane and rxa_tracker, and lock, design, bench and mutants
  on rxa.
- Constraints by mode (`flow/sdc/`), floorplan, grid, scan and placement scripts for both partitions, synthesis
  of the top, the floorplan and constraint checks (`make check-floorplan`, `make check-constraints`).

Open:

- Lane placed timing at SS (repipelining the resampler, mixer, filter and phase increment).
- Lane and tracker sizes stand at about twice and 1.4 times their estimates, and the die outline of the plan
  no longer holds them; the plan's floorplan figures are those of the first cut.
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
