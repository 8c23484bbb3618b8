Top-9: broadcast nets and the fast views' output tables
=======================================================

Top-9 (base) and top-final-3 (final) are the tops of top-8 and top-final-2 placed again from the pin stage on the
flow of commit cf76232, with the partitions' fast views written again by commit dc8348e. The partitions
themselves (lane-13, final-2, tracker-8) did not change. Two misses of flat timing were traced to their causes,
and both causes were fixed before the tops were routed again.

Shadow configuration into the lanes
-----------------------------------

Flat timing failed setup at SS on top-final-2 by up to 116.3 ps, on seven endpoints, all from the shadow
configuration into lanes 2 and 3:

.. code-block:: text

   u_shadow_config.config_out[47]$_DFF_P_/QN      658.9 ps
   _10453_/Y (INVx5)            88.8 fF  53.1 ps slew   694.9 ps
   u_lane3/hold11180/Y                   636.5 ps      1331.4 ps   (the wire to lane 3 and the first cell in it)
   u_lane3/nr_cp_normal_q[0]/D                         1458.8 ps   required 1342.4 ps, slack -116.3 ps

Each of the 116 ``ctl_`` nets ran from one inverter beside the shadow registers, west of the tracker, to the
pins of all four lanes, and 52 of them to the tracker too: 372 um from lane 0's pins to lane 3's, with some
1.5 ns of slew at lane 3's pin. Sign-off with the views read the same paths as met, since a view gives its
partition's input pins no slew limit and its input checks are single values that do not follow the slew.

The top's pre-resize hook now gives each partition's pins of such a net a buffer of its own, 2 um outside the
partition's edge beside its pins, and chains the buffers each way from the driver, the farthest partition first.
Each buffer drives its own partition's pins and the next buffer out, so no wire passes more than one
partition's width unbuffered (516 buffers on 116 nets).

.. list-table:: Shadow configuration at global route, SS
   :header-rows: 1

   * - Run
     - Chain
     - Worst setup at global route
     - Slew at the lanes' ``ctl_`` pins
   * - top-final-2
     - none
     - not read at global route; flat timing -116.3 ps after the ECO
     - about 1.5 ns at lane 3 (flat timing)
   * - first try
     - BUFx4 links, INVx1 driver of synthesis
     - -69.5 ps into lane 3 (INVx1 147 ps into 26 fF, 230 ps of slew on the 124 um link to lane 3)
     - not read
   * - top-final-3
     - BUFx6f links, BUFx4 at each chain's end, drivers at strength 4
     - +11.8 ps, on no shadow path
     - 67.3 ps at most (lane 2)

The tracker's own ``ctl_`` nets, which reach no other partition, keep their single driver: up to 189 ps of slew
at the tracker's pin at global route, under the kit's 320 ps.

Early outputs in the fast views
-------------------------------

Flat timing failed hold at FF on top-8 by 0.4 ps on two paths from the tracker's ``err_lte_timing`` outputs into
``u_lte_loop.timing``, which the top's sign-off passed at +11.0 ps. The tracker's arc in the fast view is the
whole difference:

.. code-block:: text

   top-8 at FF, hold                    sign-off with the view     flat timing
     u_tracker/core_clk                 155.0 ps                   151.5 ps
     err_lte_timing[3] at the pin       355.8 ps (arc 200.8 ps)    342.9 ps
     u_lte_loop.timing[3]/D             382.0 ps                   370.6 ps
     slack                              +11.0 ps                   -0.4 ps

   the tracker alone at FF, no derates, clock pin to err_lte_timing[3]
     early analysis                     194.0 ps (rise)
     late analysis                      202.6 ps (fall)
     fast view's table at 11 fF         215.0 ps (fall), from the late analysis

``write_timing_model`` writes one delay table for each transition of an output, from the late analysis, and
the top times hold with it. The fast view serves hold at FF, so each clocked output table of a fast view now
moves by that output's own difference between its early and late arrival, for rise and fall apart
(``flow/common/view_derates.tcl``). The slow view keeps the late tables, since setup at SS reads them, so hold at
SS with the views stays some 4% of a partition's clock-to-output optimistic; flat timing judges it.

.. list-table:: Output tables moved in the fast views
   :header-rows: 1

   * - View
     - Tables
     - Largest move
   * - tracker-8
     - 212
     - -10.6 ps (``scan_out[2]``, fall)
   * - lane-13
     - 244
     - -13.7 ps (``dmd_lte_slip``, rise)
   * - final-2
     - 244
     - -17.4 ps (``dmd_lte_slip``, fall)

With the new views the tops' hold at global route reads -30.2 ps (base, from the tracker into
``u_lte_loop.symbol_long_q``) and -15.3 ps (final), which the ECO repairs on the routed result.

Results
-------

Both tops were routed to zero markers by the flow, and each ECO ran its three passes under ``make eco`` alone.

.. list-table:: Before and after, on sign-off's parasitics
   :header-rows: 1

   * - Check
     - top-8
     - top-9
   * - Sign-off setup at SS
     - +30.6 ps
     - +26.7 ps
   * - Sign-off hold at FF, both modes
     - +8.0 ps
     - +7.7 ps
   * - Flat timing, func SS setup
     - -34.2 ps on 1 endpoint (shadow configuration into lane 3)
     - +7.2 ps (inside lane 3)
   * - Flat timing, func FF hold
     - -0.4 ps on 2 endpoints (``err_lte_timing`` into ``u_lte_loop``)
     - +6.7 ps
   * - Flat timing, shift SS and FF
     - SS passes, FF -0.4 ps
     - both pass (hold +24.2 and +6.7 ps)
   * - Sign-off verdict
     - SIGNOFF OPEN, 28 pass, ir open
     - SIGNOFF OPEN, 28 pass, ir open

Hold at FF now reads 1.0 ps apart between sign-off with the views and flat timing, against 11.4 ps on top-8.
Top-9's other checks pass: scan flush, channels, 6.9% SLVT of 19,310 cells, the freeze of pins, macros and grid,
and the spread-load drop (0.83% on each rail).

The final top
-------------

Top-final-3 passed flat timing at SS (setup +13.5 ps, against -116.3 ps on top-final-2), and sign-off failed one
check on it:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 4 pins over; worst clkbuf_leaf_21_core_clk_regs/A 0.3278 ns (at most 0.32),
                            clkbuf_leaf_1_core_clk_regs/A 0.3263 ns (at most 0.32)

The four pins are leaf buffers of the top's register tree behind ``clkbuf_1_0_1_core_clk_regs``. The tree builder
placed that branch buffer in the channel at (180.2, 65.1) um, while the 13 leaf buffers that it drives stand in
the west region between x 80 and 133 um, 78 to 92 um from it; the routed net ran on M3 and M4. Top-9's same
branch stood 77.7 um from its loads and stayed just under the limit. The top's clock tree hook now moves a
branch buffer below the root to the centre of the clock buffers it drives where it stands more than 40 um from
it, before the register tree's delay chain is sized (commit b30dbf6). On the final top this moved two branch
buffers (91.5 and 41.2 um), and the worst clock buffer input slew at global route fell from 342.8 ps to 178.5 ps,
now on a ``ul_clk`` leaf, with setup at +3.3 ps and hold at -17.5 ps before the ECO.

That run, top-final-4, was routed and taken through its three ECO passes, and a partial sign-off run (frozen,
structure, design, parasitics, electrical, slack, corners, placement, clocks, routing and macros) gave:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row rxa_final:electrical: remove the row
   PASS  slack        36 of 36 items passed      setup +13.1 ps at SS, hold +8.0 ps at FF
   FAIL  clocks       20 of 22 items passed
         fail slew/func/TT: 67.134 ps (at most 60), u_broadcast1/nr_step_out[6]$_SDFF_PN0_/CLK; 3 of 2207 pins over

Every electrical item passes, and the pending row for top-final-3's slew was removed. The leaf buffer inputs
are clear, and three register clock pins behind one leaf of the moved branch are now
over the typical corner's limit. The ECO splits a leaf only above 75 ps at SS, and that leaf was not split. Its
drc, lvs, drop, RTL checks and flat timing were not run.

Flat timing on top-final-3 misses hold at FF, in both modes, by 3.7 ps and 2.4 ps on the paths from the
``scan_in[3]`` and ``scan_in[0]`` ports into scan inputs of ``u_lte_loop`` and ``u_nr_loop``. Their input delays
count from the reference register that the constraints pick when they are read, and in the flat session that
is a lane 3 register with its clock at 306.4 ps. Sign-off with the views passes these paths. Not traced further.

Top ECO after top-final-4
-------------------------

Two changes to the top's ECO stage (commit 2400be7), both set for the top alone in ``mk/eco.mk``, so that the
partitions' ECOs do what they did:

- Clock leaves. The ECO split a leaf above 75 ps at SS, a bound set on the partitions, whose leaves are short and
  cell-bound. Top-final-4's leaf of ``u_broadcast1`` was not split and read 67.1 ps at TT, so its slew at SS was
  at most 75 ps, less than 12% above TT's: the top's leaves are long wires, whose slew changes little between
  corners. The top now splits leaves above 60 ps at SS, the TT limit itself, since slew at SS is never below TT's;
  a leaf over that bound with fewer than three far sinks on either side gets a BUFx24 driver instead.
- Hold from the input ports. Top-final-3's flat timing read the ``scan_in[3]`` and ``scan_in[0]`` paths 3.7 and
  2.4 ps short at FF, where the top's own session had left every data pin above the 5 ps floor: flat timing
  counts the input delays from a reference register picked among every register of the flat netlist. A top
  register's data pin whose shortest path starts at an input port is now held to 20 ps, above the 8.7 ps or more
  seen between the two sessions; the scan ports have 300 ps of setup budget at the functional period.

Neither has run on a top yet: the release run's tops are the first (``runs/release.rst``).
