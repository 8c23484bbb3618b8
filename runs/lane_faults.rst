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

Rebuild
-------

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

Open
----

- The base lane's ECO leaves setup -6.2 ps on its routed extraction. The top's ECO takes a second pass on its
  routed result for the same reason (``ECO_PASSES_rxa``); the lane has one pass. A second lane pass reruns its
  ECO stage.
- Every top and the final lane's ECO are still to be built and signed off, and the release bars to be run.
