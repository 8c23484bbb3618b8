Release run
===========

Release 1.0 is one ``make -j 4 signoff`` from a clean checkout for both revisions, then ``make release``, which
runs ``signoff run --release`` on every level and revision into ``build/release``. It has not been made.

The first run started from a clean clone of commit fe718c9 with an empty build folder, and stopped within
two minutes in both partitions' floorplan stage:

.. code-block:: text

   make[2]: *** No rule to make target '.../rxa_tracker/base/2_1_floorplan.sdc', needed by
            '.../rxa_tracker/base/2_floorplan.sdc'.  Stop.

Under make's job server the flow's makefile ran its stages' prerequisites side by side and looked for a file
that the floorplan stage writes as a side effect. Each level's own steps now run without the job server
(commit 32eb38d), and only the levels run side by side.

The second run started from a clean clone of commit 32eb38d with an empty build folder, beside this pass's
top runs. The lane's detailed route was killed by the kernel for memory (``Command terminated by signal 9``,
peak 14.0 GB) while both tops were in their ECOs and sign-off, so the lane's branch stopped and make started no
new level. The tracker's branch ran on through its flow, ECO, views and sign-off, and gave SIGNOFF PASS with
29 checks, setup +9.355 ps at SS and hold +4.067 ps at FF, the same figures as tracker-8's second ECO built in
the working folder; its clock, Vt and utilization checks pass (57.2%). The lane was resumed from the
same build folder at commit b30dbf6, whose changes to commit 32eb38d are the top's clock tree hook and
documents, so the lane's inputs are the same; its detailed route restarted from the global route.

The third run started at 06:28 from a clean clone of commit 23cff7f with an empty build folder, on a machine
with none of the earlier build folders, and nothing else routing beside it. At 06:34, while both partitions were
in placement, the checkout moved to commit 2400be7, whose changes are the ECO stage's script and settings and
the pending list; no stage had read them yet, so every level's ECO ran on commit 2400be7. At 09:40, once the
lane's ECO result was written, the run was stopped and started again in the same build folder at commit 41245dd:
under the earlier rule our own lane utilization check (58.6% against 58%, listed) would have failed
the lane's branch and stopped both tops and the final lane. Since commit 41245dd the sign-off runs and our checks
write their verdicts to ``build/signoff/status.txt`` and stop no later level, and the target fails at the end.
The restarted run kept every stage whose inputs' content was unchanged (both partitions' flows and ECOs, the
final lane's stages up to global routing) and ran the partitions' sign-off again.

.. code-block:: text

   pass  signoff rxa_lane          SIGNOFF PASS rxa_lane-base: 29 passed
   pass  scan flush rxa_lane
   pass  clocks rxa_lane           insertion 314.0 ps at SS, 195.6 ps at FF; port skew 17.3 ps; pin slew 38.5 ps at TT
   pass  vt rxa_lane               SLVT 704 of 59,884 cells (1.2%)
   FAIL  utilization rxa_lane      utilization 0.586, limit 0.580, target 0.52 (base)
   pass  freeze rxa_lane
   pass  signoff rxa_tracker       SIGNOFF PASS rxa_tracker-base: 29 passed
   pass  scan flush rxa_tracker
   pass  clocks rxa_tracker
   pass  vt rxa_tracker
   pass  utilization rxa_tracker

The lane's figures are lane-13's to the last digit: setup +7.151 ps at SS, hold +2.850 ps at FF, 8,956.1 um2 of
cells. The tracker has tracker-8's cell area (5,383.7 um2) and reads setup +5.497 ps at SS and hold +3.900 ps at
FF, where the second run (on another machine, ECO of commit 32eb38d) read +9.355 ps and +4.067 ps; the
difference was not traced.

Stage times in this run: the lane's flow to GDS took 1 h 52 min, of which detailed routing 73 min at 20.1 GB, and
its ECO (every net routed again) 80 min at 22.2 GB; the tracker's flow took 65 min, of which detailed routing 43
min at 11.8 GB. Each partition's sign-off run took about 25 minutes beside the other runs.

The base top's flow ran from 09:45 beside the partitions' sign-off runs and the final lane, and its ECO's first
pass stopped in detailed routing at 11:20:

.. code-block:: text

   [ERROR DRT-1231] Pin u_register_file.lte_read_delay\[15\]$_SDFFE_PN0P_/D does not have access point
   Error: eco.tcl, 515 DRT-1231

The pin is a kept register's data pin, on a net that the pass had not touched, in the region where the pass had
put 51 hold buffers on the AXI and scan inputs (the new 20 ps floor on register pins fed from input ports). The
ECO's incremental route now also routes the signal nets of the cells beside each changed cell in its row, and a
pass that still stops with DRT-1231 runs again with the named pin's cell and every cell within 1 um routed again
(``flow/common/eco_pass.sh``, commit 90fe48c). The next try stopped at once with OpenROAD's ORD-2018 ("Pin is not
ITerm or BTerm or modITerm") in its arrival search, which had stopped the final top's second pass once before and
then run through on the same inputs; it did so again here, and the pass runner now tries such a run again as it
was (commit 7383667). With make's branch for both tops stopped by the failed ECO, the base top's ECO was run again
by hand (``make eco LEVEL=rxa``) in the same checkout, now at commit 7383667. Make, waiting for its unfinished
jobs, ran the rest of the final lane's recipe once its flow had finished, and its ECO started beside one started
by hand for the same level; both were stopped within two minutes, make with them, and the final lane's ECO,
views, sign-off run and our checks were then run by hand, as was the base top's sign-off run after its ECO.

The by-hand ECO of the base top, with the row neighbours of its 351 new and 4 changed cells routed again (704
cells, 1,506 nets), stopped again with DRT-1231 on the same pin, ``u_register_file.lte_read_delay[15]/D``, so
routing the neighbours' nets again does not free it; the pin's access is blocked by something that stays, most
likely a new cell placed against the register. The pass runner then ran the pass a third time with that
register and every cell within 1 um routed again (726 cells), and that try was in its detailed route when this
record was written. Setup before the pass read +26.6 ps and hold -29.6 ps at the session's estimate; after repair
and the hold buffers, hold read +10.0 ps. Not yet tried: placement padding for the ECO's new cells, so that none
stands against a kept cell's pins.

Fourth run
----------

The fourth run started at 12:37 from a clean clone of commit 2b2d6ea with an empty build folder, on a new
machine. Commit 2b2d6ea pads the top ECO's new and changed cells by one site on each side through legalization,
makes a pass's last DRT-1231 try route every signal net again in its guides, and starts the final lane's stages
up to global routing once the tracker is signed off. At 14:12, while both partitions were in detailed routing,
the checkout moved to commit 8bfff32, whose changes are make's order (the top's flow on the lane's views from its
routed database, beside the lane's ECO) and content stamps on the views; no stage had read them yet.

Both partitions gave the third run's results to the last digit where they are finished:

.. code-block:: text

   pass  signoff rxa_tracker       SIGNOFF PASS rxa_tracker-base: 29 passed (setup +5.497 ps SS, hold +3.900 ps FF)
   pass  scan flush rxa_tracker
   pass  clocks rxa_tracker
   pass  vt rxa_tracker
   pass  utilization rxa_tracker

This machine was slower. The lane's flow took 2 h 50 min, of which detailed routing 2 h 3 min at 20.4 GB (72%
more processor time than the third run's 73 minutes, for the same result), beside the tracker's ECO and, for 20
minutes, two trial routes of the tracker's global route. Its ECO, which routes every net again for 65 new cells,
took some 110 minutes.

At 16:17 make was stopped, since it would have started the base top's flow only after the lane's ECO, and the
base top would not have reached its sign-off within the session. The running jobs went on, and the remaining
steps were run by hand in the same checkout, as make at commit ecad68a runs them:

- the lane's views from its routed database (``make views-routed LEVEL=rxa_lane``), at 15:27, in 6 minutes;
- the base top's flow on those views (``make finish LEVEL=rxa``), from 15:36. It reached its final report in
  72 minutes with a clean detailed route, and stopped at the GDS merge, which reads the lanes' ECO layouts.
  Make now stops the top's flow at its final report (``make final-report``) and merges after the ECO
  (commit ecad68a);
- the top's ECO (``make eco LEVEL=rxa``) from 16:56, on the lane's routed views, since the lane's own ECO had
  not finished; make runs it on the views of the lane's ECO result;
- the lane's ECO result's views, sign-off and our checks (``make signoff-lane``) once the lane's ECO ended.

The top ECO's first pass on the clean base top read hold -26.3 ps before repair and +10.0 ps after it, added 287
cells (75 hold buffers, 13 slew buffers, 31 buffers on port-fed pins under the 20 ps floor, and the rest) and
padded its 292 new and changed cells by one site. Its detailed route passed pin access and routed to no marker
without DRT-1231, where the third run stopped twice on a kept register's data pin beside the new port buffers:

.. code-block:: text

   ECO: 292 new or changed cells padded by 1 sites on each side
   ECO: 287 cells added, 5 cells moved or resized
   ECO: 550 cells beside the changed cells and the 0 cells named by DRT-1231
   [INFO DRT-0199]   Number of violations = 0.
   worst slack max 26.19
   worst slack min 4.38
   ECO PASS 1 DONE

The pass took 57 minutes, of which detailed routing 36 (2,350 markers after iteration 0, 13.1 GB). Its
second pass was running when the session's runs stopped, and the top's sign-off, our checks on the top and flat
timing did not run. The lane's ECO ended at 17:55 with no marker. With the time left, only sign-off's timing group ran
on it (``signoff run signoff/rxa_lane.toml --only timing``): SIGNOFF PARTIAL with its 8 checks passing, setup
+7.151 ps at SS and hold +2.850 ps at FF, lane-13's figures to the last digit; our utilization check reads 58.6%
(listed).

What stands after this run:

.. list-table::
   :header-rows: 1

   * - Level
     - Reached
     - Figures
   * - rxa_tracker
     - SIGNOFF PASS, our checks pass
     - setup +5.497 ps at SS, hold +3.900 ps at FF, 5,383.7 um2 of cells, as the third run
   * - rxa_lane
     - flow and ECO (65 cells added, 2 resized, every net routed again), sign-off's timing group
     - setup +7.151 ps at SS, hold +2.850 ps at FF, as lane-13; utilization 58.6% (listed)
   * - rxa (base top)
     - flow on the lane's routed views, ECO pass 1 of 3
     - flow: setup +0.67 ps and hold -15.1 ps at global route, +25.7 ps and -17.4 ps on the flow's final report;
       ECO pass 1: +26.2 ps and +4.4 ps on its own extraction
   * - rxa_lane final, rxa final
     - final lane to its clock tree; final top not started
     - none

A clean ``make -j 4 signoff`` takes longer than a session on this machine. The two lanes' detailed routes and
ECOs need some 20 GB each and run one after the other, since two side by side come near the machine's 47 GB,
and each lane takes about 2 h 50 min to its routed layout here and 1 h 50 min to its ECO result (every net
routed again). With the top's flow beside the lane's ECO, the base revision needs some 6 hours and both
revisions some 10. A trial of the tracker's detailed route with jemalloc in place of the C library's allocator (two
threads, stopped after 20 minutes) grew by 2.9 GB from 10% to 20% of the first iteration, against 3.0 GB in the
run's own route at six threads, so the router's memory is its data and not the allocator's. The next step is to route the partitions' ECOs incrementally, as the top's, now that padding keeps
new cells off kept pins: 65 new cells in a lane do not need 110 minutes.

Fourth run, resumed
-------------------

The machine and its build folder stayed. At 18:30 the release checkout moved to commit 0e45209, whose only
change to the flow since 8bfff32 is make's ``final-report`` target (commit ecad68a), and ``make -j 4 signoff``
ran again in the same build folder. It kept every stage whose inputs' content was unchanged: both partitions'
flows and ECOs, the lane's routed views, the base top's flow and the final lane's stages to its clock tree. It
wrote the views of the lane's ECO result (three corners, one session each) and ran the base top's ECO on them,
since the fourth run's by-hand first pass had read the lane's routed views and left no stamp.

The base top's ECO, as make runs it, on the views of the lane's ECO result:

.. code-block:: text

   ECO pass 1 on 6_0_eco                          hold before repair -26.25 ps, after +10.03 ps
   ECO: ingress over the tracker, 34 buffers moved into the channel
   ECO: 275 new or changed cells padded by 1 sites on each side
   ECO: 270 cells added, 5 cells moved or resized  (75 hold buffers, 13 slew buffers)
   ECO: 1026 nets routed again                     markers 2250, 222, 187, 4, 0; no DRT-1231
   worst slack max 26.34  worst slack min -3.80    (pass 1's own extraction)
   ECO pass 2: 4 cells added, 8 nets routed again; markers 62, 57, 57, 3, 3, 0
   worst slack max 26.34  worst slack min 5.60
   ECO pass 3: no data pin under 5 ps and no setup miss on the routed extraction, nothing written

Pass 1 took 64 minutes and pass 2 43, beside the lane's and tracker's sign-off runs and the final
lane's detailed route. The Vt trim that follows the passes then stopped before its first timing report with
OpenROAD's ORD-2018 ("Pin is not ITerm or BTerm or modITerm"), thrown in OpenSTA's multi-threaded arrival search
while it seeded a reference pin's input delays (``sta::ArrivalVisitor::enqueueRefPinInputDelays``), as in the
ECO passes of earlier runs. The ECO stage retries a pass on ORD-2018 (``flow/common/eco_pass.sh``), but not the
trim, so make stopped every later level. The trim, the SDC copy and the report and GDS steps of ``eco-run``
were run again by hand with make's own command lines (the trim passed on its first try and swapped no cell;
setup +26.34 ps, hold +5.60 ps), the ECO's stamp was written with make's own checksum command, and make then
reported the result as kept. The first make had finished the final lane's detailed route and routed views;
``make -j 4 signoff`` was started again at 22:09. The trim's retry on ORD-2018 is not yet in the flow.

Sign-off of this run's layouts:

.. code-block:: text

   pass  signoff rxa_lane          SIGNOFF PASS rxa_lane-base: 29 passed (setup +7.151 ps SS, hold +2.850 ps FF)
   pass  scan flush rxa_lane
   pass  clocks rxa_lane
   pass  vt rxa_lane
   FAIL  utilization rxa_lane      utilization 0.586, limit 0.580, target 0.52 (base)   (listed)
   pass  freeze rxa_lane
   pass  signoff rxa_tracker       SIGNOFF PASS rxa_tracker-base: 29 passed (setup +5.497 ps SS, hold +3.900 ps FF)
   pass  scan flush, clocks, vt, utilization rxa_tracker

The base top's sign-off ran once by hand on the ECO result, with its own output folder
(``signoff run signoff/rxa.toml -j 6 --out build/signoff/rxa-early-look``), while the first make stood
stopped:

.. code-block:: text

   SIGNOFF OPEN rxa-base (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   setup +26.339 ps at SS, hold +5.602 ps at FF (both modes), drc: 0 violations,
   router violations 0, port skew 21.6 ps, 19,020 placed cells, 2,513.3 um2 of the top's own cells
   OPEN  ir  drop/VDD 1.8489 %, drop/VSS 2.2653 % at u_tracker (at most 1.5)   [tool: row, as top-9]

Our checks on the same layout, by hand with the commands of ``make signoff-top``: scan flush, channels, Vt,
freeze and the spread-load drop pass, and flat timing, on every level's netlist and that sign-off run's
parasitics (``make flat-timing FLAT_DIR_rxa=build/signoff/rxa-early-look``), passes in both modes:

.. code-block:: text

   FLAT TIMING PASS func SS: setup_wns_ps=7.2 hold_wns_ps=28.7
   FLAT TIMING PASS func FF: setup_wns_ps=248.8 hold_wns_ps=5.6
   FLAT TIMING PASS shift SS: setup_wns_ps=3339.3 hold_wns_ps=28.7
   FLAT shift FF: setup_wns_ps=3714.5 hold_wns_ps=5.6

The hand-off of both partitions (``make handoff LEVEL=rxa_tracker`` and ``LEVEL=rxa_lane``) was built from this
run's ECO results: worst slack in the tracker's reports +6.5 ps (func SS setup), +13.0 ps (SS hold) and +3.8 ps
(FF hold), and in the lane's +7.2, +25.8 and +3.5 ps, the lane's equal to lane-13's hand-off.

The final lane routed in 2 h 55 min of detailed routing at 20.7 GB beside the base top's ECO and the sign-off
runs, to no marker (setup -0.95 ps and hold +9.85 ps at global route, 179 hold buffers there; +5.48 ps setup on
the flow's final report). Its ECO added 184 cells (setup +5.48 ps and hold +5.70 ps after repair) and routes
every net again, which takes some two hours here; it was ended at 23:01, in its detailed route at 16.5 GB, since
it could not finish within the session and the base top's sign-off and the final top's detailed route needed
the memory. Make then started no later level. The final top's flow, on the final lane's routed views and the base tracker's
views, reached its final report: setup +14.96 ps and hold -19.13 ps at global route (flow's estimate, no
overflow), detailed route in 64 minutes at 12.5 GB to no marker, setup +10.73 ps on the final report. Its ECO
waits for the final lane's ECO result.

A trial of the partitions' ECO with incremental routing, as the top's, ran beside this run on a copy of the
tracker's routed database (``make eco-run LEVEL=rxa_tracker ECO_ROUTE=incremental ECO_PAD_SITES=1``, 4 threads,
in a build folder of its own). Its repair matched the release run's ECO (61 cells added, 1 resized, hold +8.40
ps after repair), and it padded 62 cells and routed 433 nets again. Its detailed route's first iteration walked
the whole die and reached 11.4 GB, as much as the tracker's full route, when a guard of ours ended the trial
with 2.3 GB of the machine's memory left, ten minutes into that iteration. Its time and result are not known.

Make's own run of the base top's sign-off (``signoff-top``, from 22:58, after the partitions' sign-off runs
again) read every check group that it finished as the run by hand did: ir open on the ``tool:`` row, and
placement, size, structure, design, grid, equiv, parasitics, electrical, slack, corners, crossings, clocks,
constrained, exceptions, sdc, coverage, power, gatesim, routing, bench, macros, mutants, rtl and lvs passing. It
was ended at 00:20 in its drc check (188 of 240 windows done), with the session's end, so make wrote no verdict
for the top and did not run our checks on it; those are the by-hand runs above, on the same files.

Fifth run, resumed
------------------

The machine and its build folder stayed again. The release checkout moved to commit a4fb125, whose changes
since 0e45209 are records and ``signoff/pending`` only (``Makefile``, ``mk/`` and ``flow/`` unchanged), and
``make -j 4 signoff`` ran in the same build folder from 00:39. It kept every stage, ECO and view whose inputs'
content was unchanged (both partitions, the base top's ECO, the final lane's flow and routed views), ran the
sign-off of every base level and our checks on them, and ran the final lane's ECO from its start.

Make's own verdicts for the base revision (``build/signoff/status.txt``):

.. code-block:: text

   pass  signoff rxa_lane          SIGNOFF PASS rxa_lane-base: 29 passed (setup +7.151 ps SS, hold +2.850 ps FF)
   pass  scan flush, clocks, vt, freeze rxa_lane
   FAIL  utilization rxa_lane      utilization 0.586, limit 0.580, target 0.52 (base)   (listed)
   pass  signoff rxa_tracker       SIGNOFF PASS rxa_tracker-base: 29 passed (setup +5.497 ps SS, hold +3.900 ps FF)
   pass  scan flush, clocks, vt, utilization rxa_tracker
   pass  signoff rxa               SIGNOFF OPEN rxa-base: 29 passed, open ir (tool: row)
                                   setup +26.339 ps SS, hold +5.602 ps FF, drc 0, router violations 0
   pass  reset-x, uplink-stages, slip-latency
   pass  scan flush, channels, vt, freeze, ir spread rxa
   pass  flat timing rxa           func SS setup +7.2 ps, hold +28.7 ps; func FF hold +5.6 ps;
                                   shift SS and FF pass

Make's top sign-off read the same figures as the by-hand run of the fourth run, resumed, on the same files, and
its drc finished this time (240 windows, no violation). ``signoff`` counts an OPEN verdict as a pass of the
run, so ``status.txt`` carries ``pass`` for the top; its report gives SIGNOFF OPEN.

The final lane's ECO, as make runs it on the final lane routed in the fourth run: one pass added 184 cells and
moved or resized one (hold -1.96 ps before repair, 169 endpoints under its 5 ps floor, +5.70 ps after), and
routed every net again in 2 h 33 min (peak 21.6 GB; markers 17,009, 1,869, 1,085, 35, 11, 11 and 0 after its
seven iterations), for setup +3.12 ps and hold +1.41 ps on its own extraction; the Vt trim swapped no cell. It
ended at 03:37. Its sign-off and our checks:

.. code-block:: text

   pass  signoff rxa_lane_final    SIGNOFF PASS rxa_lane-final: 30 passed (setup +4.434 ps SS, hold +1.415 ps FF)
   pass  scan flush, clocks, vt, utilization, freeze rxa_lane_final
         clocks  insertion 310.7 ps SS, 192.8 ps FF from the port; port skew 23.2 ps; pin slew 53.6 ps TT
         utilization 0.613, limit 0.620, target 0.56 (final); Vt SLVT 0.9%

These are final-2's figures to the last digit.

Release bars
~~~~~~~~~~~~

Each level's ``signoff run signoff/LEVEL.toml --release`` ran with ``make release``'s command line and output
folder (``build/release/LEVEL``), started by a script of ours as soon as make had run that level's sign-off and
our checks, beside make's later levels, rather than by ``make release`` after the whole run:

.. code-block:: text

   rxa_lane: SIGNOFF PASS rxa_lane-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rxa_tracker: SIGNOFF PASS rxa_tracker-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   rxa_lane_final: SIGNOFF PASS rxa_lane-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   rxa: SIGNOFF FAIL rxa-base (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Under the release bars a pending row does not count, so the base top's static drop, the ``tool:`` row (1.8489%
and 2.2653%, the same figures), fails it; every other check passes, as in its sign-off. The base top's bars ran
from 03:37 to 06:05, beside the final revision's runs.

The final top's ECO, as make runs it on the views of the final lane's ECO result, the first final top built
with the top's leaf split at 60 ps and its 20 ps hold floor on the pins fed from input ports (commit 2400be7):

.. code-block:: text

   ECO pass 1 on 6_0_eco                          hold before repair -15.50 ps, after +10.02 ps
   ECO: ingress over the tracker, 25 buffers moved into the channel
   ECO: 460 cells added, 3 cells moved or resized; 463 padded by one site on each side
   ECO: 1632 nets routed again                     markers 2389, 237, 194, 17, 2, 2, 0; 58 min
   worst slack max 14.67  worst slack min -4.83    (pass 1's own extraction)
   ECO pass 2: 16 cells added, 72 nets routed again; markers 60, 61, 2, 2, 0; 49 min
   worst slack max 14.11  worst slack min 7.42
   ECO pass 3: no data pin under 5 ps and no setup miss on the routed extraction, nothing written
   Vt trim: 0 cells swapped                        setup +14.11 ps, hold +7.65 ps

The trim ran through on its first try this time. The ECO ended at 05:44, the GDS merge with it.

The final top's sign-off by make (``signoff run signoff/rxa_final.toml -j 6``, from 05:46) read every group
but drc by 06:28:

.. code-block:: text

   PASS  size, structure, equiv, placement, frozen, design, crossings, grid, parasitics, electrical, slack,
         corners, clocks, exceptions, constrained, sdc, bench, coverage, routing, gatesim, power, mutants, rtl, lvs
   FAIL  macros   fail lef/rxa_lane: 9 differences from the LEF that the layout was made with: the obstructions
                  on LVTN, LVTP, SLVTN, SLVTP, M1 and 4 more
   OPEN  ir       drop/VDD 1.8493 %, drop/VSS 2.2659 % at u_tracker (at most 1.5)   [tool: row]

Electrical, clocks and [frozen] (outline, pins and pin order against the base top) pass: the leaf split at 60 ps
and the branch buffers moved to their loads cured the clock pin slew that failed top-final-3 and top-final-4.
The macros miss is new. The top's flow, which starts beside the lane's ECO, reads the abstract of the final
lane's routed database (``views_routed``); its ECO and sign-off read the views of the ECO's result. Both
abstracts obstruct every occupied layer over the bound of the occupied shapes, and the ECO, which routed every
net again, moved that bound's west edge from 0.181 to 0.133 um on all nine layers; the pins are the same. In
the base, the lane's ECO left the bound where it was, and the base top passes the same check. The abstracts now
obstruct the partition's whole outline (``flow/common/write_views.tcl``, after this release), which no ECO
moves; the miss stays listed for release 1.0 (``signoff/pending``), since the final top would have to be built
again on the new abstract. The drc of the merged layout judges the real shapes in that 48 nm strip.

Our checks and flat timing on the final top ran by hand with the commands of ``make signoff-top-final``, beside
its sign-off's drc, so that they were read before the session's end (make runs them again after the sign-off):

.. code-block:: text

   pass  reset-x-final, uplink-stages-final, slip-latency-final
   pass  scan flush, channels (gaps 3.98 to 4.03 um, channel 12.0 um), Vt (SLVT 6.9% of 19,528 cells), freeze
   pass  ir spread                 VDD 0.88% at u_lane3, VSS 0.84% at u_lane0 (limit 1.5%; point loads 1.98% and 2.43%)
   FLAT TIMING PASS func SS: setup_wns_ps=13.5 hold_wns_ps=27.2
   FLAT TIMING PASS func FF: setup_wns_ps=227.3 hold_wns_ps=2.2
   FLAT TIMING PASS shift SS: setup_wns_ps=3333.6 hold_wns_ps=27.2
   FLAT TIMING PASS shift FF: setup_wns_ps=3711.1 hold_wns_ps=2.2

Flat timing now passes on the final top too: the hold miss of top-final-3 at FF (-3.7 ps from ``scan_in[3]`` and
``scan_in[0]`` into the loop filters' scan inputs) is gone with the ECO's 20 ps floor on pins fed from input ports
(commit 2400be7), and its ``signoff/pending`` row is taken out.

Its drc then passed (240 windows, 0 violations), and make wrote the verdict at 07:52:

.. code-block:: text

   SIGNOFF FAIL rxa-final (not signed off): 29 passed; failed: macros; open: ir; not applicable: antenna, rebuilt, faults
   setup +14.108 ps at SS, hold +7.645 ps at FF, drc 0, router violations 0, port skew 13.2 ps, 19,528 placed cells

Make then ran our checks on the final top again after the verdict; its release bars (``build/release/rxa_final``)
were still in their drc at the time of this record, and cannot pass with macros failing.
