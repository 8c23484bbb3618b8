Hand-off of the base partitions
===============================

``make handoff LEVEL=rxa_lane`` and ``make handoff LEVEL=rxa_tracker`` built the base partitions' hand-off
from lane-13 and tracker-8 after their ECOs (commit 82d1dff's scripts): GDS, abstract, Liberty at SS, TT and FF,
netlist, SPEF, the mode SDCs and the timing reports, under ``build/handoff/base``. The reports time each
level alone on the flow's extraction with its own constraints. Worst slack in ps:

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

Sign-off reads the lane's FF hold as +2.85 ps on its own extraction. The top's hand-off and the final
revision's were not built in this pass.
