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
`runs/rxa_lane_6_final.png` and `runs/rxa_lane_final_6_final.png`; rebuild-7's tracker, whose picture is byte
for byte rebuild-3's: `runs/rxa_tracker_6_final.png`; the release run's final top: `runs/rxa_final_6_final.png`.*

## State at this record

**The design is not signed off.** Main holds the RTL with five faults of release 1.0 mended in both revisions,
each with a bench test that fails before its mend:

| Mend | Where | Commit | Test |
|---|---|---|---|
| False overflow and underflow bits in STATUS after a RESTART | lane | 31d0988 | `+test=restart_status` (top) |
| An NR slip split across a round's carriers | lane | 31d0988 | `+test=slip_round` (lane) |
| A wrong NR rate word for 20 to 60 cycles when an APPLY meets an NR loop update | top | a3e5b5a | `+test=apply_update` (top) |
| A write side 128 words or more ahead of its read side flagged as underflow | lane | aaddc46, 0e17408 | `+test=read_delay_lead` (top) |
| A stopped NR stream not flagged as underflow, and a read side 128 or more words ahead misread | lane | cd2f1f0, 1f3bda8 | `+test=stopped_stream` (top), `+test=overflow` and `+test=wrap` (lane) |

The layouts do not all carry the RTL as it stands. Each level's last finished layout:

| Level | Revision | Last finished layout | Mends it lacks | Sign-off |
|---|---|---|---|---|
| Lane | base | rebuild-6: flow and ECO of d759100, lane RTL of 0e17408 | the stopped-stream mend | SIGNOFF PASS (with `--record`), release bars pass |
| Lane | final | rebuild-6, the same commits | the stopped-stream mend | SIGNOFF PASS (with `--record`), release bars pass |
| Tracker | both | rebuild-7: flow and ECO scripts of 1f3bda8, whose code and RTL are rebuild-6's | none (the mends do not touch the tracker) | SIGNOFF PASS, 29 checks, release bars pass (29 checks) |
| Top | base | rebuild-3: top flow at a3e5b5a, ECO at 854f653, on rebuild-3's lane (lane RTL of 917703e) and tracker | the READ_DELAY and stopped-stream mends, in its lane | SIGNOFF OPEN on the drop's `tool:` row (commit 8b2055d) |
| Top | final | release 1.0 (a4fb125), on that run's final lane | all five: the rate word in its own RTL, the other four in its lane | SIGNOFF FAIL on macros, ir open (`tool:` row) |

Rebuild-7 laid out both lanes with the stopped-stream mend (RTL of commit cd2f1f0) from an empty build folder, to
their routed flow results: the base lane with setup +3.10 ps and two hold endpoints at -5.40 ps left to its ECO,
utilization 57.7% against our 58%, and the final lane with +7.22 ps, -4.44 ps and 60.8% against 62% (flow's final
reports, our check). Neither reached sign-off in the session. The final lane's ECO was in its first pass's
detailed routing at this record (1,957 violations after its 1st iteration), and the base lane's ECO was stopped by
hand to give the tracker's sign-off its memory. Neither is reported as done, so the table above keeps rebuild-6's
lanes. Neither top has been laid out on the lanes of commit cd2f1f0, since a top's flow needs the lanes' and the
tracker's views, and its ECO and sign-off the lanes' ECO results.

The benches pass on both revisions. The trial patches `runs/lane_hold_cells.patch` and
`runs/lane_tree_trial.patch` are records outside the build and CI, and apply at commit a4fb125; the second is in
the flow as `flow/rxa_lane/tree.tcl`.

## Targets and results

Base revision: the lane from rebuild-6 (flow and ECO of commit d759100, lane RTL of 0e17408, without the
stopped-stream mend; sign-off with `--record`); the tracker from rebuild-7 (flow and ECO scripts of 1f3bda8, whose
code and RTL are rebuild-6's); the top from rebuild-3, made with rebuild-3's lane (the RTL of 917703e): its flow
at a3e5b5a and its ECO at 854f653's scripts, its sign-off at 8b2055d, the release bars at 7abcaae. Figures from
sign-off unless named otherwise:

| Item | Target | Measured |
|---|---|---|
| Lane | SIGNOFF PASS | rebuild-6: SIGNOFF PASS (with `--record`); release bars pass, 29 checks; setup +12.636 ps at SS, hold +8.043 ps at FF, both modes |
| Tracker | SIGNOFF PASS | rebuild-7: SIGNOFF PASS, 29 checks; release bars pass (29 checks); setup +5.497 ps at SS, hold +3.900 ps at FF |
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
| Coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 in control | pass in sign-off on every level (rebuild-6's lane: 100% of 30 and of 20, lines 99.4%; rebuild-3's top: 86.7% of mutants, 95% in control); with the RTL of 1f3bda8 the lane's bench, coverage and mutant groups pass in both revisions, 30 of 30 and 20 of 20 mutants caught, the base's lines and branches 100% |

Final revision: the lane from rebuild-6 (the same commits, without the stopped-stream mend); the top from the
release run of release 1.0 (commit a4fb125, made with that run's final lane). The tracker is the same in both
revisions, so the base tracker's sign-off serves both.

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

Release 1.0 is commit a4fb125, whose RTL has the faults of the table above. Its release run (`runs/release.rst`) built both
revisions in one build folder over several sessions and steered two steps by hand. Both partitions and the final
lane gave SIGNOFF PASS and passed the release bars; the base top gave SIGNOFF OPEN on the drop's `tool:` row
(setup +26.339 ps, hold +5.602 ps); the final top failed sign-off's macros check as well, as it was made with the
abstract of the final lane before its ECO, whose reroute moved the abstract's bloated obstructions by 48 nm (the
abstracts now cover the whole outline). The release run's figures are in `runs/release.rst` and `runs/runs.rst`.

RTL freeze: the base RTL is that of commit 6027e28 with later changes: the decimator's oscillator turn for review
row 23 (commit 6e49e10), the NR decimator's own slip register (commit af568cb, timing only), the two lane faults
(commit 31d0988), the NR rate word (commit a3e5b5a), the READ_DELAY lead (commits aaddc46 and 0e17408) and the
lead's turns counted at both sides (commits cd2f1f0 and 1f3bda8). The final revision's RTL is the base's with
`eco/final.patch`. The outlines are in the locked limits, and each level's pins, macros and power grid are
recorded in `flow/LEVEL/frozen.txt` (`make check-freeze`).

## What is closed and what is open

Closed:

- The five faults of release 1.0 in the table above, mended in the RTL of both revisions, each with a bench test
  that fails before its mend (`runs/lane_faults.rst`, `runs/nr_rate_apply.rst`, `runs/read_delay_lead.rst`,
  `runs/stopped_stream.rst`). The NR deferral enable of the final revision is taken once a round. The tracker's
  equivalence waiver lists the timing error's sign copies by bit, and CI holds the placed lane within 2 points of
  its target.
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
- Rebuild-6's lanes of both revisions (without the stopped-stream mend): SIGNOFF PASS on their ECO results and
  the release bars pass, every clock pin within 60 ps at TT, and our checks pass.
- Rebuild-7's tracker: SIGNOFF PASS (29 checks, the figures of rebuild-3), release bars pass (29 checks), and our checks pass.
- Release 1.0 (commit a4fb125), with its faults: both partitions and the final lane SIGNOFF PASS and pass the
  release bars; the base top SIGNOFF OPEN on the `tool:` row alone; the final top passes every check but macros
  and the `tool:` row. The final's outline, pins, pin order, macros and grid match the base's at the lane and the
  top.

Open (each sign-off item in `signoff/pending` with its figure):

- Both lanes with the stopped-stream mend (commit cd2f1f0): their ECOs, sign-off, our checks and the release
  bars. Rebuild-7 took them to their routed flow results only (section State at this record).
- Both tops on those lanes: their flows, ECOs and sign-off, flat timing and the top checks on them, and the
  release bars of both tops. Until then the base top carries lanes without the READ_DELAY and stopped-stream
  mends, and the final top is release 1.0's.
- A clean build of both revisions takes longer than a session here. In rebuild-7 the lanes took about 2 h 35 min and
  3 h 0 min to their final reports beside the tracker, the benches and CI (1 h 40 min to 1 h 45 min in
  rebuild-6), and their ECOs, which route every signal net again, take 2 h to 2 h 35 min side by side; the tops
  need the lanes' and the tracker's views first. Two lane ECOs and the tracker's together need more memory than
  the machine has (some 22 GB a lane and 12 GB for the tracker), so one waits.
- The final top of release 1.0 fails sign-off's macros check (`signoff/pending`): its flow started on the
  abstract of the final lane's routed database, and the lane's ECO moved the abstract's bloated obstructions 48 nm
  west on nine layers (pins unchanged). The abstracts now cover the partition's whole outline
  (`flow/common/write_views.tcl`); the final top must be built again to judge it.
- The static drop at both tops, a `tool:` row: sign-off's solver draws each partition's whole current from one
  node a supply pin (1.85% and 2.27% against 1.5% on every top since top-6); our spread-load check
  (`make check-ir-spread`, own power estimate) stands in and passes at 0.83%. With the row open the tops fail the
  release bars, so the design is not signed off. The row is tried again at the next top sign-off.
- The lane follows each carrier's lead exactly from -2,048 to 2,047 words. Beyond that its count of turns holds,
  and a read start after the read base has passed word 255 since the write start leaves the lead short by 256
  words a turn; the top sends a write start before every read start. No bench reaches the count's -8 end (the
  read side 2,048 words past a stopped carrier, some 74,000 cycles). A private run of the stuck-at mutants on
  the LTE turn counts leaves one uncaught: bit 1 of carrier 3's decrement stuck at 0.
- The top model clears A, I and F of a disabled loop only at its next update, where the design clears them at
  once, so a bench that reads NR_FREQ just after a loop disable would need the model changed.
- The top bench's eleven runs take 45 to 50 s together on a loaded machine, over the 40 s that sign-off asks
  for (a note, not a failure); `loops` takes about 22 s of it.
- Listed bench misses (`make bench-misses`): `rxa_tb +test=shift_slips` (review row 23) misses its bound by up
  to 1,331 against 655 because the 4-tap resampler's phase at the shifted band follows the fractional position;
  a 6-tap scratch copy passes, and that choice costs lane area and is not made. The final's `defer_step` runs
  fail in both halves alike because the tracker's peak search reports the NR timing error about 4 decimated
  samples off near lock (review rows 25 and 27); that wants a tracker change with its own review.
- Review row 24 (the long-CP timing error) stays listed. Weaknesses: signoff's own equivalence proof of
  surviving mutants stops with a Yosys assertion, so survivors are judged by reading them; the flat timing check
  leaves out coupling between levels; our spread-load drop uses our own power estimate; the final's slip
  latency check does not exercise the due retard (review row 29); OpenROAD stops at random with ORD-2018 in its
  multi-threaded arrival search, and the same step on the same inputs then runs through; hold at SS with the
  partitions' slow views reads each clocked output at its late arrival, about 4% of its clock-to-output
  optimistic, which flat timing covers; the shadow configuration's chain was judged by flat timing, not by a
  slew limit at the partitions' pins, which the views do not carry; our own checks did not see the first final
  lane's undriven buffer input (the scan flush drives the shift path alone), which sign-off's structure,
  equivalence and gate-level checks did.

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
