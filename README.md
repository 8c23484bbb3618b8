# RXA receive aligner

RXA aligns the receive streams of the four antennas of an LTE-NR handset modem for its two cell groups, in
ASAP7 at 1,105.92 MHz. Each of four lane partitions buffers both groups in SRAM rings, resamples the NR group
onto the LTE-locked grid with a Farrow resampler and applies timing slips. A tracker partition measures
timing and frequency error on the antenna-combined stream, and the top level closes both loops, holds the
AXI4-Lite register file and passes the uplink bus through. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

<img src="runs/rxa_6_final.png" width="450" alt="rxa routed">

*The top of top-7 after its ECO, with the four lanes along the north edge and the tracker in the south band.
The partitions' own pictures are `runs/rxa_lane_6_final.png` (lane-13 after its ECO) and
`runs/rxa_tracker_6_final.png` (tracker-8 after its second ECO).*

## Status

This is the closure pass of the base revision, with the final revision built alongside. The lane (lane-13:
RTL and flow of commit af568cb, ECO of commit 4ec3ad2) gives SIGNOFF PASS with 29 checks, as the tracker
(tracker-8 after its second ECO) did before with 28. The final revision's lane (final-2: the patched RTL on the
flow of commit af568cb, ECO of commit 82d1dff) gives SIGNOFF PASS with 29 checks in the base's outline, pins
and pin order.

The top is top-7 after its second ECO (commit 82d1dff, clock leaves split by side), on lane-13's and
tracker-8's views, and is not signed off. Its first ECO gave SIGNOFF FAIL with 26 checks passing: the record
figure had moved, and ports without buffers, one badly split clock leaf and the tool's drop were open. The
second ECO clears the clock leaf and the slew pins and leaves hold at FF 1.43 ps short on one scan link behind
its new leaf buffer. Its sign-off gives SIGNOFF FAIL with 26 checks passing: slack fails on that hold link (its
pending row was written after the run began) and clocks on the first ECO's pending row, which no longer
applied and is removed; ir and electrical are open. Open at the top: 321 ports with no port buffer, that hold
link, flat timing's setup into the tracker's reset, and the static drop, which stays a `tool:` row. The final
top is routed, and its ECO was still running at this commit. Figures name their run in `runs/runs.rst`; the
records behind this pass are `runs/lane_closure.rst`, `runs/flat_timing.rst` (the partitions' views without
wires), `runs/partition_clock.rst` and `runs/handoff.rst`.

RTL freeze: the base RTL is that of commit 6027e28 with two later changes, the decimator's oscillator turn for
review row 23 (commit 6e49e10) and the NR decimator's own slip register (commit af568cb, timing only). The
outlines below are in the locked limits, and each level's pins, macros and power grid are recorded in
`flow/LEVEL/frozen.txt` (`make check-freeze`).

| Level | Die | Area |
|---|---|---|
| rxa_lane | 120 x 156 um | 18,720 um2 |
| rxa_tracker | 182 x 62 um | 11,284 um2 |
| rxa (top) | 496 x 234 um (2.12:1) | 116,064 um2 |

Base revision, figures from sign-off unless named otherwise:

| Item | Target | Measured |
|---|---|---|
| Lane throughput | 614.4 Msps per lane | 615.08 Msps in sign-off's goal (lane-13), 614.40 Msps in `rxa_tb +test=workload` |
| Core clock, lane | 904.225 ps, SS setup, SS and FF hold | SIGNOFF PASS (29 checks): setup +7.15 ps at SS, hold +2.85 ps at FF, both modes (lane-13) |
| Core clock, tracker | 904.225 ps | SIGNOFF PASS (28 checks): setup +9.4 ps at SS, hold +4.1 ps at FF (tracker-8 ECO 2) |
| Core clock, top | 904.225 ps | setup +7.9 ps at SS, hold -1.43 ps at FF on 1 of 4,986 endpoints (a scan link), with the partitions' views (top-7 after its second ECO); the first ECO had setup +3.17 ps and hold +8.1 ps |
| Lane size | about 22,000 cells | 54,718 cells at synthesis, 9,106 flops, 8,956 um2 of cells on the final layout (lane-13) |
| Tracker size | about 19,000 cells | 32,222 cells at synthesis (tracker-8) |
| Top size, own logic | about 10,000 cells | 10,921 cells at synthesis, partitions as blocks |
| Utilization | lanes 52%, tracker 54% | lane 52.1% and tracker 53.2% at placement with the base netlist; on the final layouts lane 58.6% (lane-13, over our 58% bound) and tracker 57.2% (tracker-8 ECO 2) |
| Outline | about 2:1 | die 496 x 234 um (2.12:1) |
| Channels | 12 um at most | 12.0 um between the tracker and lanes 1 and 2, lane gaps 3.98 to 4.03 um (top-7, `make check-channels`) |
| Vt mix | SLVT at most 25% of cells | lane 1.2% (lane-13), tracker 0.8%, top 7.3% (top-7) (`make check-vt`) |
| Clock skew, port registers | within 45 ps of the mean | lane 17.3 ps at SS (lane-13), tracker 18.2 ps; top within 45 ps in sign-off's clocks check (top-7) |
| Clock pin slew | 60 ps at TT | lane 38.5 ps (lane-13), tracker 31.3 ps; top passes sign-off's clocks check after its second ECO (the first read 118.7 ps behind a leaf buffer between both sides' far sinks) |
| Partition insertion delay | from the floorplan (plan, section Clock tree) | lane 314.0 ps at SS and 195.6 ps at FF from the port (lane-13, on its extraction); tracker 238.4 ps and 147.4 ps from the clock pin (tracker-8, placement estimates) |
| Scan | four chains per partition, chains 0 to 5 at the top | flushed on the final netlists (lane-13, tracker-8, top-7; `make check-scan-flush`) |
| Four-state reset, uplink, slip latency | no unknown control pin, 2 stages, D + 4 in every lane | pass on the RTL of this commit (`make check-reset-x`, `check-uplink-stages`, `check-slip-latency`) |
| Coverage | 90% of lines and branches | lane 100/100% and final lane 100/100% (sign-off); tracker, top and final top pass sign-off's coverage check in CI |
| Mutants | 85% of 30, 70% of 20 in control | every drawn mutant caught on the lane, final lane, top and final top (sign-off); tracker in CI |
| IR drop | 2% a rail, 0.5% inside a partition, 1.5% at the top | lane 0.33% and 0.37% (lane-13), tracker within 0.5% (tracker-8); top-7 1.85% (VDD) and 2.27% (VSS) in sign-off, which draws each partition's current from one node a pin (`tool:` row, tried again with signoff 1.6d, same figures); 0.83% and 0.83%, which passes, in our spread-load check (`make check-ir-spread`, own power estimate) |
| Flat timing | every level's netlist and parasitics, func and shift at SS and FF | top-7 after its second ECO with lane-13 and tracker-8 on sign-off's parasitics (`make flat-timing`): hold at FF -1.4 ps on the same scan link as sign-off (top-6 -48.9 ps, before the views carried their wires), shift SS passes; setup at SS -62.1 ps on 283 endpoints, all from the top's reset stage for the tracker (u_tracker_reset/reset_n_out, SDFHx1, 191 ps of slew on its output) into the tracker's reset tree, which the tracker's view passes; not yet traced |

Final revision (commit 82d1dff's ECO on the flow of commit af568cb):

| Item | Target | Measured |
|---|---|---|
| Lane sign-off | SIGNOFF PASS | final-2: 29 checks pass, setup +4.43 ps at SS, hold +1.42 ps at FF; [frozen] outline, pins and pin order pass against the base; SIGNOFF PASS (29 checks) in its --record run, which wrote its record row |
| Lane utilization | 56% (plan) | 61.3% on the final layout, within our 62% bound |
| Lane clocks | as the base | insertion 310.7 ps at SS and 192.8 ps at FF from the port, port skew 23.2 ps, clock pin slew 57.8 ps at SS (our check) |
| Lane macros and grid | the base's | `make check-freeze` passes on final-2 |
| Top | SIGNOFF PASS | top-final-1 routed on the base lane's views, its ECO on final-2's views in progress at this commit |

The tracker is the same in both revisions, so tracker-8's sign-off serves both.

## What is closed and what is open

Closed:

- Specification, interface specification, integration notes and the review table (`doc/`), with the final
  revision specified and reviewed (review rows 25 to 31, each fixed in the specification).
- Bit-exact models (`model/`) and self-checking benches for each level (`tb/`), for both revisions. The top
  bench judges an `NR_DRIFT` read once the model has passed it by the lane's 11-cycle lead; judged at once, the
  workload run failed at 6 of 12 seeds on the final and 1 on the base although RTL and model agreed.
- Constraints by mode, floorplan, grid, scan, clock tree, repair, routing and ECO scripts for every level, and
  the hand-off views (`make handoff`, `make handoff-all`).
- Partition clock trees designed from the floorplan (plan, section Clock tree; `runs/partition_clock.rst`).
- The lane: SIGNOFF PASS on lane-13, with the NR decimator's own slip register for the last setup miss and an
  ECO rule that splits nets of more than 100 loads (`runs/lane_closure.rst`).
- The partitions' timing views: they were written with no wire parasitics at all, since extraction in a session
  with a named corner annotates nothing to it. That, more than the missing derates, made the top read hold into
  the lanes about 32 ps better than the layout; the views now read the extraction back and stop if a clock net
  has no wire (`runs/flat_timing.rst`). The top keeps a hold budget at the partitions' clock pins for their own
  5% derates, which the views still leave out.
- The top's ECO: the hold floor covers the partitions' and SRAMs' data pins, new and changed nets are timed on
  placement estimates rather than wire load models, and only the changed nets are routed again (a full reroute
  lengthened top-7's clock trunks). Top-7 after its first ECO met setup and hold, routed clean and passed drc, and
  the second, with the clock leaves split by side, passes the clocks check.
- The `test_mode` buffer chain: its buffers now chain (top-6 hung all four on the port), in 40 um bins.
- `make signoff` builds the final lane and the final top after the base; the tracker is the same in both
  revisions, and its sign-off serves both.

Open (each sign-off item in `signoff/pending` with its figure):

- Top (top-7 after its second ECO): 321 ports have no port buffer, since the top's flow sets
  `DONT_BUFFER_PORTS` (the DFE pins of lanes 1 and 2 stand under the tracker and the egress pins 2 um above
  the lanes, where no row is); buffering them means a new placement of the top. Hold at FF -1.43 ps on one
  scan link whose capture register moved to the ECO's new leaf buffer, which the ECO timed on a placement
  estimate. Flat timing's setup at SS misses by 62.1 ps on the reset path into the tracker. The drop stays a
  `tool:` row; our spread-load check stands in.
- Lane utilization 58.6% on lane-13 against our 58% bound, after three attempts (lane-10 61.0%, lane-12 58.8%,
  lane-13 58.6%). The next is to free the delay cells for hold repair (the platform's list bars them).
- Final revision: the final top's ECO and sign-off, flat timing and the top's checks on the final, the
  hand-off of both tops and of the final lane, and release 1.0. Row 29's slip-latency check on the final is
  not written.
- Listed bench misses (`make bench-misses`): `rxa_tb +test=shift_slips` (review row 23) misses its bound by up
  to 1,331 against 655 because the 4-tap resampler's phase at the shifted band follows the fractional position;
  a 6-tap scratch copy passes, and that choice costs lane area and is not made. The final's `defer_step` runs
  fail in both halves alike because the tracker's peak search reports the NR timing error about 4 decimated
  samples off near lock (review rows 25 and 27); that wants a tracker change with its own review.
- Review row 24 (the long-CP timing error) stays listed. Weaknesses: signoff's own equivalence proof of
  surviving mutants stops with a Yosys assertion, so survivors are judged by reading them; the flat timing check
  leaves out coupling between levels; our spread-load drop uses our own power estimate; the tracker's
  insertion figures are still placement estimates.
- The west SRAMs stand unmirrored; mirroring was not tried again this pass.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 and KLayout.

## Test command

`make ci` (what `.ci/run` calls). It runs, side by side: the lane flow through global placement with the
constraint, floorplan, Vt, utilization, freeze and scan flush checks and the physical checks' bad cases, and
`signoff run --early` on the lane; the four-state reset, uplink and slip latency checks and the flat timing
check's bad cases, synthesis of the tracker and the top and `signoff run --early` on both; and `signoff run
--only lock,design,bench,coverage,mutants` on all three levels and on the final revision's lane and top.

`make signoff` builds every level of both revisions from a clean checkout to GDS, runs each level's ECO stage,
and runs the sign-off and our checks (hours, outside CI). Other targets: `make synth|floorplan|place|cts|route|finish LEVEL=rxa_lane|rxa_tracker|rxa`,
`make eco LEVEL=...`, `make views LEVEL=...`, `make global-route LEVEL=...`, `make flat-timing`, `make report-place`, `make picture`, `make bench LEVEL=...`, `make early LEVEL=...`, `make handoff LEVEL=... VARIANT=...`, `make check-ir-spread LEVEL=rxa`, `make bench-misses` (the top bench's listed misses), and for the final revision `make final-sources` and `make final-bench LEVEL=rxa_lane|rxa`; `VARIANT=final` builds the final's flow from the patched sources.
