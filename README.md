# RXA receive aligner

RXA aligns the receive streams of the four antennas of an LTE-NR handset modem for its two cell groups, in
ASAP7 at 1,105.92 MHz. Each of four lane partitions buffers both groups in SRAM rings, resamples the NR group
onto the LTE-locked grid with a Farrow resampler and applies timing slips. A tracker partition measures
timing and frequency error on the antenna-combined stream, and the top level closes both loops, holds the
AXI4-Lite register file and passes the uplink bus through. The specification is in `doc/plan.rst` and
`doc/interface.rst`. The final revision defers each slip to the next cyclic prefix of the carrier being read,
in the base's outline, pins, macro placement and grid.

<img src="runs/rxa_6_final.png" width="450" alt="rxa routed">

*The base top of rebuild-3 (flow at commit a3e5b5a, ECO of commit 854f653) after its ECO, with the four lanes
along the north edge and the tracker in the south band. Rebuild-6's lanes after their ECOs:
`runs/rxa_lane_6_final.png` and `runs/rxa_lane_final_6_final.png`; rebuild-3's tracker:
`runs/rxa_tracker_6_final.png`; the release run's final top: `runs/rxa_final_6_final.png`.*

## State at this record

**The design is not signed off.** Main holds the RTL with four faults of release 1.0 mended in both revisions: a
RESTART set false overflow and underflow bits in STATUS, an NR slip that reached the lanes just after a round's
sampling instant was split across the round's carriers (`runs/lane_faults.rst`), an APPLY that met an NR loop
update put a wrong rate word on the lanes' pins for 20 to 60 cycles (`runs/nr_rate_apply.rst`), and a write side
128 words or more ahead of its read side, which a long READ_DELAY gives, set underflow instead of overflow
(commits aaddc46 and 0e17408, `runs/read_delay_lead.rst`). Rebuild-6 laid out the lanes of both revisions
with every mend from an empty build folder (flow and ECO of commit d759100, whose RTL and flow are 0e17408's),
and both give SIGNOFF PASS on their ECO results and pass the release bars, every clock pin within 60 ps at TT
(`runs/lane_faults.rst`, `runs/runs.rst`). Rebuild-6's tracker was routed and through its ECO (61 cells added, setup +6.68 ps on its
final report) and its sign-off was running at this record, and both tops' flows, ECOs and sign-off
on the new lane views and the release bars of the tracker and both tops had not run. The tracker and the base top below
are rebuild-3's, with the lane RTL of commit 917703e, without the READ_DELAY mend.

- Base revision: rebuild-6's lane gives SIGNOFF PASS (setup +12.636 ps at SS, hold +8.043 ps at FF) in a run
  with `--record`, as its figures moved with the RTL, and passes the release bars (29 checks, record included). Rebuild-3's tracker gives SIGNOFF PASS and passes
  the release bars; rebuild-3's top, made with the old lane, gives SIGNOFF OPEN on one row, the static drop, a `tool:` row where sign-off draws each partition's whole current from
  one node a supply pin (1.85% on VDD and 2.27% on VSS at u_tracker against 1.5%). Our own check with that current
  spread over the partitions' pins stands in and passes (0.83%). With that row open the top fails the release bars
  (SIGNOFF FAIL, 29 passed, failed: ir). Flat timing and all our checks pass.
- Final revision, not signed off: rebuild-6's final lane gives SIGNOFF PASS and passes the release bars (30
  checks, record included), with
  [frozen] outline, pins and pin order against the base lane, every clock pin within 60 ps at TT (worst
  56.83 ps), setup +11.342 ps at SS and hold +6.051 ps at FF; utilization 60.5% (our 62% bound), SLVT 1.0%, and
  our scan flush, clock and freeze checks pass. The final top's flow, ECO and sign-off on the lane's new views
  and the final revision's release bars were not run, so the final top's figures below are release 1.0's.

The benches pass with the mends on both revisions and fail without them (`+test=slip_round` at the lane,
`+test=restart_status`, `+test=apply_update` and `+test=read_delay_lead` at the top). The trial patches `runs/lane_hold_cells.patch` and
`runs/lane_tree_trial.patch` are records outside the build and CI, and apply at commit a4fb125; the second is in
the flow as `flow/rxa_lane/tree.tcl`.

## Targets and results

Base revision: the lane from rebuild-6 (flow and ECO of commit d759100, sign-off with `--record`); the tracker
and the top from rebuild-3, whose top was made with rebuild-3's lane (the RTL of 917703e): the partitions' flows
at commit ee6040d and their ECOs at 854f653, the top's flow at a3e5b5a and its ECO at 854f653's scripts; the
top's sign-off at 8b2055d; the release bars at 7abcaae. Figures from sign-off unless named otherwise:

| Item | Target | Measured |
|---|---|---|
| Lane | SIGNOFF PASS | rebuild-6: SIGNOFF PASS (with `--record`); release bars pass, 29 checks; setup +12.636 ps at SS, hold +8.043 ps at FF, both modes |
| Tracker | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars pass; setup +5.497 ps at SS, hold +3.900 ps at FF |
| Top | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass (slack, electrical, clocks, routing, drc, lvs, levels and the rest), open the drop (`tool:` row); setup +12.354 ps at SS, hold +6.436 ps at FF in both modes; release bars fail on that row alone (SIGNOFF FAIL, 29 passed, failed: ir) |
| Lane throughput | 614.4 Msps per lane | 615.08 Msps in the lane's goal, 614.40 Msps in the top's |
| Core clock | 904.225 ps | met at every level, as above |
| Lane size | about 22,000 cells | rebuild-6: 55,073 cells at synthesis, 9,148 scan flops; 58,667 placed cells, 8,819.6 um2 of cells on the final layout |
| Tracker size | about 19,000 cells | 32,222 cells at synthesis; 33,386 placed cells, 5,383.7 um2 |
| Top size, own logic | about 10,000 cells | 11,125 cells at synthesis, partitions as blocks; 19,174 placed cells, 2,533.9 um2 |
| Utilization | lanes 52%, tracker 54% at placement, within 2 points at global placement (our CI bound); on the final layout our bounds of 58% (lane) and 60% (tracker) | final layouts lane 57.7% (rebuild-6) and tracker 57.2% (our check); at global placement lane 53.4% and tracker 53.5% (rebuild-1, the same flow); with the READ_DELAY mend the lane reads 53.8% at global placement (commit 0e17408, 6 threads as in CI) |
| Outline | about 2:1 | die 496 x 234 um (2.12:1); lane 120 x 156 um, tracker 182 x 62 um |
| Channels | 12 um at most | rebuild-3's top: 12.0 um between the tracker and lanes 1 and 2, lane gaps 3.98 to 4.03 um (our check) |
| Vt mix | SLVT at most 25% of cells | lane 1.5% of 58,667 (rebuild-6), tracker 0.8% of 33,386, top 7.0% of 19,174 cells (our check) |
| Clock skew, port registers | within 45 ps of the mean | lane 23.0 ps (rebuild-6) and tracker 16.9 ps at SS (our check); rebuild-3's top passes sign-off's clocks check |
| Clock pin slew | 60 ps at TT | lane 54.5 ps (rebuild-6; 54.464 ps in sign-off) and tracker 28.3 ps (our check); rebuild-3's top passes sign-off's clocks check |
| Partition insertion delay | from the floorplan (plan, section Clock tree) | lane 311.7 ps at SS and 187.4 ps at FF (rebuild-6), tracker 227.8 ps and 141.9 ps, from the port (our check) |
| IR drop | 2% a rail; 0.5% inside a partition, 1.5% at the top | lane 0.32% (rebuild-6), tracker 0.33% (sign-off); top 1.85% (VDD) and 2.27% (VSS) at u_tracker with each partition's current at one node (`tool:` row); our spread-load check 0.76% and 0.83% (PASS) |
| Flat timing | func and shift at SS and FF | rebuild-3, with its lane: PASS: func SS setup +16.2 ps and hold +29.6 ps, func FF hold +6.9 ps, shift SS and FF pass (`make flat-timing`, every level's netlist and sign-off parasitics) |
| Scan, reset, uplink, slip latency | chains flush; no unknown control pin; 2 stages; D + 4 | pass on every level of rebuild-3 and on rebuild-6's lanes (`make check-scan-flush`, `check-reset-x`, `check-uplink-stages`, `check-slip-latency`) |
| Frozen floorplan | pins, macros and grid as recorded | `make check-freeze` passes on rebuild-6's lane and rebuild-3's top |
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | pass in sign-off on every level (rebuild-6's lane: 100% of 30 and of 20, lines 99.4%; rebuild-3's top: 86.7% of mutants, 95% in control) |

Final revision: the lane from rebuild-6 (commit d759100, with every mend, sign-off with `--record`); the top
from the release run of release 1.0 (commit a4fb125, RTL with the three faults, made with that run's final
lane). The tracker is the same in both revisions, so the base tracker's sign-off serves both.

| Item | Target | Measured |
|---|---|---|
| Final lane | SIGNOFF PASS | rebuild-6: SIGNOFF PASS (with `--record`); release bars pass, 30 checks; with [frozen] outline, pins and pin order against the base lane; setup +11.342 ps at SS, hold +6.051 ps at FF |
| Final lane utilization | 56% (plan), within our 62% bound | 60.5% on the final layout, 9,246.8 um2 of cells (our check; sign-off's area) |
| Final lane clocks | as the base | insertion 312.4 ps at SS and 188.4 ps at FF from the port, port skew 19.2 ps at SS, clock pin slew 56.8 ps at TT (our check; 56.83 ps in sign-off) |
| Final lane macros, grid, Vt, drop | the base's; SLVT at most 25%; 0.5% | `make check-freeze` passes; SLVT 1.0% of 61,414 cells; drop 0.32% and 0.25% (sign-off) |
| Final top | SIGNOFF PASS | SIGNOFF FAIL (29 passed): macros fails (9 obstruction differences between the lane abstract that the top was made with and that of the lane's ECO result, listed), ir open (`tool:` row, 1.85% and 2.27%); slack, electrical, clocks, routing, lvs and the rest pass (drc 0); setup +14.108 ps at SS, hold +7.645 ps at FF. Its ECO added 476 cells in two passes, routed to no marker; setup +14.1 ps at SS and hold +7.6 ps at FF in its hand-off reports |
| Final top [frozen] | outline, pins and pin order of the base top | pass (sign-off's frozen check); macros and grid pass `make check-freeze` |
| Final top checks | as the base | scan flush, channels (12.0 um, gaps 3.98 to 4.03 um), Vt 6.9% SLVT of 19,528 cells, spread-load drop 0.88% (VDD) and 0.84% (VSS), four-state reset, uplink stages and slip latency with deferral on: all pass |
| Flat timing, final | func and shift at SS and FF | PASS: func SS setup +13.5 ps and hold +27.2 ps, func FF hold +2.2 ps, shift SS and FF pass |

## Release 1.0

Release 1.0 is commit a4fb125, with the three faults above. Its release run (`runs/release.rst`) built both
revisions in one build folder over several sessions and steered two steps by hand. Both partitions and the final
lane gave SIGNOFF PASS and passed the release bars; the base top gave SIGNOFF OPEN on the drop's `tool:` row
(setup +26.339 ps, hold +5.602 ps); the final top failed sign-off's macros check as well, as it was made with the
abstract of the final lane before its ECO, whose reroute moved the abstract's bloated obstructions by 48 nm (the
abstracts now cover the whole outline). The release run's figures are in `runs/release.rst` and `runs/runs.rst`.

RTL freeze: the base RTL is that of commit 6027e28 with four later changes: the decimator's oscillator turn for
review row 23 (commit 6e49e10), the NR decimator's own slip register (commit af568cb, timing only), the two lane
faults (commit 31d0988) and the NR rate word (commit a3e5b5a). The final revision's RTL is the base's with
`eco/final.patch`. The outlines are in the locked limits, and each level's pins, macros and power grid are
recorded in `flow/LEVEL/frozen.txt` (`make check-freeze`).

## What is closed and what is open

Closed:

- The two lane faults of release 1.0 (false STATUS bits after a RESTART, an NR slip split across a round's
  carriers), mended in the RTL of both revisions with a bench test each that fails before the mend; the NR
  deferral enable of the final revision is taken once a round. The tracker's equivalence waiver lists the
  timing error's sign copies by bit, and CI holds the placed lane within 2 points of its target.
- The top's NR rate word while an APPLY meets an NR loop update: an APPLY whose feed-forward product finished as
  the update restarted the shared multiplier put the integral alone on the lanes' pins, and one served between
  the update's integral product and its frequency estimate put the new integral with the old frequency's term
  there. The update's own feed-forward product now serves such an APPLY, in both revisions, and
  `+test=apply_update` at the top fails before the mend and passes after it.
- A write side 128 words or more ahead of its read side set underflow and no overflow, in both revisions. Each
  carrier now counts the turns of its 8-bit lead (3 bits), so leads up to 1,919 words overflow and their fetches
  do not underflow. `+test=read_delay_lead` at the top fails before the mend and passes after it, in both
  revisions (`runs/read_delay_lead.rst`, with the area of the versions tried against our placement bound).
- Specification, interface specification, integration notes and the review table (`doc/`), with the final
  revision specified and reviewed (review rows 25 to 31, each fixed in the specification).
- Bit-exact models (`model/`) and self-checking benches for each level (`tb/`), for both revisions.
- Constraints by mode, floorplan, grid, scan, clock tree, repair, routing and ECO scripts for every level, and
  the hand-off views (`make handoff`, `make handoff-all`), built from the release run for every level and
  revision (`runs/handoff.rst`).
- Partition clock trees designed from the floorplan (plan, section Clock tree; `runs/partition_clock.rst`);
  timing views with their wires, their own derates and the early arrival of each clocked output at FF, one
  corner a session (`runs/flat_timing.rst`, `runs/top_closure.rst`, `runs/top_broadcast.rst`).
- `make -j 4 signoff` builds both revisions side by side in their order and runs every sign-off and our checks,
  each verdict in `build/signoff/status.txt`; `make release` runs the release bars. Stages, ECOs and views keep
  their results while their inputs' content is unchanged, so a run resumes in its build folder.
- Rebuild-6's lanes of both revisions, with every mend (section State at this record): SIGNOFF PASS on their ECO
  results and the release bars pass, every clock pin within 60 ps at TT, and our checks pass.
- Rebuild-3's base tracker: SIGNOFF PASS and the release bars pass.
- Two flow faults that rebuild-3's final lane showed, mended: the tree stage's scan reorder removed a repair
  buffer whose one load was a buffer with functional loads (commit 28270c3), and the lanes' ECO left a clock leaf
  at 60.8 ps at TT under its old split bound (commit 3971d27) and a far clock sink that no leaf took at 60.97 ps
  (commit 7b603d0, rebuild-4); an ECO pass that stops with RSZ-0074 runs again
  with no buffer added or removed (commit 8b2055d). `runs/lane_faults.rst` has the runs.
- Release 1.0 (commit a4fb125), with the three faults: both partitions and the final lane SIGNOFF PASS and pass
  the release bars; the base top SIGNOFF OPEN on the `tool:` row alone; the final top passes every check but
  macros (listed) and the `tool:` row. The final's outline, pins, pin order, macros and grid match the base's
  at the lane and the top.

Open (each sign-off item in `signoff/pending` with its figure):

- Both revisions with the new lanes (section State at this record): the tracker's rebuild, both tops' flows,
  ECOs and sign-off on rebuild-6's lane views, flat timing and the top checks on them, and the release bars of
  the tracker and both tops. Our own checks did not see the first final lane's undriven buffer input (the scan flush drives the shift path alone); sign-off's structure, equivalence
  and gate-level checks did.
- A clean build of both revisions takes longer than a session here: rebuild-6's lanes took 1 h 39 min and 1 h
  46 min to their final reports and 2 h 0 min and 2 h 34 min in their ECOs, side by side, and the tops need the
  tracker's ECO and the lanes' views first. Two lane ECOs and the tracker's together need more memory than the
  machine has, so the tracker's ECO waits for a lane's.
- The top model clears A, I and F of a disabled loop only at its next update, where the design clears them at
  once, so a bench that reads NR_FREQ just after a loop disable would need the model changed.
- The final top of release 1.0 fails sign-off's macros check (`signoff/pending`): its flow starts on the
  abstract of the final lane's routed database, beside the lane's ECO, and the ECO, which routes every net
  again, moved the abstract's bloated obstructions 48 nm west on nine layers (pins unchanged). The abstracts
  now cover the partition's whole outline (`flow/common/write_views.tcl`, after the release); the final top
  must be built again to judge it.
- The static drop at both tops, a `tool:` row: sign-off's solver draws each partition's whole current from one
  node a supply pin (1.85% and 2.27% against 1.5%, the same on every top since top-6); our spread-load check
  (`make check-ir-spread`, own power estimate) stands in and passes at 0.83%. With the row open the tops fail the
  release bars, so the design is not signed off. The row is tried again at the next top sign-off (signoff 1.6d).
- Lane utilization read 58.6% in release 1.0 against our 58% bound. The tree stage since then
  (`flow/rxa_lane/tree.tcl`, BUFx12 fan-out buffers and HB*xp67 delay cells for hold) reads 57.7% on rebuild-6's
  base lane layout with the READ_DELAY mend (PASS, 0.3 points of margin). A resumed release run of release 1.0
  must use commit a4fb125.
- The release run was steered by hand twice (`runs/release.rst`): the base top's flow in the fourth run, and
  the last steps of the base top's ECO after its Vt trim stopped on ORD-2018. A clean build of both revisions
  takes longer than a session here, so the run resumed three times in its build folder. The lane's ECO routes
  every signal net again in its guides at its first try, which kept the slack that a full reroute had lost, but
  not the time: rebuild-3's base lane ECO took 2 h 14 min beside other runs, as its second pass, which routes the
  changed nets alone, stopped once with DRT-1231 on a kept scan flop's SE pin. The base top's ECO in rebuild-3
  stopped twice with OpenROAD's ORD-2018 at the start of its second pass and ran through at the third try.
- Listed bench misses (`make bench-misses`): `rxa_tb +test=shift_slips` (review row 23) misses its bound by up
  to 1,331 against 655 because the 4-tap resampler's phase at the shifted band follows the fractional position;
  a 6-tap scratch copy passes, and that choice costs lane area and is not made. The final's `defer_step` runs
  fail in both halves alike because the tracker's peak search reports the NR timing error about 4 decimated
  samples off near lock (review rows 25 and 27); that wants a tracker change with its own review.
- The READ_DELAY mend leaves three cases as they were (`runs/read_delay_lead.rst`): a read start while reading,
  after which the lead jumps by the old read base unseen by the turn count; a carrier whose samples stop while
  its read side goes on, whose far flag, taken at writes, keeps its value; and a read side more than 123 words
  ahead of its write side, which the 8-bit fetch compare misreads. The lane model counts a fetch of a lapped
  ring as a possible underflow, so only the top bench's `+test=read_delay_lead` holds the mend: the lane
  bench never turns the count (lines 108 to 111 of `rtl/lane/rxa_lane_write_side.sv` are the lane sign-off's
  only uncovered lines).
- Review row 24 (the long-CP timing error) stays listed. Weaknesses: signoff's own equivalence proof of
  surviving mutants stops with a Yosys assertion, so survivors are judged by reading them; the flat timing check
  leaves out coupling between levels; our spread-load drop uses our own power estimate; the final's slip
  latency check does not exercise the due retard (review row 29); OpenROAD stops at random with ORD-2018 in its
  multi-threaded arrival search, and the same step on the same inputs then runs through; hold at SS with the
  partitions' slow views reads each clocked output at its late arrival, about 4% of its clock-to-output
  optimistic, which flat timing covers; the shadow configuration's chain was judged by flat timing, not by a
  slew limit at the partitions' pins, which the views do not carry.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog 13 and KLayout.
Only SIGNOFF PASS is signed off. Where the command cannot serve the design, the item stays open in
`signoff/pending` with a reason that starts with `tool:`, and our own smallest check stands in: at the tops, the
static drop with each partition's current spread over its supply pins (`make check-ir-spread`).

## Test command

`make ci` (what `.ci/run` calls). It runs, side by side: the lane flow through global placement with the
constraint, floorplan, Vt, utilization (at most 54%), freeze and scan flush checks and the physical checks' bad cases, and
`signoff run --early` on the lane; the four-state reset, uplink and slip latency checks on both revisions, the
simulation checks' and the flat timing check's bad cases, synthesis of the tracker and the top and `signoff run --early` on both; and `signoff run
--only lock,design,bench,coverage,mutants` on all three levels and on the final revision's lane and top.

`make -j 4 signoff` builds every level of both revisions from a clean checkout to GDS, runs each level's ECO
stage, and runs the sign-off and our checks (hours, outside CI), with each verdict in
`build/signoff/status.txt`. Other targets: `make synth|floorplan|place|cts|route|finish LEVEL=rxa_lane|rxa_tracker|rxa`,
`make eco LEVEL=...`, `make views LEVEL=...`, `make views-routed LEVEL=...`, `make final-report LEVEL=...`, `make global-route LEVEL=...`, `make flat-timing`, `make report-place`, `make picture`, `make bench LEVEL=...`, `make early LEVEL=...`, `make handoff LEVEL=... VARIANT=...`, `make check-ir-spread LEVEL=rxa`, `make bench-misses` (the top bench's listed misses), and for the final revision `make final-sources` and `make final-bench LEVEL=rxa_lane|rxa`; `VARIANT=final` builds the final's flow from the patched sources.
