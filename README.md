# RXA receive aligner

RXA aligns the receive streams of the four antennas of an LTE-NR handset modem for its two cell groups, in
ASAP7 at 1,105.92 MHz. Each of four lane partitions buffers both groups in SRAM rings, resamples the NR group
onto the LTE-locked grid with a Farrow resampler and applies timing slips. A tracker partition measures
timing and frequency error on the antenna-combined stream, and the top level closes both loops, holds the
AXI4-Lite register file and passes the uplink bus through. The specification is in `doc/plan.rst` and
`doc/interface.rst`.

<img src="runs/rxa_6_final.png" width="450" alt="rxa routed">

*The base top of the release run after its ECO (commit 0e45209), with the four lanes along the north edge and the tracker in the south band.
The final top is `runs/rxa_final_6_final.png` (top-final-2), and the partitions' own pictures are
`runs/rxa_lane_6_final.png` (lane-13 after its ECO) and `runs/rxa_tracker_6_final.png` (tracker-8 after its
second ECO).*

## Status

This is the closure pass of both revisions. The clean `make -j 4 signoff` run started at commit 2b2d6ea from an
empty build folder, and resumed in the same build folder at commit 0e45209 (the same flow, with make's
`final-report` target), has built every level of the base revision and run its sign-off (`runs/release.rst`,
sections Fourth run and Fourth run, resumed). Both partitions give SIGNOFF PASS; the base top gives SIGNOFF OPEN
on the `tool:` row alone, so it is not signed off:

- rxa_lane: SIGNOFF PASS, 29 checks, setup +7.151 ps at SS and hold +2.850 ps at FF (lane-13's figures to the
  last digit); our checks pass except the lane's utilization, 58.6% against our 58% bound (listed).
- rxa_tracker: SIGNOFF PASS, 29 checks, setup +5.497 ps and hold +3.900 ps; our checks pass.
- rxa (base top), with its ECO run by make on the views of the lane's ECO result: SIGNOFF OPEN with 29 checks
  passing, setup +26.339 ps at SS and hold +5.602 ps at FF in both modes, drc and lvs clean; open only the
  static drop, a `tool:` row (1.85% and 2.27% at u_tracker, as top-9). Our checks on it (scan flush, channels,
  Vt, freeze, spread-load drop) pass, and flat timing passes in both modes at SS and FF (setup +7.2 ps, hold
  +5.6 ps at FF). This sign-off ran by hand on the ECO result while make stood stopped: the ECO's Vt trim had
  stopped on OpenROAD's random ORD-2018, and its last steps were run again by hand with make's command lines.
  Make's own run of the top's sign-off then read the same on every check group that it finished (ir open,
  the rest passing, lvs included) and was ended in its drc check at the session's end, before its verdict and
  before make's own run of our checks on the top.

The final revision is not signed off. In the same run the final lane is routed to no marker; its ECO, which
routes every net again (some two hours), was ended in its detailed route since it could not finish within the
session, and the final top's flow on the final lane's routed views reached its final report with a clean
detailed route (setup +10.73 ps on the flow's report; hold is left to its ECO). Release 1.0 is not made. The lane's utilization has a change ready, tried to global route only (57.4% with the same
timing; `runs/lane_closure.rst`), which is not in the flow, since it restarts every level.

Before the release run, the base top of top-9 (flow and ECO of commit fe718c9, on lane-13's and tracker-8's views) gave SIGNOFF OPEN
with 28 checks passing, setup +26.7 ps at SS and hold +7.7 ps at FF in both modes, and only the static drop
open. Flat timing passes on it in both modes at SS and FF (setup +7.2 ps inside lane 3, hold +6.7 ps), with
every level's netlist and sign-off parasitics. Two causes were fixed for this (`runs/top_broadcast.rst`): each
partition's pins of a shadow configuration net now have a buffer of their own in the channel, chained from the
driver (one inverter had driven 372 um to all five partitions, flat SS setup -116.3 ps), and the partitions'
fast views give each clocked output its early arrival, which `write_timing_model` does not (the top had read
hold from the tracker 11.4 ps better than flat timing). The static drop at each top stays a `tool:` row, since
sign-off's solver draws each partition's current from one node a pin; our spread-load check stands in and
passes. The earlier fixes of this pass (port buffers, the views' derates, the tracker's reset stage and the
ECO's second pass) are traced in `runs/top_closure.rst`. The top's clock tree hook (commit b30dbf6) and ECO
(commit 2400be7) changed after top-9, and the release run's base top is the first built with both.

The final top is not signed off. Top-final-3 (the same flow and ECO as top-9, on final-2's and tracker-8's views)
gave SIGNOFF FAIL on four clock leaf buffer inputs at 0.3278 ns of slew at FF against 0.32 ns, behind a branch
buffer that the tree builder left 92 um from its loads; its other 28 checks pass, with setup +27.5 ps at SS, hold
+5.6 ps at FF, drc, lvs and the [frozen] outline, pins and pin order against the base top. With the branch
buffers moved to their loads (commit b30dbf6), top-final-4 passed electrical and slack (setup +13.1 ps, hold
+8.0 ps) in a partial run and failed clocks: three register clock pins behind one leaf read 67.1 ps of slew at
TT against 60 ps. Flat timing on top-final-3 missed hold at FF by 3.7 ps on two paths from the `scan_in` ports.
The top's ECO now splits clock leaves at 60 ps at SS and holds register pins fed from input ports to 20 ps of hold
(commit 2400be7, `runs/top_broadcast.rst`, section Top ECO after top-final-4); no final top has been built with it
yet.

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
| Core clock, lane | 904.225 ps, SS setup, SS and FF hold | SIGNOFF PASS (29 checks): setup +7.15 ps at SS, hold +2.85 ps at FF, both modes (lane-13, and the clean run of commit 41245dd with the same figures) |
| Core clock, tracker | 904.225 ps | SIGNOFF PASS (29 checks): setup +5.50 ps at SS, hold +3.90 ps at FF (clean run of commit 41245dd; tracker-8 ECO 2 read +9.4 ps and +4.1 ps with the same cell area, not traced) |
| Core clock, top | 904.225 ps | release run (commit 0e45209, `runs/release.rst`): SIGNOFF OPEN, 29 checks pass (slack, electrical, clocks, routing, drc, lvs, levels), setup +26.339 ps at SS and hold +5.602 ps at FF in both modes; open: the drop (`tool:` row) (top-9: setup +26.7 ps, hold +7.7 ps) |
| Lane size | about 22,000 cells | 54,718 cells at synthesis, 9,106 flops, 8,956 um2 of cells on the final layout (lane-13) |
| Tracker size | about 19,000 cells | 32,222 cells at synthesis (tracker-8) |
| Top size, own logic | about 10,000 cells | 10,921 cells at synthesis, partitions as blocks |
| Utilization | lanes 52%, tracker 54% | lane 52.1% and tracker 53.2% at placement with the base netlist; on the final layouts lane 58.6% (lane-13, over our 58% bound) and tracker 57.2% (tracker-8 ECO 2) |
| Outline | about 2:1 | die 496 x 234 um (2.12:1) |
| Channels | 12 um at most | 12.0 um between the tracker and lanes 1 and 2, lane gaps 3.98 to 4.03 um (top-9, `make check-channels`) |
| Vt mix | SLVT at most 25% of cells | lane 1.2% (lane-13), tracker 0.8%, top 6.9% of 19,310 cells (top-9) (`make check-vt`) |
| Clock skew, port registers | within 45 ps of the mean | lane 17.3 ps at SS (lane-13), tracker 18.2 ps; top-9 passes sign-off's clocks check |
| Clock pin slew | 60 ps at TT | lane 38.5 ps (lane-13), tracker 31.3 ps; top-9 passes sign-off's clocks check |
| Partition insertion delay | from the floorplan (plan, section Clock tree) | lane 314.0 ps at SS and 195.6 ps at FF from the port (lane-13, on its extraction); tracker 238.4 ps and 147.4 ps from the clock pin (tracker-8, placement estimates) |
| Scan | four chains per partition, chains 0 to 5 at the top | flushed on the final netlists (lane-13, tracker-8, top-9, final-2, top-final-3; `make check-scan-flush`) |
| Four-state reset, uplink, slip latency | no unknown control pin, 2 stages, D + 4 in every lane | pass on the RTL of this commit (`make check-reset-x`, `check-uplink-stages`, `check-slip-latency`) |
| Coverage | 90% of lines and branches | lane 100/100% and final lane 100/100% (sign-off); tracker, top and final top pass sign-off's coverage check in CI |
| Mutants | 85% of 30, 70% of 20 in control | every drawn mutant caught on the lane, final lane, top and final top (sign-off); tracker in CI |
| IR drop | 2% a rail, 0.5% inside a partition, 1.5% at the top | lane 0.33% and 0.37% (lane-13), tracker within 0.5% (tracker-8); at the top sign-off reads 1.85% (VDD) and 2.27% (VSS) at u_tracker on top-9 and top-final-3, drawing each partition's current from one node a pin (`tool:` row, tried again in this pass with signoff 1.6d, same figures); our spread-load check (`make check-ir-spread`, own power estimate) reads 0.83% and 0.83% on top-9 and 0.88% and 0.84% on top-final-3, which pass |
| Flat timing | every level's netlist and parasitics, func and shift at SS and FF | passes on the release run's base top with its lane and tracker (commit 0e45209): func SS setup +7.2 ps and hold +28.7 ps, func FF hold +5.6 ps, shift SS and FF pass; passes on top-9 with lane-13 and tracker-8 on sign-off's parasitics (`make flat-timing`): func SS setup +7.2 ps (inside lane 3) and hold +24.2 ps, func FF hold +6.7 ps, shift SS and FF pass (top-8: SS setup -34.2 ps on the shadow configuration, FF hold -0.4 ps; `runs/top_broadcast.rst`) |

Final revision (lane: commit 82d1dff's ECO on the flow of commit af568cb; top: top-final-3, flow and ECO of commit fe718c9):

| Item | Target | Measured |
|---|---|---|
| Lane sign-off | SIGNOFF PASS | final-2: 29 checks pass, setup +4.43 ps at SS, hold +1.42 ps at FF; [frozen] outline, pins and pin order pass against the base; SIGNOFF PASS (29 checks) in its --record run, which wrote its record row |
| Lane utilization | 56% (plan) | 61.3% on the final layout, within our 62% bound |
| Lane clocks | as the base | insertion 310.7 ps at SS and 192.8 ps at FF from the port, port skew 23.2 ps, clock pin slew 57.8 ps at SS (our check) |
| Lane macros and grid | the base's | `make check-freeze` passes on final-2 |
| Top sign-off | SIGNOFF PASS | top-final-3: SIGNOFF FAIL on electrical (four clock pins at 0.3278 ns of slew at FF against 0.32 ns); 28 checks pass ([frozen] outline, pins and pin order against the base top, slack, clocks, drc, lvs), setup +27.5 ps at SS, hold +5.6 ps at FF; open: the drop (`tool:` row, 1.85% and 2.27%) (top-final-2: SIGNOFF OPEN, setup +13.3 ps, hold +8.5 ps, flat timing failing) |
| Top checks | as the base | scan flush, channels (12.0 um, gaps 3.98 to 4.03 um), Vt 6.8% SLVT of 19,751 cells, freeze, spread-load drop 0.88% (VDD) and 0.84% (VSS) all pass on top-final-3 |
| Flat timing, final | func and shift at SS and FF | top-final-3 with final-2 and tracker-8: func SS setup +13.5 ps and hold +8.4 ps, shift SS passes; func and shift FF hold -3.7 ps on 2 endpoints (`scan_in[3]` and `scan_in[0]` into the loop filters' scan inputs) (top-final-2: SS setup -116.3 ps on the shadow configuration) |
| RTL checks, final | as the base | four-state reset, uplink stages and slip latency with deferral on pass (`make check-reset-x-final`, `check-uplink-stages-final`, `check-slip-latency-final`) |

The tracker is the same in both revisions, so tracker-8's sign-off serves both.

## What is closed and what is open

Closed:

- Specification, interface specification, integration notes and the review table (`doc/`), with the final
  revision specified and reviewed (review rows 25 to 31, each fixed in the specification).
- Bit-exact models (`model/`) and self-checking benches for each level (`tb/`), for both revisions. The top
  bench judges an `NR_DRIFT` read once the model has passed it by the lane's 11-cycle lead.
- Constraints by mode, floorplan, grid, scan, clock tree, repair, routing and ECO scripts for every level, and
  the hand-off views (`make handoff`, `make handoff-all`).
- Partition clock trees designed from the floorplan (plan, section Clock tree; `runs/partition_clock.rst`).
- The lane: SIGNOFF PASS on lane-13 (`runs/lane_closure.rst`); the final lane: SIGNOFF PASS on final-2.
- The partitions' timing views carry their wires (`runs/flat_timing.rst`) and, since this pass, their own
  derates in each input check; the top no longer keeps a hold budget at the partitions' clock pins, and the
  clock's uncertainty now holds there for setup too (`runs/top_closure.rst`).
- The top: a buffer on every switching port, its reset stage for the tracker on the tracker's clock branch,
  and an ECO that routes the nets at the routed database's markers again, moves ingress buffers off the
  tracker, and takes a second pass on its own routed result for setup and hold (`runs/top_closure.rst`).
- The final revision's checks: slip latency with deferral on (`make check-slip-latency-final`, review row
  29), four-state reset and uplink stages on the final's RTL, and the final top's [frozen] outline, pins and
  pin order against the base top.
- The shadow configuration's nets have a chained buffer for each partition, and the partitions' fast views give
  each clocked output its early arrival; flat timing passes on top-9 in both modes at SS and FF
  (`runs/top_broadcast.rst`).
- `make -j 4 signoff` builds the levels side by side in their order, the final lane and the final top after
  the base's, and `make release` runs the release bars; the tracker is the same in both revisions, and its
  sign-off serves both. Each top's flow starts on its lane's views from the lane's routed database, beside the
  lane's ECO, and its ECO and sign-off read the views of the lane's ECO result (commits 8bfff32 and ecad68a).
  The ECO stage and the views keep their results while their inputs' content is unchanged. Sign-off runs
  and our checks write their verdicts to `build/signoff/status.txt` and stop no later level; the target fails
  at the end on any FAIL.
- Both partitions rebuilt by one clean run to SIGNOFF PASS (commit 41245dd, `runs/release.rst`).
- The west SRAM mirrored (MY) was tried once on the lane with its pins on their tracks: it routes clean on
  the cut-down database and halves its nets' length, but does not shorten its paths in time, so R0 stays
  (`runs/sram_mirror.rst`).

Open (each sign-off item in `signoff/pending` with its figure):

- The static drop at both tops stays a `tool:` row: sign-off's solver draws each partition's current from one
  node a pin (1.85% and 2.27% against 1.5%), and our spread-load check stands in and passes.
- The final top is not signed off. Top-final-3 gave SIGNOFF FAIL on its clock pin slew at FF (0.3278 ns on
  four leaf buffer inputs against 0.32 ns). Top-final-4, with the branch buffers moved (commit b30dbf6), passed
  electrical and slack in a partial run but failed clocks on three register clock pins at 67.1 ps of slew at TT
  against 60 ps; the leaf behind them was not split. The ECO now splits the top's leaves at 60 ps at SS and
  gives a BUFx24 driver to a leaf with no side to split (commit 2400be7); not yet run on a final top, so
  `signoff/pending` no longer carries the row and the next run judges it.
- Flat timing on top-final-3 misses hold at FF by 3.7 ps and 2.4 ps on the paths from `scan_in[3]` and
  `scan_in[0]` into the loop filters' scan inputs. The ports' input delays count from the reference register
  that the constraints pick when they are read, which in the flat session is a lane 3 register at 306.4 ps.
  The top's ECO now holds register pins fed from input ports to 20 ps (commit 2400be7); not yet run on a final
  top. Top-9's flat timing passes.
- Lane utilization 58.6% on lane-13 against our 58% bound, after four attempts (lane-10 61.0%, lane-12 58.8%,
  lane-13 58.6%, and a trial to global route with the HB*xp67 delay cells freed for hold repair, 58.2%). A
  fifth trial to global route, with those delay cells and BUFx12 in place of the tree builder's BUFx24 fan-out
  buffers, reads 57.4% with the same timing and a shorter tree (`runs/lane_closure.rst`, sections Delay cells);
  it is the change for the lane's next build, not taken into this release run's flow, since it restarts both
  partitions and every level after them.
- Release 1.0 is not made. The clean run of commit 2b2d6ea, resumed at commit 0e45209 in the same build folder,
  has the base revision built and its sign-off run (lane and tracker SIGNOFF PASS, base top SIGNOFF OPEN on the
  `tool:` row); the final lane's ECO (ended in the session, see above), the final top's ECO, both final
  sign-offs and `make release` remain (`runs/release.rst`). The run was steered by hand twice: the
  base top's flow in the fourth run, and the last steps of the base top's ECO after the Vt trim stopped on
  ORD-2018, which the ECO stage retries for its passes but not for the trim (fix not yet in the flow). Both
  revisions from a clean checkout need some 10 hours here, longer than a session, so the run resumes from its
  build folder; a trial of the tracker's ECO with incremental routing was stopped for memory in its detailed
  route's first iteration (11.4 GB, as much as a full route), so its time is not known. The hand-off of both
  partitions is built from the release run's ECO results; that of the tops and of the final lane is from the
  previous pass's layouts (`runs/handoff.rst`), and the final top's from top-final-3, which is not signed off.
- Listed bench misses (`make bench-misses`): `rxa_tb +test=shift_slips` (review row 23) misses its bound by up
  to 1,331 against 655 because the 4-tap resampler's phase at the shifted band follows the fractional position;
  a 6-tap scratch copy passes, and that choice costs lane area and is not made. The final's `defer_step` runs
  fail in both halves alike because the tracker's peak search reports the NR timing error about 4 decimated
  samples off near lock (review rows 25 and 27); that wants a tracker change with its own review.
- Review row 24 (the long-CP timing error) stays listed. Weaknesses: signoff's own equivalence proof of
  surviving mutants stops with a Yosys assertion, so survivors are judged by reading them; the flat timing check
  leaves out coupling between levels; our spread-load drop uses our own power estimate; the tracker's
  insertion figures are still placement estimates; the final's slip latency check does not exercise the due
  retard (review row 29); OpenROAD stops at random with ORD-2018 in its multi-threaded arrival search (seen in
  the final top's second ECO pass, the base top's first pass and, in the release run, the base top's Vt trim),
  and the same step on the same inputs then ran through; hold at SS with the
  partitions' slow views reads each clocked output at its late arrival, about 4% of its clock-to-output
  optimistic, which flat timing covers; the shadow configuration's chain was judged by flat timing, not by a
  slew limit at the partitions' pins, which the views do not carry.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 and KLayout.

## Test command

`make ci` (what `.ci/run` calls). It runs, side by side: the lane flow through global placement with the
constraint, floorplan, Vt, utilization, freeze and scan flush checks and the physical checks' bad cases, and
`signoff run --early` on the lane; the four-state reset, uplink and slip latency checks on both revisions, the
simulation checks' and the flat timing check's bad cases, synthesis of the tracker and the top and `signoff run --early` on both; and `signoff run
--only lock,design,bench,coverage,mutants` on all three levels and on the final revision's lane and top.

`make -j 4 signoff` builds every level of both revisions from a clean checkout to GDS, runs each level's ECO
stage, and runs the sign-off and our checks (hours, outside CI), with each verdict in
`build/signoff/status.txt`. Other targets: `make synth|floorplan|place|cts|route|finish LEVEL=rxa_lane|rxa_tracker|rxa`,
`make eco LEVEL=...`, `make views LEVEL=...`, `make views-routed LEVEL=...`, `make final-report LEVEL=...`, `make global-route LEVEL=...`, `make flat-timing`, `make report-place`, `make picture`, `make bench LEVEL=...`, `make early LEVEL=...`, `make handoff LEVEL=... VARIANT=...`, `make check-ir-spread LEVEL=rxa`, `make bench-misses` (the top bench's listed misses), and for the final revision `make final-sources` and `make final-bench LEVEL=rxa_lane|rxa`; `VARIANT=final` builds the final's flow from the patched sources.
