Runs
====

Every figure is at the slow corner (SS, 0.63 V, 100 C) with scan flops, clock gates, 5% derates (10% on the
typical-only SRAM views, so SRAM paths are estimates), 27 ps setup and 8 ps hold uncertainty, and ideal clocks
before the tree. "Placed" is after detailed placement and before timing repair, since the flow repairs no
timing at placement. Cells are the placed instance count without taps and other physical cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - DRC
     - Cells / cell area
   * - lane-1
     - rxa_lane, first complete RTL
     - clock tree and repair
     - -248.2 placed, -228.2 repaired
     - -113,219 placed, -108,915 repaired
     - -14.7 placed, +15 repaired
     - 0 (global route estimate)
     - not routed
     - 107,531 / 13,690 um2, utilization 0.547
   * - lane-2
     - rxa_lane, second snapshot of the area pass
     - global placement
     - -244.6
     - -97,843
     - -11.5
     - not run
     - not routed
     - 69,541 / 8,234 um2 at synthesis
   * - tracker-1
     - rxa_tracker, commit da7fbb7
     - clock tree and repair
     - +17.3 placed, +0.4 repaired
     - 0
     - -14.9 placed, +13.6 repaired (316 hold buffers)
     - 0 (global route estimate)
     - not routed
     - 30,553 / 5,034 um2, utilization 0.532 placed, 0.596 after the tree

   * - lane-3
     - rxa_lane, commit 093ddb4 (area pass, before repipelining)
     - detailed placement
     - -240.5
     - -81,666
     - -2.6
     - 0 (19.8% global route usage)
     - not routed
     - 66,512 / 9,262 um2, utilization 0.535 in the 126 x 164 um outline
   * - lane-4
     - rxa_lane, commit 693c3d1 (repipelined)
     - detailed placement
     - -7.8 (3 endpoints)
     - -12.2
     - -8.3
     - 0 (21.2% global route usage)
     - not routed
     - 57,014 / 8,642 um2, utilization 0.520 in the 124 x 161 um outline
   * - lane-5
     - rxa_lane, RESAMPLER_TAPS = 4 (this commit's parent plus the change)
     - detailed placement
     - -31.1
     - -444.3
     - -6.2
     - 0 (20.8% global route usage)
     - not routed
     - 52,335 / 8,016 um2, utilization 0.521 in the 120 x 156 um outline

   * - lane-6
     - rxa_lane of lane-5, flow of commit abb5af6
     - detailed route, stopped (DRT-0255 at the west SRAM's pins)
     - -0.39 after the tree, +0.03 at global route
     - -0.59 after the tree
     - +15 repaired (10,838 hold buffers)
     - 0 (M2 41%, M3 45%)
     - not routed
     - 65,005 after the tree, 12,277 um2 with the SRAMs at global route
   * - tracker-2
     - rxa_tracker, commit 66146f6, flow of commit abb5af6
     - detailed route, stopped (DRT-0255 at the west SRAM's pins)
     - 0.0 after the tree, -0.13 at global route
     - 0
     - +15 repaired (316 hold buffers)
     - 0 (M2 43%, M3 24%)
     - not routed
     - 7,077 um2 with the SRAMs at global route

   * - lane-7
     - rxa_lane of lane-5, flow of commit ad193b8
     - detailed route, stopped (DRT-0255 at the mirrored west SRAM's pins)
     - -0.14 after the tree, -1.39 at global route
     - -0.35 after the tree
     - +10 repaired (8,371 hold buffers)
     - 0
     - not routed
     - not recorded
   * - tracker-3
     - rxa_tracker, commit 6027e28, flow of commit 2b22fa6
     - detailed route, stopped (DRT-0255 at the mirrored west SRAM's pins)
     - 0.0 after the tree, -0.25 at global route
     - 0
     - +10 repaired (2,514 hold buffers)
     - 0
     - not routed
     - not recorded

   * - lane-8
     - rxa_lane of lane-5, both SRAMs in R0, flow of commit e105337
     - detailed route, stopped (DRT-0255 at the east SRAM's pins)
     - -0.59 after the tree, -0.82 at global route
     - -0.59 after the tree
     - +10 repaired (9,441 hold buffers)
     - 0
     - not routed
     - not recorded

   * - tracker-4
     - rxa_tracker, commit 6027e28, both SRAMs in R0, flow of commit e105337
     - detailed route, stopped (DRT-0206 on two nets of the east SRAM)
     - 0.0 after the tree, -0.40 at global route
     - 0
     - +10 repaired (3,111 hold buffers after the tree, 533 at global route)
     - 0
     - 89 after the fourth pass
     - not recorded

   * - top-1
     - rxa, commit 9f62cff, partitions from placed views
     - placement, global route
     - +70.8 (func), estimate
     - 0
     - -8.1 before the tree
     - 17,051 (M6 12,051)
     - not routed
     - 13,572 own cells / 1,980 um2

   * - tracker-5
     - rxa_tracker, commit 6027e28, flow of commit 38d6949
     - GDS
     - +10.78 at finish (flow report), 0.0 after the tree
     - 0
     - 40 endpoints below 0 in the flow's single-SPEF report (3,051 hold buffers)
     - 0
     - 0 after the fourth pass
     - 6,965 um2 with the SRAMs, 63% of the core

   * - lane-9
     - rxa_lane of lane-5, flow of commit 63ac593
     - detailed route, lost when the session ended (1,710 violations after the second pass)
     - -1.07 at global route
     - 0
     - 9,370 hold buffers after the tree
     - 0
     - not finished
     - not recorded

   * - tracker-6
     - rxa_tracker, commit 6027e28, flow of commit 679d090 (tracker-5 rebuilt from a clean checkout)
     - GDS, full sign-off
     - +10.78 (sign-off, SS)
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 0 after the fifth pass
     - same layout as tracker-5

   * - lane-10
     - rxa_lane of lane-5, flow of commit 679d090
     - GDS, full sign-off
     - +4.96 (sign-off, SS)
     - 0
     - -7.8 (sign-off, FF), 7 endpoints
     - 0
     - 0 after the seventh pass
     - 9,289 um2 of cells; 53,198 cells at synthesis

   * - tracker-6 ECO
     - tracker-6 through ``make eco`` (this commit's flow)
     - GDS, full sign-off
     - +5.42 (ECO report)
     - 0
     - +5.24 (ECO report)
     - 0
     - 0 after the seventh pass, every signal net routed again
     - 269 cells added or moved

   * - lane-10 ECO
     - lane-10 through ``make eco`` (this commit's flow)
     - GDS, full sign-off
     - +1.2 (sign-off, SS)
     - 0
     - -9.6 (sign-off, FF), 7 endpoints
     - 0
     - 0 after the seventh pass, every signal net routed again
     - 318 cells added or moved

   * - lane-10 ECO 2
     - lane-10 through ``make eco`` with the hold pass and the Vt trim (this commit's flow)
     - GDS, full sign-off
     - +0.77 (sign-off, SS)
     - 0
     - -1.25 (sign-off, FF), 3 endpoints
     - 0
     - 0, every signal net routed again
     - 22 hold buffers after repair, 9 cells to SLVT

   * - tracker-6 ECO 2
     - tracker-6 through ``make eco`` with the hold pass and the Vt trim (this commit's flow)
     - GDS, full sign-off (SIGNOFF PASS)
     - +2.5 (sign-off, SS)
     - 0
     - +3.9 (sign-off, FF)
     - 0
     - 0, every signal net routed again
     - 1 hold buffer after repair, 1 cell to SLVT

   * - top-2
     - rxa of commit 6027e28's RTL, partitions from lane-10 and tracker-6 before their ECO
     - global route, stopped
     - met after the tree and repair (flow estimate)
     - 0
     - met after repair, 3,702 hold buffers
     - 5,629 (M6 5,595, 2 on the 2D grid)
     - not routed
     - partitions as blocks

   * - top-3
     - rxa of commit 6027e28's RTL, partitions from lane-10 and tracker-6 before their second ECO, buffers
       on the nets between partitions
     - global route, stopped
     - met after the tree and repair (flow estimate)
     - 0
     - met after repair
     - 155 (M6 106, M4 47)
     - not routed
     - partitions as blocks
   * - top-4
     - top-3 with M2 and M3 at 85% in global routing
     - global route, stopped by hand in the flow's repair after it
     - met after the tree and repair (flow estimate)
     - 0
     - -5.8 after 150 of the repair's iterations (50 minutes)
     - 0
     - not routed
     - partitions as blocks
   * - top-5
     - top-4 on the partitions' final views (second ECO), no repair after global route
     - GDS, full sign-off (SIGNOFF FAIL, see the record)
     - +26.1 (sign-off, SS)
     - 0
     - -23.0 (sign-off, FF), 146 of 4,986 endpoints
     - 0
     - 0 after detailed routing; sign-off drc passes
     - 10,921 cells at synthesis, 2,346.6 um2 of cells, die 496 x 234 um

   * - top-5 ECO
     - top-5 through ``make eco`` (interim leaf rule, see the record)
     - GDS, full sign-off (SIGNOFF OPEN, 24 checks pass)
     - +28.3 (sign-off, SS)
     - 0
     - +3.1 (sign-off, FF); flat timing -23.5 at FF on 80 endpoints
     - 0
     - 1 (M6 spacing at the tracker's east edge)
     - 263 hold buffers, 17,978 placed cells, 2,375 um2

   * - lane-11
     - rxa_lane of commit 6027e28 (as lane-10), flow of commit 78ceece: BUFx12 tree stages, ICGx3 gates,
       scan chains threaded again by clock leaf
     - GDS; ECO stopped by hand for lane-12
     - +6.71 (flow's final report)
     - 0
     - +0.98 (flow's final report); 3,536 hold buffers after the tree, 216 at global route
     - 0
     - 0 after the third pass
     - 11,596 um2 of cells and macros (63% in the flow's report; lane-10 12,161 um2, 66%); four scan inputs
       left undriven by the rethreading (fixed in commit cb05605)
   * - tracker-7
     - rxa_tracker of commit 6027e28, flow of commit 78ceece
     - GDS, ECO, sign-off stopped by hand before drc
     - +1.35 before the ECO, met at sign-off (slack 36 of 36)
     - 0
     - met at sign-off; 1,169 hold buffers after the tree, 30 at global route
     - 0
     - 0
     - 6,816 um2 (62% in the flow's report); sign-off structure failed on four undriven scan inputs and
       electrical on 22 pins at 0.328 ns of slew behind one BUFx8 with 106 loads

   * - lane-12
     - rxa_lane of commit 6e49e10 (the decimator turn of review row 23), pins from the freeze record, flow of
       commit cb05605, ECO of commit cebf8b7
     - GDS, ECO and full sign-off (26 checks pass)
     - -1.54 (sign-off, SS), 1 of 18,540 endpoints, the decimator turn's path
     - -1.5
     - +4.9 (sign-off, FF); 3,016 hold buffers after the tree, 91 at global route, 93 in the ECO
     - 0
     - 0
     - 8,976 um2 of cells (lane-10 9,324), 54,500 cells at synthesis; 58.8% on our utilization check
   * - tracker-8
     - rxa_tracker of commit 6027e28, flow of commit cb05605 (rethreading fixed), ECO of commit cb05605
     - GDS, ECO, sign-off stopped by hand
     - -4.5 at sign-off (reset paths)
     - -20.8
     - met
     - 0
     - 0
     - the ECO's fanout bound put 1,446 buffers on 115 nets; slew 0.377 ns at SS on 27 pins
   * - tracker-8 ECO 2
     - tracker-8's routed database through the ECO of commit cebf8b7 (20% slew and load margin, no fanout bound)
     - GDS, full sign-off (28 checks pass, the record's figures had moved)
     - +9.4 (sign-off, SS)
     - 0
     - +4.1 (sign-off, FF); 1,179 hold buffers after the tree, 32 at global route, 57 in the ECO
     - 0
     - 0, drc passes
     - 5,383 um2 of cells (tracker-6 5,557); 57.2% on our utilization check

   * - top-6
     - rxa of commit 6027e28's top RTL on lane-12 and tracker-8, pins from the freeze record, the new M8 and M9
       mesh, the test_mode chain, the partition hold budget and the closed M6 gap ends (flow of commit cebf8b7)
     - GDS; the ECO's first run stopped in global routing (51 units of overflow), the second (commit 65816a8's
       rule, overflow left to the router) reached GDS; sign-off below
     - +26.3 (flow's report after the ECO)
     - 0
     - -17.2 (flow's report after the ECO), -14.7 at global route before it; 3,945 hold buffers after the tree,
       380 in the ECO
     - 0 at global route; 51 in the ECO's global route
     - 1 after detailed routing (our M6 obstruction at a pin end against a signal outside the tracker's east
       edge), 5 after the ECO's detailed routing
     - 88,833 um2 with the partitions (77% in the flow's report)
   * - lane-13
     - rxa_lane of commit af568cb (the NR decimator's own slip register), flow of commit af568cb, ECO of
       commit 4ec3ad2 (wide-net split, estimates for changed nets, hold floor on block pins)
     - GDS, ECO and full sign-off: SIGNOFF PASS (29 checks)
     - +7.15 (sign-off, SS); -1.02 in the flow's report before the ECO
     - 0
     - +2.85 (sign-off, FF); 60 hold buffers in the ECO
     - 0
     - 0, drc passes
     - 8,956 um2 of cells, 54,718 cells at synthesis; 58.6% on our utilization check

   * - top-7
     - rxa of commit 6027e28's top RTL, flow of commit 4ec3ad2 (the test_mode chain that chains) on lane-12's
       and tracker-8's views written again with their wires; ECO of commit 3ffeea2 on lane-13's views (changed
       nets routed alone)
     - GDS, ECO and full sign-off: SIGNOFF FAIL (record: the recorded setup figure had moved), OPEN
       electrical, clocks and ir; 26 checks pass
     - +3.17 (sign-off, SS); +31.3 in the flow's report before the ECO
     - 0
     - +8.1 (sign-off, FF); -23.1 in the flow's report before the ECO; 3,825 hold buffers after the tree, 135 in
       the ECO
     - 0 at global route; 0 in the ECO's incremental route
     - 0 after detailed routing and after the ECO, drc passes; an earlier ECO run that routed every net
       again left 3 markers at the tracker's edges and longer clock trunks (hold -53 ps), and was replaced
     - 88,783 um2 with the partitions (77% in the flow's report); 321 ports without a port buffer
   * - top-7 ECO 2
     - top-7's routed database through the ECO of commit 82d1dff (clock leaves split by side of their driver)
     - GDS, ECO and full sign-off: SIGNOFF FAIL (slack, and clocks on a stale pending row), OPEN electrical
       and ir; 26 checks pass
     - +7.9 (sign-off, SS)
     - 0
     - -1.43 (sign-off, FF) on one scan link behind the new east leaf buffer; 139 hold buffers in the ECO
     - 0 in the ECO's incremental route
     - 0 after the ECO's detailed routing
     - clocks pass; 321 ports without a port buffer
   * - final-2
     - final lane (eco/final.patch on the RTL of commit af568cb) in the base floorplan, pins from the record,
       flow of commit af568cb, ECO of commit 82d1dff
     - GDS, ECO and full sign-off: 29 checks pass, record had no row for the final lane; the
       --record run then gave SIGNOFF PASS (29 checks)
     - +4.43 (sign-off, SS); +5.48 in the flow's report before the ECO
     - 0
     - +1.42 (sign-off, FF)
     - 0
     - 0, drc passes; [frozen] outline, pins and pin order pass against the base
     - 9,374 um2 of cells, 57,672 cells at synthesis; 61.3% on our utilization check against 62% (0.56 and our
       margin)
   * - top-final-1
     - final top (eco/final.patch) in the base top's floorplan, flow of commit 86a8784 on lane-12's views
     - GDS; its ECO waits for final-2's views
     - +34.4 (flow's report)
     - 0
     - -38.6 (flow's single-extraction report, for the ECO)
     - 0 at global route
     - 0 after detailed routing
     - partitions as blocks

   * - top-final-2 (first ECO)
     - final top, flow of commit b2b699d on final-2's and tracker-8's views written with their derates; ECO pass 1
       of commit b7dd7cc and pass 2 of commit f2842df, run by hand after the first pass had stopped at its end
     - GDS, ECO and full sign-off: SIGNOFF FAIL on ir alone (its tool: row was added after the run began); 29
       checks pass, electrical's port buffers among them; replaced by the ECO below
     - +14.1 (sign-off, SS); -18.7 after the first ECO pass on its own extraction
     - 0
     - +6.8 (sign-off, FF)
     - 0 at global route
     - 0, drc passes
     - 2,522 um2 of the top's own cells, 19,089 cells; flat timing at SS -128.1 ps on 13 endpoints (shadow
       configuration into lanes 2 and 3)
   * - top-final-2
     - the same routed final top through the ECO of commit 1f9f6d9 (three passes, the second and third run by hand;
       the third wrote nothing)
     - GDS, ECO and full sign-off: SIGNOFF OPEN, 29 checks pass; open: ir (tool: row)
     - +13.3 (sign-off, SS); +19.7 after the first ECO pass on its own extraction
     - 0
     - +8.5 (sign-off, FF); -11.4 after the first ECO pass, 5 hold buffers in the second
     - 0 at global route
     - 0, drc passes; [frozen] outline, pins and pin order pass against the base top
     - 2,522 um2 of the top's own cells, 19,092 cells, 1,055 port buffers; flat timing at SS -116.3 ps on 7
       endpoints (shadow configuration into lanes 2 and 3), FF hold +2.4 ps
   * - top-8
     - base top, flow of commit b2b699d on lane-13's and tracker-8's views written with their derates; ECO of
       commit 1f9f6d9, the third pass run by hand after make eco's first two
     - GDS, ECO and full sign-off: SIGNOFF OPEN, 28 checks pass; open: ir (tool: row)
     - +30.6 (sign-off, SS); +5.2 at global route, +30.6 after the ECO on its own extraction
     - 0
     - +8.0 (sign-off, FF); +8.1 after the ECO on its own extraction; 3,216 hold buffers after the tree, 491 cells added
       in the ECO's first pass
     - 0 at global route
     - 1 M6 spacing marker after the flow's 64 iterations (net2008 against the tracker's M6 obstruction), 7
       after the ECO's first pass and 5 after its second (repeaters 1.1 um from the tracker's edge), 0 after the
       third; drc passes
     - 7.1% SLVT of 18,839 cells (`make check-vt`); flat timing at SS -34.2 ps on 1 endpoint, FF hold -0.4 ps on 2
   * - top-9
     - base top placed again from the pin stage, flow and ECO of commit fe718c9: a chained buffer for each
       partition on the 116 shadow configuration nets, and lane-13's and tracker-8's fast views with their
       outputs at the early arrival
     - GDS, ECO (three passes, all by make eco) and full sign-off: SIGNOFF OPEN, 28 checks pass; open: ir
       (tool: row, 1.85% and 2.27%)
     - +26.7 (sign-off, SS); +2.67 at global route
     - 0
     - +7.7 (sign-off, FF, both modes); -30.2 at global route; 3,383 hold buffers after the tree, 269 cells added
       in the ECO's first pass and 14 in its second
     - 0 at global route
     - 0 after the flow's detailed route and after each ECO pass; drc passes
     - 19,310 cells, 6.9% SLVT (`make check-vt`); flat timing func SS setup +7.2 ps (inside lane 3), func FF hold
       +6.7 ps (`make flat-timing`)
   * - top-final-3
     - final top, the same flow and ECO as top-9, on final-2's and tracker-8's views
     - GDS, ECO (three passes) and full sign-off: SIGNOFF FAIL on electrical, 4 clock pins over the slew limit
       at FF (clkbuf_leaf_21_core_clk_regs/A 0.3278 ns against 0.32 ns), behind a branch buffer that the tree
       builder left 92 um from its leaf buffers; replaced by top-final-4
     - +27.5 (sign-off, SS); +11.8 at global route
     - 0
     - +5.6 (sign-off, FF, both modes); -15.3 at global route
     - 0 at global route
     - 0 after the flow's detailed route; drc passes; [frozen] outline, pins and pin order pass
     - 19,751 cells; sign-off verdict SIGNOFF FAIL (electrical), ir open on its tool: row
   * - top-final-4
     - top-final-3 from the tree stage with the clock tree hook of commit b30dbf6 (two branch buffers moved 91.5
       and 41.2 um to their loads), same ECO
     - GDS, ECO (three passes) and a partial sign-off (frozen, structure, design, parasitics, electrical,
       slack, corners, placement, clocks, routing, macros): electrical passes, clocks fails on 3 register clock
       pins at 67.1 ps of slew at TT against 60 ps (u_broadcast1/nr_step_out[6]); drc, lvs, ir, RTL checks and
       flat timing not run
     - +13.1 (sign-off, SS); +3.28 at global route
     - 0
     - +8.0 (sign-off, FF, both modes); -17.5 at global route
     - 0 at global route
     - 0 after the flow's detailed route and each ECO pass; drc not run
     - worst clock buffer input slew at global route 178.5 ps (342.8 ps on top-final-3)
   * - release-3 lane
     - rxa_lane of commit 41245dd (RTL and flow as lane-13), clean `make -j 4 signoff` from an empty build folder
     - GDS, ECO and full sign-off: SIGNOFF PASS, 29 checks
     - +7.151 (sign-off, SS), as lane-13
     - 0
     - +2.850 (sign-off, FF, both modes), as lane-13
     - 0 at global route
     - 0; drc passes
     - 59,884 cells, 8,956.1 um2 of cells; 58.6% on our utilization check (FAIL, listed); detailed route 73 min at
       20.1 GB, ECO route 80 min at 22.2 GB
   * - release-3 tracker
     - rxa_tracker of commit 41245dd (RTL and flow as tracker-8), the same clean run
     - GDS, ECO and full sign-off: SIGNOFF PASS, 29 checks
     - +5.497 (sign-off, SS); the earlier clean run on another machine read +9.355
     - 0
     - +3.900 (sign-off, FF, both modes); the earlier clean run read +4.067
     - 0 at global route
     - 0; drc passes
     - 33,386 cells, 5,383.7 um2 of cells as tracker-8; detailed route 43 min at 11.8 GB
   * - release-4 tracker
     - rxa_tracker of commit 2b2d6ea (RTL and flow as tracker-8), clean `make -j 4 signoff` on a new machine
     - GDS, ECO and full sign-off: SIGNOFF PASS, 29 checks
     - +5.497 (sign-off, SS), as release-3
     - 0
     - +3.900 (sign-off, FF, both modes), as release-3
     - 0 at global route
     - 0; drc passes
     - 33,386 cells, 5,383.7 um2 of cells; detailed route 64 min at 12.2 GB
   * - release-4 lane
     - rxa_lane of commit 2b2d6ea (RTL and flow as lane-13), the same clean run
     - GDS and ECO (65 cells added, 2 resized); sign-off's timing group alone (SIGNOFF PARTIAL, its 8 checks
       pass); full sign-off not run in the session
     - +7.151 (sign-off, SS), as lane-13
     - 0
     - +2.850 (sign-off, FF, both modes), as lane-13
     - 0 at global route
     - 0 after the flow's detailed route and after the ECO
     - 58.6% on our utilization check (FAIL, listed); detailed route 2 h 3 min at 20.4 GB, ECO about 110 min
   * - release-4 top
     - base top of commit ecad68a's make order: flow on the lane's routed views beside the lane's ECO, ECO on the
       same views (by hand), new cells padded by one site
     - ECO pass 1 of 3; sign-off not run
     - +0.67 at global route, +25.7 on the flow's report, +26.2 after ECO pass 1 (the pass's own extraction)
     - 0
     - -15.1 at global route, -17.4 on the flow's report, -26.3 before and +10.0 after repair, +4.4 after ECO
       pass 1 routed; 287 cells added in pass 1
     - 0 at global route
     - 0 after the flow's detailed route (54 min, 12.9 GB) and after ECO pass 1 (no DRT-1231)
     - flat timing, our checks and sign-off not run
   * - release-4r top
     - base top, the same clean run resumed at commit 0e45209 (flow of 2b2d6ea): ECO by make on the views of the
       lane's ECO result, three passes; the trim after them and the GDS run again by hand after ORD-2018
     - GDS after ECO; sign-off by hand (``--out build/signoff/rxa-early-look``): SIGNOFF OPEN, 29 passed, open
       ir (tool: row); our checks and flat timing pass
     - +26.339 (sign-off, SS)
     - 0
     - +5.602 (sign-off, FF, both modes); pass 1 -26.25 before and +10.03 after repair, -3.80 routed; pass 2
       +5.60
     - 0 at global route
     - 0 after every ECO pass (no DRT-1231); drc 0
     - 19,020 placed cells, 2,513.3 um2 of the top's own cells; 270 cells added in pass 1 and 4 in pass 2
   * - release-4r final lane
     - rxa_lane final of commit 2b2d6ea's flow, the same run
     - GDS (flow); ECO ended in its detailed route (it could not finish within the session)
     - -0.95 at global route, +5.48 on the flow's report
     - 0
     - +9.85 at global route (179 hold buffers there)
     - 0 (26.60% of routing resources used)
     - 0 after the flow's detailed route (2 h 55 min, 20.7 GB)
     - 184 cells added by the ECO, every net routed again
   * - release-4r final top
     - final top of commit 2b2d6ea's flow on the final lane's routed views, the same run
     - final report (flow); ECO not run
     - +14.96 at global route, +10.73 on the flow's report
     - 0
     - -19.13 at global route (left to the ECO)
     - 0 (9.16% of routing resources used)
     - 0 after the flow's detailed route (64 min, 12.5 GB)
     - sign-off not run
   * - release-5 base
     - lane, tracker and base top of the same clean run, resumed at commit a4fb125 (flow of 2b2d6ea); every
       stage, ECO and view kept
     - sign-off and our checks by make; release bars
     - lane +7.151, tracker +5.497, top +26.339 (sign-off, SS)
     - 0
     - lane +2.850, tracker +3.900, top +5.602 (sign-off, FF)
     - 0 at global route
     - drc 0 at every level
     - lane and tracker SIGNOFF PASS and release bars pass; top SIGNOFF OPEN (ir, tool: row); our checks pass but
       the lane's utilization (58.6%); flat timing passes
   * - release-5 final lane
     - rxa_lane final, the same run: ECO on the routed final lane of the fourth run
     - GDS after ECO (one pass; 184 cells added, every net routed again in 2 h 33 min at 21.6 GB peak)
     - +4.434 (sign-off, SS); +3.12 after the ECO on the flow's extraction
     - 0
     - +1.415 (sign-off, FF)
     - 0
     - 0 after the ECO's detailed route; drc 0
     - SIGNOFF PASS (29 checks, [frozen] against the base lane) and release bars pass, the figures of final-2
       to the last digit; 9,373.9 um2 of cells, 61.3% (our check, PASS against 62%)
   * - release-5 final top
     - final top of the same run, on the views of the final lane's ECO result
     - GDS after ECO (three passes, 476 cells added); sign-off by make; our checks and flat timing by hand
     - +14.108 (sign-off, SS); +14.11 on the ECO's extraction
     - 0
     - +7.645 (sign-off, FF); -15.50 before and +10.02 after repair in pass 1
     - 0 at global route
     - 0 after each ECO pass; drc 0 (sign-off)
     - SIGNOFF FAIL on macros (lane abstract moved 48 nm by the lane's ECO, listed), ir open (tool: row); clocks,
       electrical, slack and [frozen] pass; our checks and flat timing pass (func FF hold +2.2 ps)
   * - lane-hb (trial)
     - rxa_lane of commit 2b2d6ea from the clean run's placed database, HB*xp67 delay cells freed for the tree
       stage's hold repair (``lane_hold_cells.patch``)
     - global route
     - -1.40 (flow's estimate; base -1.39)
     - not read
     - +10.06 (flow's estimate; base +9.42); 1,235 hold insertions after the tree (base 3,792), 68 after global
       routing (base 132)
     - 0 (24.15% of routing resources used, base 24.23%)
     - not routed
     - 60,254 cells, 8,950.0 um2 of cells, 58.2% on our utilization check (base 61,959, 9,011.7 um2, 58.6%)
   * - lane-tree (trial)
     - as lane-hb, with BUFx12 for the tree builder's root and fan-out buffers (``lane_tree_trial.patch``)
     - global route
     - -1.59 (flow's estimate)
     - not read
     - +10.02 (flow's estimate); 1,223 hold insertions after the tree, 33 after global routing
     - 0 (24.07% of routing resources used)
     - not routed
     - 60,157 cells, 8,826.5 um2 of cells, 57.4% on our utilization check (PASS); clock tree 367.9 um2 against
       481.8, insertion 329.5 ps at SS from the port, port skew 13.1 ps, clock pin slew 40.9 ps at TT
   * - rebuild-1 lane
     - rxa_lane with the lane fixes (commit 6eb9fd2), clean build folder
     - ECO (full reroute), sign-off's slack group
     - +9.29 (flow's final report); -6.24 after the ECO (own extraction); -7.461 at sign-off on ``sts_overflow[1]``
       to its port
     - not read
     - +1.92 after the ECO (own extraction)
     - 0 at global route
     - 0
     - 53.4% at global placement, 57.0% after the tree
   * - rebuild-2 tracker
     - rxa_tracker of commit 6d1d8dc, clean build folder on a new machine
     - GDS after ECO, sign-off and our checks
     - +5.497 (sign-off, SS)
     - 0
     - +3.900 (sign-off, FF)
     - 0 at global route
     - 0; drc passes (sign-off)
     - SIGNOFF PASS, 29 checks; 5,383.7 um2 of cells; utilization 57.2%, SLVT 0.8%
   * - rebuild-2 lane
     - rxa_lane of commit 6d1d8dc (ECO routes the changed nets alone, a second pass), same folder
     - GDS after ECO, sign-off and our checks
     - +9.29 (flow's final report); +10.87 after the ECO (own extraction); +11.197 (sign-off, SS)
     - 0
     - +5.17 after the ECO (own extraction); +6.379 (sign-off, FF)
     - 0 at global route
     - 0 after the ECO's third try (two DRT-1231 stops, then every signal net in its guides)
     - SIGNOFF PASS, 29 checks, after the record of commit 83ad61b (the first run failed ``record`` alone);
       57,639 cells, 8,733.9 um2; utilization 57.2%, SLVT 1.0%
   * - rebuild-2 top
     - rxa of commit 6d1d8dc on the views of rebuild-2's partitions, same folder
     - GDS after ECO (three passes), sign-off without drc, our checks
     - -18.27 (flow's final report); -15.71 before and +18.19 after the ECO (own extraction); +18.193 (sign-off, SS)
     - not read
     - -39.88 before and +7.14 after the ECO (own extraction); +7.144 (sign-off, FF)
     - 0 at global route
     - 1 marker after the flow (M6 spacing at the tracker's edge), 0 after each ECO pass; sign-off's drc unfinished
     - SIGNOFF FAIL without drc: clocks (135.83 ps of clock pin slew at TT on one pin), record (power), ir open
       (tool: row); flat timing passes (func SS +13.7 ps, FF hold +7.1 ps); ECO: 287 cells added and 11 moved or resized in two passes; SLVT 7.0% of 18,971 cells
   * - rebuild-3 tracker
     - rxa_tracker of commit ee6040d (ECO at 854f653), clean build folder on a new machine
     - GDS after ECO, sign-off and our checks
     - +5.497 (sign-off, SS)
     - 0
     - +3.900 (sign-off, FF)
     - 0 at global route
     - 0; drc passes (sign-off)
     - SIGNOFF PASS, 29 checks, rebuild-2's figures; utilization 57.2%, scan flush, clocks, Vt pass
   * - rebuild-3 lane
     - rxa_lane of commit ee6040d, ECO of 854f653 (every signal net in its guides at the first try), same folder
     - GDS after ECO, sign-off and our checks
     - +9.29 (flow's final report); +1.78 after the first ECO pass, +16.24 after the second (own extraction);
       +16.245 (sign-off, SS)
     - 0
     - +5.62 after the first pass, +4.52 after the Vt trim (own extraction); +5.532 (sign-off, FF)
     - 0 at global route
     - 0 after the ECO (second pass: one DRT-1231 stop, routed at its second try)
     - SIGNOFF PASS, 29 checks; 8,733.9 um2, 34.29 mW; utilization 57.2%, SLVT 1.0%, clocks, scan flush, freeze
   * - rebuild-3 top
     - rxa of commit a3e5b5a (NR rate mended) on the views of rebuild-3's partitions, ECO of 854f653, same folder
     - GDS after ECO (three passes), sign-off with drc (signoff 1.6d, at commit 8b2055d), our checks, flat timing
     - -3.82 (flow's final report); -4.56 before and +12.35 after the ECO (own extraction); +12.354 (sign-off, SS)
     - not read
     - -23.44 before and +5.97 after the ECO (own extraction); +6.436 (sign-off, FF)
     - 0 at global route
     - 2 markers after the flow, 0 after each ECO pass; drc passes (sign-off)
     - SIGNOFF OPEN, 29 checks pass, open ir (``tool:`` row, 1.85% and 2.27%); 2,533.9 um2 of own cells,
       169.07 mW. ECO: 545 cells added in two passes, leaf clknet_leaf_13_core_clk_regs (136.4 ps at SS) split;
       pass 2 stopped twice on ORD-2018 and ran at its third try. Flat timing passes (func SS setup +16.2 ps and
       hold +29.6 ps, FF hold +6.9 ps; shift passes); our checks pass (see README)
   * - rebuild-3 lane, final
     - rxa_lane final revision, flow at 28270c3 from its tree stage (scan reorder mended), ECO at 3971d27
     - GDS after ECO, sign-off and our checks
     - +12.0 (sign-off, SS)
     - 0
     - +5.1 (sign-off, FF)
     - 0 at global route
     - 0; drc passes (sign-off)
     - SIGNOFF FAIL, 29 checks pass, clocks fails on one pin (60.97 ps at TT); 60,990 cells, 9,193.2 um2,
       utilization 60.2%, SLVT 1.5%; the first layout of this rebuild failed structure, equivalence and gate
       simulation on the scan reorder fault (``lane_faults.rst``)
   * - rebuild-3 release bars
     - base lane, tracker and top at commit 7abcaae
     - ``signoff run --release``
     - as their sign-off
     - 0
     - as their sign-off
     - 0
     - 0
     - lane and tracker SIGNOFF PASS; top SIGNOFF FAIL, 29 passed, failed: ir (the ``tool:`` row)
   * - rebuild-4 lane, final
     - rxa_lane final revision, RTL of 917703e, flow at 8015683 from an empty build folder, ECO at 7b603d0
     - GDS after ECO, sign-off and our checks
     - +11.741 (sign-off, SS)
     - 0
     - +5.126 (sign-off, FF)
     - 0 at global route
     - 0; drc passes (sign-off)
     - SIGNOFF FAIL, 29 checks pass, clocks fails only on the pending row for ``turn[13]`` (every clock pin
       within 60 ps at TT, worst 42.581 ps); 60,991 cells, 9,193.4 um2, utilization 60.2%, SLVT 1.5%
   * - lane-lead-1 (trial)
     - rxa_lane base, 12-bit word numbers throughout (0ee375b)
     - global placement
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 55,845 synthesized cells, 10,423.3 um2 with the SRAMs; utilization 0.543 at global placement (8 threads), above our 0.540
   * - lane-lead-2 (trial)
     - rxa_lane base, 12-bit lead, far flag (a7888ef)
     - global placement
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 10,370.8 um2 synthesized; 8,306.8 um2 at global placement, 0.540 (8 threads), above 0.540 by 0.2 um2
   * - lane-lead-3 (trial)
     - rxa_lane base, far flag at writes only (4eb79fb)
     - global placement
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 10,357.1 um2 synthesized; 56,617 cells, 8,321.7 um2 at global placement, 0.541 on 6 and 8 threads
   * - lane-lead-4
     - rxa_lane base, turns of the 8-bit lead (aaddc46)
     - global placement
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 10,331.3 um2 synthesized; 56,234 cells, 8,273.1 um2 at global placement, 0.538 on 6 threads (PASS)
   * - lane-lead-5
     - rxa_lane base, as lane-lead-4 with packed arrays (0e17408)
     - global placement
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 10,323.4 um2 synthesized; 56,332 cells, 8,277.6 um2 at global placement, 0.538 on 6 threads (PASS)
   * - rebuild-5 lane
     - rxa_lane base, READ_DELAY mend, flow at 0e17408 (8 threads)
     - routed and finished; the session stopped in its ECO, and the build folder was empty at the next
       session (rebuild-6 runs the same flow)
     - +0.88 (flow's final report, before the ECO)
     - 0
     - not read
     - 0 at global route
     - 0 after detailed routing
     - 60,706 cells, 8,870.6 um2, utilization 57.7% against our 58% (our check, before the ECO)
   * - rebuild-5 lane, final
     - rxa_lane final revision, READ_DELAY mend, flow at 0e17408 (6 threads)
     - routed and finished; the session stopped in its ECO, as the base lane's
     - -4.20 (flow's final report, before the ECO)
     - -4.20
     - not read
     - 0 at global route
     - 0 after detailed routing
     - 63,500 cells, 9,303.4 um2, utilization 60.5% against our 62% (our check, before the ECO)
   * - rebuild-6 lane
     - rxa_lane base, READ_DELAY mend, flow and ECO of commit d759100 (RTL and flow as 0e17408; 8 threads), from
       an empty build folder beside the final lane and the tracker
     - GDS after ECO (2 h 0 min, two passes): the leaf of ``u_nr.u_decimator.u_mixer.held_clk`` at 83.0 ps at SS
       split in two, two nets of 101 and 103 loads split, 101 cells added and 6 moved or resized in pass 1, 5
       moved or resized in pass 2. Sign-off without
       ``--record``: SIGNOFF FAIL on record alone (wire length 295,224 um against 287,262 recorded for the old
       RTL, +2.8%), 28 checks pass; with ``--record``: SIGNOFF PASS, 28 checks; release bars: SIGNOFF PASS, 29
       checks
     - +0.88 (flow's final report, as rebuild-5); -5.40 after ECO pass 1 (own extraction); +12.636 (sign-off)
     - 0
     - +7.49 (ECO's final report); +8.043 (sign-off, both modes)
     - 0 at global route
     - 0 after the flow's detailed route and after each ECO pass; drc passes (sign-off)
     - 8,819.6 um2 of cells (sign-off), 58,667 cells on our Vt check (1.5% SLVT); utilization 57.7% against 58%,
       clock pin slew 54.5 ps at TT (sign-off 54.464 ps, ``u_lte.u_decimator.u_mixer.held_index[4]``), insertion
       311.7 ps at SS and 187.4 ps at FF from the port, port skew 23.0 ps at SS; scan flush (4 chains, 9,148
       flops, 2,607 shift cycles) and freeze pass (our checks)
   * - rebuild-6 lane, final
     - rxa_lane final revision, the same commit and run (6 threads)
     - GDS after ECO (2 h 34 min, two passes): no clock leaf over 60 ps at SS, so no split and no far-sink buffer;
       54 cells added and 2 moved or resized in pass 1, 3 moved or resized in pass 2. Sign-off with ``--record``: SIGNOFF PASS, 29 checks, [frozen] outline,
       pins and pin order against the base lane; release bars: SIGNOFF PASS, 30 checks
     - -4.20 (flow's final report, as rebuild-5); +0.60 after ECO pass 1 (own extraction); +11.342 (sign-off)
     - 0
     - -4.81 after ECO pass 1, +5.93 after pass 2 (own extraction); +6.051 (sign-off, both modes)
     - 0 at global route
     - 0 after the flow's detailed route and after each ECO pass; drc passes (sign-off)
     - 9,246.8 um2 of cells (sign-off), 61,414 cells on our Vt check (1.0% SLVT); utilization 60.5% against 62%,
       every clock pin within 60 ps at TT (sign-off 56.83 ps, ``u_nr.u_decimator.u_mixer.held[22]``; our check
       56.8 ps), insertion 312.4 ps at SS and 188.4 ps at FF from the port, port skew 19.2 ps at SS; scan flush (4
       chains, 9,666 flops, 2,737 shift cycles) and freeze pass (our checks)
   * - rebuild-6 tracker
     - rxa_tracker, the same commit and run (6 threads)
     - GDS after ECO (one pass, every net routed again; 61 cells added, 1 moved or resized); the first two ECO
       starts were stopped by our memory guard while both lanes' ECOs routed, and the third ran through; its
       sign-off did not finish before the session stopped, and the next began with an empty build folder
     - +14.74 (flow's final report); +6.68 (ECO's final report)
     - 0
     - not read
     - 0 at global route
     - 0 after the flow's detailed route and after the ECO
     - sign-off and our checks not run to their end

   * - rebuild-7 lane
     - rxa_lane base, stopped-stream mend (RTL of commit cd2f1f0, the same logic as 1f3bda8's), flow and ECO
       scripts of 1f3bda8 (8 threads), from an empty build folder beside the final lane and the tracker; its
       detailed route waited for the tracker's ECO, for memory
     - GDS (flow); ECO started and stopped by hand 45 min later in its first pass's detailed routing (0th
       iteration, 9,043 violations at 90%), as it could not end with a sign-off in the session and the tracker's
       sign-off needed its memory
     - -1.13 at global route; +3.10 (flow's final report)
     - 0
     - -5.40 (flow's final report, 2 endpoints, left to the ECO)
     - 0 at global route
     - 0 after the flow's detailed route (about 1 h 45 min at 8 threads beside the final lane's detailed route and ECO)
     - 10,347.2 um2 synthesized (10,323.4 at 0e17408); 0.539 at global placement on 8 threads and on 6 as in CI
       (PASS against 0.540); 60,562 cells and 8,882.7 um2 on the flow's final report; utilization 57.7% against
       58% (our check, before the ECO)
   * - rebuild-7 lane, final
     - rxa_lane final revision, the same commit and run (6 threads)
     - GDS (flow); ECO running at this record, in its first pass's detailed routing of every signal net (17,620
       violations after the 0th iteration and 1,957 after the 1st, 2 h 20 min in), so not signed off
     - +7.22 (flow's final report)
     - 0
     - -4.44 (flow's final report, 2 endpoints, left to the ECO)
     - 0 at global route
     - 0 after the flow's detailed route (about 2 h 15 min at 6 threads beside the tracker, the benches and CI)
     - 10,676.7 um2 synthesized; 64,092 cells and 9,348.1 um2 on the flow's final report; utilization 60.8%
       against 62% (our check, before the ECO)
   * - rebuild-7 tracker
     - rxa_tracker, the same run (6 threads; its RTL and flow as rebuild-6's)
     - GDS after ECO (one pass, every net routed again; 61 cells added, 1 moved or resized, as rebuild-6);
       sign-off and our checks by script, release bars
     - +14.74 (flow's final report); +6.68 (ECO's final report), both as rebuild-6; +5.497 (sign-off,
       SS)
     - 0
     - +3.900 (sign-off, FF)
     - 0 at global route
     - 0 after the flow's detailed route and after the ECO; drc passes (sign-off)
     - the layout picture is byte for byte that of rebuild-3's tracker; SIGNOFF PASS, 29 checks, record
       included, the figures of rebuild-3 (5,383.7 um2, 33,386 cells, 0.8% SLVT, utilization 57.2%, insertion 227.8 ps
       at SS and 141.9 ps at FF, port skew 16.9 ps, clock pin slew 28.3 ps at TT); scan flush passes; release bars: SIGNOFF PASS,
       29 checks

Records of the runs that decided something are in this folder: `lane-1 and lane-2 <lane_area.rst>`_,
`lane-3 and lane-4 <lane_pipeline.rst>`_, `lane-5 <lane_taps.rst>`_, `tracker-1 <tracker_place.rst>`_ and
`lane-6 to lane-8, tracker-2 to tracker-4 <partition_route.rst>`_, `tracker-5 <tracker_route.rst>`_,
`top-1 <top_place.rst>`_, `lane-10, tracker-6 and their ECOs <partition_signoff.rst>`_,
`top-2 to top-5 <top_route.rst>`_, `the partitions' clock trees <partition_clock.rst>`_, `the top's grid <top_grid.rst>`_,
`flat timing and the views without wires <flat_timing.rst>`_, `the final's read-position loop <final_loop.rst>`_
`lane-13 and the hold cells trial <lane_closure.rst>`_, `top-8 and top-final-2 <top_closure.rst>`_, `top-9 and top-final-3
<top_broadcast.rst>`_, `the mirrored west SRAM <sram_mirror.rst>`_, `the hand-off <handoff.rst>`_, `the release
run <release.rst>`_, `rebuild-1 to rebuild-6 <lane_faults.rst>`_, `lane-lead-1 to lane-lead-5 <read_delay_lead.rst>`_, `the NR rate word at an APPLY during an update
<nr_rate_apply.rst>`_ and `rebuild-7, the stopped NR stream <stopped_stream.rst>`_.
