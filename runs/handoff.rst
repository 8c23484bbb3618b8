Hand-off
========

``make handoff LEVEL=... VARIANT=...`` built every level's hand-off at commit b30dbf6 from the ECO results of
lane-13, tracker-8, final-2, top-9 and top-final-3, under ``build/handoff/base`` and ``build/handoff/final``:
GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF, the mode SDCs and the timing reports. Each Liberty
model's input checks carry the partition's own derates, and the FF models give each clocked output its early
arrival (``flow/common/view_derates.tcl``). The reports time each level alone on the flow's extraction with its
own constraints, and the tops time the partitions on their views. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - func SS setup
     - func SS hold
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - rxa_lane (lane-13)
     - +7.2
     - +25.8
     - +3.5
     - +4,102.9
     - +3.5
   * - rxa_tracker (tracker-8 ECO 2)
     - +9.1
     - +13.6
     - +4.7
     - +4,104.9
     - +4.7
   * - rxa_lane, final (final-2)
     - +2.9
     - +11.5
     - +1.4
     - +4,098.7
     - +1.4
   * - rxa, base (top-9)
     - +26.7
     - +30.7
     - +7.7
     - +3,335.6
     - +7.7
   * - rxa, final (top-final-3)
     - +27.5
     - +23.2
     - +5.6
     - +3,330.4
     - +5.6

Sign-off reads the lane's FF hold as +2.85 ps on its own extraction and the final lane's as +1.42 ps. The
partitions' figures are those of the previous build of their hand-off, since their layouts did not change. The
final top's hand-off is built from top-final-3, which fails sign-off's clock pin slew at FF (README, open
items), so it stands for a layout that is not signed off.

Release run
-----------

The partitions' hand-off was built again from the release run's ECO results (commit 0e45209, ``make handoff
LEVEL=rxa_tracker`` and ``LEVEL=rxa_lane`` in the release checkout). Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - func SS setup
     - func SS hold
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - rxa_lane (release run)
     - +7.2
     - +25.8
     - +3.5
     - +4,102.9
     - +3.5
   * - rxa_tracker (release run)
     - +6.5
     - +13.0
     - +3.8
     - +4,102.3
     - +3.8
   * - rxa, base top (release run)
     - +26.3
     - +29.9
     - +5.6
     - +3,339.3
     - +5.6
   * - rxa_lane, final (release run)
     - +2.9
     - +11.5
     - +1.4
     - +4,098.7
     - +1.4
   * - rxa, final top (release run)
     - +14.1
     - +27.2
     - +7.6
     - +3,333.6
     - +7.6

The lane's figures equal lane-13's. The tracker's differ from tracker-8 ECO 2's (+9.1, +13.6, +4.7), since the
release run's tracker is the clean run's own layout; sign-off reads it at +5.497 ps and +3.900 ps.

The base top's hand-off was built from the same run's ECO result at commit a4fb125 (``make handoff LEVEL=rxa``
in the release checkout, 4 minutes), on the partitions' views that its ECO read. Its setup at SS and hold at FF
equal the top's sign-off (+26.339 ps and +5.602 ps). The final lane's (``make handoff LEVEL=rxa_lane VARIANT=final``,
15 minutes) reads hold at FF as its sign-off does (+1.415 ps) and setup at SS 1.5 ps below it (+4.434 ps), on
the flow's extraction. The final top's (``make handoff LEVEL=rxa VARIANT=final``, 9 minutes) was built from
its ECO result as soon as make had written it, before its sign-off.
