Hand-off of the base partitions
===============================

``make handoff LEVEL=rxa_lane``, ``make handoff LEVEL=rxa_tracker`` and ``make handoff LEVEL=rxa_lane
VARIANT=final`` built the partitions' hand-off from lane-13, tracker-8 and final-2 after their ECOs, under
``build/handoff/base`` and ``build/handoff/final``: GDS, abstract, Liberty at SS, TT and FF with each input
check carrying the partition's own derates (``flow/common/view_derates.tcl``), netlist, SPEF, the mode SDCs
and the timing reports. The base partitions' hand-off was built at commit b7dd7cc, whose one changed file was
the top's tree hook, and the final lane's at commit b2b699d. The reports time each level alone on the flow's
extraction with its own constraints. Worst slack in ps:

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
   * - rxa, base (top-8)
     - +30.6
     - +20.3
     - +8.0
     - +3,338.9
     - +8.0
   * - rxa, final (top-final-2)
     - +13.3
     - +23.8
     - +8.5
     - +3,327.7
     - +8.5

Sign-off reads the lane's FF hold as +2.85 ps on its own extraction and the final lane's as +1.42 ps. ``make
handoff LEVEL=rxa`` built the base top's hand-off from top-8 after its ECO at commit 6a9e9ba, and ``make handoff
LEVEL=rxa VARIANT=final`` the final top's from top-final-2 at commit 7ae4e89 (before it, the final top's
hand-off looked for a final tracker's views), both from clean checkouts of the flow. The tops' reports time the
partitions on their views, which carry the partitions' derates in their input checks.
