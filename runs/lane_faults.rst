Lane faults: status bits after a RESTART and the NR slip round
=============================================================

Two faults of the lane's read side were mended in the RTL of both revisions after release 1.0, and the levels are
being built again with them (rebuild-1).

Faults and fixes
----------------

- A write start cleared the write pointers at the lane's input register, but the read side restarted only when
  the copy delayed by the loop delay reached it. In those cycles the old read side's fetches were compared with
  the new write pointers, and the new writes with the old read side's oldest word, so STATUS showed underflow
  (and could show overflow) after almost every RESTART. Each group now has a flag from the write start to its
  delayed copy, which masks both compares (``rxa_lane_lte_group``, ``rxa_lane_nr_group``). The write queue's
  own overflow and the compares of the new run are unchanged.
- A slip request that reached the NR read side during the steps of carriers 0 to 2 was taken by the later
  carriers in that round and by carrier 0 in the next, so the four carriers of a cell group slipped on sample
  indices one apart. ``rxa_lane_nr_read`` now holds such a request until carrier 3's step, and every carrier
  takes it in the next round. In the final revision the slip enables also read the deferral enable once a round:
  carrier 0's value, from the round's update cycle, serves carriers 1 to 3.

Tests
-----

The lane model now takes NR slips, and in the final revision the deferral enable, at the round's sampling
instant, and neither the lane model nor the top bench accepts an overflow or underflow bit after a RESTART.
``+test=slip_round`` (lane bench) drives an NR slip at every offset from s - 2 to s + 5 of a round's sampling
instant s, in both directions, and ``+test=restart_status`` (top bench) restarts both groups in traffic eight
times and reads STATUS every 200 cycles for 2,000 cycles after each. Both run in the base's and the final's
benches.

.. list-table::
   :header-rows: 1

   * - Bench (``signoff run --only design,bench``)
     - RTL before the fixes (5e6ca82), new benches
     - RTL with the fixes
   * - lane, base
     - FAIL: ``slip_round`` (first at cycle 3766, carrier 1 slips a round before carrier 0) and 9 of the 11 other
       runs on the same rule; ``overflow`` and ``wrap`` pass
     - PASS, 12 of 12 runs
   * - top, base
     - FAIL: ``restart_status`` (160 errors, first STATUS 0x0003_FF00 against 0), ``status`` and ``workload``
     - PASS, 8 of 8 runs
   * - lane, final
     - not run
     - PASS, 12 runs and the 3 random seeds beside them
   * - top, final
     - not run
     - PASS, 8 of 8 runs

The final's slip latency check required NR pending in exactly D + 32, and failed in CI on the mended RTL, where
three of five NR slips reached the read side during a round's steps and were pending in D + 33 or D + 34. It now
accepts D + 32 to D + 35 in one cycle for every lane and carrier, and passes (commit ff520aa).

Rebuild-1
---------

The tracker's build started from an empty build folder at commit 5e6ca82 and the lanes' at 6eb9fd2; the later
commits up to a6dc388 change no RTL and no flow stage's input, only benches, models, documents and our checks.
One build folder, stages started by hand in make's order, with the final lane's detailed route beside the base
lane's ECO.

.. list-table::
   :header-rows: 1

   * - Level
     - Result at this record
   * - tracker
     - SIGNOFF PASS, 29 checks, figures equal to release 1.0's (setup +5.497 ps at SS, hold +3.900 ps at FF,
       5,383.7 um2). ``equiv`` and ``rtl`` pass with the sign copies of the timing error listed by bit (bits 12
       to 15). Our checks pass: utilization 57.2% (bound 60%), SLVT 0.8%, clocks, scan flush.
   * - lane, base
     - utilization 53.4% at global placement (CI bound 54%) and 57.0% after the tree; routed with no marker,
       setup +9.29 ps on the flow's final report. Its ECO's repair found no setup miss, but after the ECO's full
       reroute its own extraction read setup -6.91 ps (-6.24 ps after the Vt trim) with hold +1.92 ps.
       Sign-off's slack check fails on one of 122 output endpoints, ``sts_overflow[1]`` from its register to
       the port (-7.461 ps at SS in func); lvs, equiv, electrical, corners, clocks, sdc, constrained,
       exceptions and crossings had passed at this record, and the rest of the run was still going.
   * - lane, final
     - utilization 56.0% at global placement and 60.0% after the tree; setup -8.9 ps and hold +10.0 ps after
       repair at global route; in detailed route at this record.
   * - tops
     - not started at this record.

Rebuild-2
---------

The machine was replaced and the build folder lost, so rebuild-2 started from an empty folder at commit 6d1d8dc,
which routes the lane's ECO incrementally, as the top's, with its new and changed cells padded by one site, and
gives it a second pass on its routed extraction (``mk/eco.mk``). The reason was rebuild-1's lane: its full reroute
of every net turned the routed database's +9.29 ps into -6.24 ps. Commit 83ad61b records the
lane's new figures in ``runs/signoff.csv`` and changes no stage's input. The stages were started by hand in make's
order, each as make runs it (``make finish``, ``views-routed``, ``eco``, ``signoff-tracker``, ``signoff-lane``,
``final-report LEVEL=rxa``, ``power-sources``, ``eco LEVEL=rxa``, ``finish LEVEL=rxa``).

The tracker and the base lane's flow gave rebuild-1's figures to the last digit (tracker setup +5.497 ps and
hold +3.900 ps at sign-off, lane +9.29 ps on the flow's final report). The lane's ECO added 60 cells and resized
one. Its incremental route stopped twice with DRT-1231 on kept scan flops' SE pins:

.. code-block:: text

   ECO pass 1: DRT-1231 on u_lte.u_write.u_queue.g_entry\[2\].entry_word\[76\]$_DFF_P_/SE, run again
   ECO pass 1: DRT-1231 on u_lte.u_read.g_carrier\[1\].g_slot\[1\].slot_word\[59\]$_DFF_P_/SE, run again with every signal net routed again
   ECO: wires taken off all 55375 signal nets, routed again in their guides

The third try routed every signal net again in the guides of the routed database, with the clock nets' wires
kept, and ended with no marker. It read setup +10.87 ps and hold +5.17 ps on its own extraction, so the second
pass had nothing to do. The ECO took 2 h 18 min (three detailed routes of some 20 GB), longer than rebuild-1's
full reroute. Keeping the guides and the clock wires, not the incremental route, kept the slack.

The lane's sign-off run then failed one check, ``record``, on the figures of release 1.0:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 8733.9, recorded as 8975.9 (within 180)
           fail power_mw: 34.29, recorded as 35.822 (within 0.716)

The tree stage (``flow/rxa_lane/tree.tcl``) and the mended RTL account for the smaller lane. With the run's
figures recorded (commit 83ad61b), the same layout gives SIGNOFF PASS (``signoff run signoff/rxa_lane.toml``,
own folder).

The base top's flow ran on the lane's routed views and the tracker's views and ended with setup -18.27 ps on
its final report, on the reset path from ``u_lane1_reset`` into lane 1, whose launch clock runs through a
long branch behind a repair buffer (``wire3345``, 208 ps of slew at the leaf buffer). Its ECO, on the views of
the lanes' ECO result, took it from -15.71 ps setup and -39.88 ps hold on its own extraction to +0.90 ps and
+3.16 ps in its first pass (286 cells added, one DRT-1231 retry), and to +18.19 ps and +7.14 ps in its second,
which moved the reset synchronizer's cells off the tracker's edge and routed 19 nets again. The third pass
found nothing to do.

Sign-off's clocks check then failed on one pin:

.. code-block:: text

   fail slew/func/TT: 135.83 ps (at most 60), u_broadcast0/nr_rate_out[13]$_SDFF_PN0_/CLK; 1 of 2143 pins over

The register stands at x = 82 um on ``clknet_leaf_11_core_clk_regs``, whose driver and other 26 registers stand
at x = 191 to 201 um. The ECO's long-leaf repair skips a net that feeds a buffer, as a branch of the tree, and
this leaf feeds ``clkload10``, the tree builder's dummy load (BUFx4f with its output open), so it was never
looked at. Commit b457c28 no longer counts a buffer with an open output as a branch, and moves one or two far
sinks of a leaf to the nearest leaf of the same tree whose driver stands within 20 um. Run alone on this ECO
result (the section's text in a scratch session, nothing written), it gives:

.. code-block:: text

   clock leaf clknet_leaf_11_core_clk_regs at 140.8 ps: u_broadcast0/nr_rate_out\[13\]$_SDFF_PN0_/CLK moved to clknet_leaf_10_core_clk_regs, 2.1 um from its driver

The top's ECO has not been run with it. The record check also failed on the top's power, which the smaller
lanes lowered by 2.1%; commit 098394b records rebuild-2's top figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Rebuild-1 (full reroute in the lane's ECO)
     - Rebuild-2
   * - tracker
     - SIGNOFF PASS, +5.497 ps, +3.900 ps
     - SIGNOFF PASS, +5.497 ps, +3.900 ps; our checks pass (utilization 57.2%, SLVT 0.8%)
   * - lane, base
     - ECO -6.24 ps setup; sign-off slack fails on ``sts_overflow[1]`` (-7.461 ps)
     - SIGNOFF PASS, 29 checks: setup +11.197 ps at SS, hold +6.379 ps at FF, 8,733.9 um2 of cells; our checks
       pass (utilization 57.2% against 58%, SLVT 1.0%, insertion 305.9 ps at SS, port skew 17.7 ps, clock pin
       slew 39.0 ps at TT, scan flush, freeze)
   * - top, base
     - not started
     - sign-off without drc (``--only`` every other group, own folder): 26 checks pass, setup +18.193 ps at SS
       and hold +7.144 ps at FF in both modes; ``clocks`` fails on one clock pin and ``record`` on power
       (169.01 mW against release 1.0's 172.65); ``ir`` open on its ``tool:`` row (1.85% and 2.27%, retried);
       drc started beside it and unfinished at this record. Our checks: channels, SLVT 7.0%, freeze, scan
       flush and the spread-load drop (0.76% and 0.83%) pass, and flat timing passes (``make flat-timing`` on
       that run: func SS setup +13.7 ps and hold +23.4 ps, func FF hold +7.1 ps, shift SS and FF pass)
   * - lane and top, final
     - final lane in detailed route
     - final lane routed and its routed views written; its ECO was stopped to free memory beside the
       base lane's, and the final top's flow finished on the routed views; not judged

Rebuild-3
---------

The machine was replaced again and the build folder lost, so rebuild-3 started from an empty folder at commit
ee6040d. The ECO stages ran at commit 854f653, whose lanes' ECO routes every signal net again in its guides at
its first try, and the top's stages at a3e5b5a and later, with the NR rate mended (``nr_rate_apply.rst``). The
commits after 854f653 change no partition stage's input. The stages were started by hand in make's order, each as make runs it, with the final
lane's detailed route and ECO beside the base lane's ECO and the base top's stages.

The tracker and the base lane's flow gave rebuild-2's figures to the last digit (tracker setup +5.497 ps and
hold +3.900 ps at sign-off, lane +9.29 ps on the flow's final report). The base lane's ECO again added 60 cells
and resized one, and its first pass routed every signal net (55,525) in its guides with no DRT-1231 stop. Its
own extraction read setup +1.78 ps and hold +5.62 ps, against rebuild-2's +10.87 ps, so the second pass resized
one cell and routed 10 nets again; that route stopped once with DRT-1231 on a kept scan flop's SE pin
(``u_nr.u_write.g_packer[0]...slot_sample[7]``), and the second try routed clean at +16.24 ps. The ECO took
2 h 14 min beside the other runs (80 minutes for the first pass, 50 for the second), so the change saved the
first pass's stopped tries but not the time:

.. code-block:: text

   ECO: wires taken off all 55525 signal nets, routed again in their guides
   ECO pass 2: DRT-1231 on u_nr.u_write.g_packer\[0\].u_packer.g_slot\[2\].slot_sample\[7\]$_DFF_P_/SE, run again

The base top's flow on the lanes' routed views ended at -3.82 ps on its final report (rebuild-2: -18.27 ps).
Its ECO started from -4.56 ps setup and -23.44 ps hold on its own extraction. The long-leaf repair of commit
b457c28 split ``clknet_leaf_13_core_clk_regs`` (136.4 ps at SS), and the first pass added 540 cells and read
+12.24 ps and -2.67 ps once routed. The second pass stopped twice with OpenROAD's ORD-2018 in its first arrival
search and ran through at its third try; it added 5 cells and read +12.35 ps and +6.25 ps, and the third pass
found nothing to do. After the Vt trim the ECO's own extraction reads setup +12.35 ps and hold +5.97 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Rebuild-3
   * - tracker
     - SIGNOFF PASS, 29 checks, +5.497 ps at SS, +3.900 ps at FF, 5,383.7 um2, 27.68 mW; our checks pass
       (utilization 57.2%, clocks, scan flush, Vt)
   * - lane, base
     - SIGNOFF PASS, 29 checks: setup +16.245 ps at SS, hold +5.532 ps at FF, 8,733.9 um2 of cells, 34.29 mW;
       our checks pass (utilization 57.2% against 58%, SLVT 1.0%, insertion 305.8 ps at SS, port skew 17.9 ps,
       clock pin slew 37.9 ps at TT, scan flush, freeze)
   * - top, base
     - SIGNOFF OPEN (signoff 1.6d, run at commit 8b2055d with the stale rxa:clocks row removed): 29 checks pass,
       drc included, and ``ir`` is open on its ``tool:`` row (1.85% and 2.27%, retried); setup +12.354 ps at SS,
       hold +6.436 ps at FF. Flat timing passes (func SS setup +16.2 ps and hold +29.6 ps, FF hold +6.9 ps; shift
       passes), and our checks pass (reset-x, uplink, slip latency, scan flush, channels, SLVT 7.0%, freeze,
       spread-load drop 0.76% and 0.83%)
   * - lane and top, final
     - see section Final revision in rebuild-3

Final revision in rebuild-3
---------------------------

The final lane's ECO stopped in its second pass with RSZ-0074 as setup repair came to a repair buffer of the
flow:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8091/Y' and net 'net8090' at grid
   (49875, 14535): found route to 1 pins, expected 8

Repair times each net that it changes on the global routes that the incremental router rebuilds from the
stored guides, and for ``net8090`` those reached one of its eight pins, although the guides stored in the
database cover the positions of all nine pins (read from the first pass's result). A run with new buffers and cloning left
out stopped at the same buffer, at the same iteration, so it is the buffer's removal or sizing that timed the
net. Since commit 8b2055d a pass that stops with RSZ-0074 runs again with no buffer added or removed
(``flow/common/eco_pass.sh``, ``ECO_SKIP_BUFFERING``). The second pass then resized seven cells (six Vt swaps),
reached its 10 ps setup margin, added three hold cells, routed 47 nets again with no marker, and wrote its
result. The pass ran from the first pass's result, which the change does not touch, by make's own commands for
the passes after the first; no base level's ECO has stopped with RSZ-0074, so the change leaves their passes as
they were, though it changes the ECO stage's input stamp.

The final lane's sign-off on that result (signoff 1.6d) gave SIGNOFF FAIL with 22 checks passing: ``structure``
found ``place7098.A`` undriven, ``equiv`` and ``rtl`` found the mixer's ``table_value`` registers different
from the netlist and the RTL, every gate-level run of the final bench failed on the NR decimator's output, and
``power``, ``ir`` and ``record`` failed with them; ``clocks`` and our clock check read 60.8 ps at TT on one clock
pin (``u_nr.u_read.u_phase.u_turn.turn[13]``) against 60 ps. The flow's own databases show where the pin was
lost: after placement, ``place7099`` drives ``place7098``, which drives the scan input of
``held_index[2]`` and three functional loads; after the tree stage ``place7099`` and its net are gone. The tree
stage's scan reorder (``flow/common/scan_reorder.tcl``) removes the buffers that served only the old scan links,
and it listed ``place7099`` because its own net had one load, without asking whether that load went too.
Since commit 28270c3 a buffer is listed only when its one load is the scan input or a buffer listed before it.
Walked on the placed databases, the old and the new rule list the same buffers in the base lane (2, 8, 6 and
1 on its four chains) and in the tracker (0, 1, 1, 1); in the final lane the new list lacks ``place7099`` alone.
The top keeps its own tree hooks and does not reorder.

The ECO of commit 3971d27 splits the lanes' clock leaves above 60 ps at SS (75 before), the kit's limit at TT,
for the leaf that read 66.3 ps at SS and 60.8 ps at TT. The final lane was then laid out again at commit 28270c3
(ORFS, which follows its own inputs by date, took the new checkout's dates and ran again from macro placement;
our stamps restarted the tree stage), its ECO ran at commit 3971d27, and the final top's flow ran again on the
lane's new routed views.

The final lane laid out again (flow at 28270c3, 0 routing violations; ECO at 3971d27, whose 60 ps bound split
``clknet_2_1_0_u_nr.u_decimator.u_mixer.held_clk`` at 90.8 ps) gave SIGNOFF FAIL with 29 checks passing: setup
+12.0 ps at SS, hold +5.1 ps at FF, 60,990 cells, 9,193.2 um2, drop 0.30%. Only ``clocks`` failed, on the same
pin as before, ``u_nr.u_read.u_phase.u_turn.turn[13]``, at 60.97 ps at TT (66.8 ps at SS); our clock check
reads 61.0 ps there. The ECO did not split that pin's leaf, and why (no side with three far sinks, or a net that
feeds a buffer) was not read before this record.

Rebuild-4: the final lane's clock pin
-------------------------------------

The leaf of ``turn[13]`` is ``clknet_1_1__leaf_u_nr.u_read.u_phase.u_turn.turn_clk``, one of the two leaves of the
gated clock ``turn_clk``. Seven of its eight registers stand within about 24 um of its driver and ``turn[13]``
stands 80 um away. The ECO's long-leaf rule moves the far sinks of one side behind a new buffer only when that
side has three or more, and this side had two. Its second remedy, moving a far sink to the nearest other leaf,
looked only at nets named ``clknet_leaf_N_*``, so it passed over the gated tree without a word, and no other leaf
of that tree lies within 20 um of the pin anyway. Since commit 7b603d0 the lanes' ECO
(``ECO_CLOCK_SINK_BUFFER_rxa_lane = 1``) gives a far sink that no leaf takes a BUFx12 of its own halfway from the
leaf's driver, and prints any far sink over the bound that it keeps. On the routed final lane of rebuild-3 the pin
read 64.8 ps at SS before and 12.0 ps after (estimate, scratch run).

The machine had been replaced, so rebuild-4 built the lanes of both revisions again from an empty build folder,
the flows at commit 8015683 (RTL of commit 917703e) and the ECOs at 7b603d0. The final lane routed with no
violation. Its ECO's first pass gave ``turn[13]`` its buffer (80.1 um from the driver) and split the leaf
``clknet_2_1_0_u_nr.u_decimator.u_mixer.held_clk`` (90.8 ps at SS, seven sinks east), added 51 cells and
routed all 58,846 signal nets again in their guides. The second pass added one hold cell and resized three.

The base lane's ECO ran its first pass to the end, but the last command of that pass failed (``invalid command
name check_types``) because ``flow/common/eco.tcl`` was edited while the pass was reading it, so the passes after
the first ran by make's own commands by hand. Its result matches rebuild-3's (setup +16.24 ps, hold +5.61 ps in
the ECO's reports, the held_clk leaf split at 75.1 ps), and it served only as the final lane's frozen reference.

.. list-table::
   :header-rows: 1

   * - Final lane
     - Rebuild-3 (ECO at 3971d27)
     - Rebuild-4 (ECO at 7b603d0)
   * - Worst clock pin slew at TT (sign-off)
     - 60.971 ps, ``turn[13]``
     - 42.581 ps, ``queued_turn[13]``
   * - Setup at SS, hold at FF (sign-off)
     - +12.0 ps, +5.1 ps
     - +11.741 ps, +5.126 ps
   * - Cells, cell area
     - 60,990, 9,193.2 um2
     - 60,991, 9,193.4 um2
   * - Sign-off (signoff 1.6d)
     - SIGNOFF FAIL, clocks fails on ``turn[13]``
     - SIGNOFF FAIL, 29 checks pass, clocks fails on the pending row for ``turn[13]`` alone

Sign-off at rebuild-4 judged every clock pin within 60 ps at TT, in func and shift, and failed ``clocks`` only
because the pending row for ``turn[13]`` had nothing left under it, so the row is removed. Sign-off was not run
again without the row. Our checks on the same layout pass: clock pin slew 42.6 ps at TT and 48.7 ps at SS,
insertion 303.5 ps at SS and 183.3 ps at FF from the port, port skew 15.6 ps at SS, scan flush (4 chains, 2,727
shift cycles), SLVT 904 of 60,991 cells (1.5%), utilization 60.2% against 62%, and freeze (0 differences).

Rebuild-5 and rebuild-6: both lanes with the READ_DELAY mend
------------------------------------------------------------

The RTL of both lanes changed after rebuild-4 (the READ_DELAY mend, commits aaddc46 and 0e17408,
``read_delay_lead.rst``). Rebuild-5 routed both lanes from commit 0e17408, and the session stopped during their
ECOs. The build folder was empty at the next session, so rebuild-6 ran the same flow again from an empty folder
at commit d759100, whose RTL, flow and ECO equal 0e17408's: the base lane on 8 threads, the final lane on 6 and
the tracker on 6, side by side. The flow's final reports read as rebuild-5's to the last digit (setup +0.88 ps
and -4.20 ps).

.. list-table::
   :header-rows: 1

   * - Rebuild-6
     - Base lane
     - Final lane
   * - Clock leaves over 60 ps at SS on the routed database
     - ``held_clk`` of the NR mixer, 83.0 ps, split in two
     - none
   * - Far clock sinks left on a leaf (eco.tcl, section Long clock leaves)
     - none
     - none
   * - Worst clock pin slew at TT (sign-off)
     - 54.464 ps, ``u_lte.u_decimator.u_mixer.held_index[4]``
     - 56.83 ps, ``u_nr.u_decimator.u_mixer.held[22]``
   * - Setup at SS, hold at FF (sign-off)
     - +12.636 ps, +8.043 ps
     - +11.342 ps, +6.051 ps
   * - Cell area (sign-off); utilization (our check)
     - 8,819.6 um2; 57.7% against 58%
     - 9,246.8 um2; 60.5% against 62%
   * - Sign-off (signoff 1.6d)
     - SIGNOFF FAIL on record alone without ``--record`` (wire length +2.8% on the old RTL's record); SIGNOFF
       PASS, 28 checks, with ``--record``; release bars pass, 29 checks
     - SIGNOFF PASS, 29 checks, with ``--record``; release bars pass, 30 checks

No clock leaf of the final lane reads over 60 ps at SS on its routed database, so the ECO's far-sink buffer
(commit 7b603d0), which rebuild-4 needed for ``u_nr.u_read.u_phase.u_turn.turn[13]``, added nothing; the rule
stays in the ECO for any far sink over the bound. Our clock, scan flush, Vt, utilization and freeze checks pass
on both layouts.

Commit 0a75991 took the scripts' comment lines out of the ECO's stamp while these ECOs ran. The ECO's working
lines did not change, and both lanes' stamps were written again by the new rule without running the ECO again.

Open
----

- The tracker's rebuild, both tops' flows, ECOs and sign-off on the new lane views, and the release bars of
  the tracker and both tops.
