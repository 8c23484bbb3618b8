Physical checks
===============

Five short scripts hold a stage database to the floorplan, Vt, clock and freeze targets of the specification
that sign-off does not measure, or measures only on the routed layout. Each runs in OpenROAD on one database,
prints its figures and a last line with PASS or FAIL, and fails when it cannot read its input or finds nothing
to measure. The make targets are in ``mk/checks_phys.mk``. Every check has a bad case in ``tests/cases``, and
``make test-checks-phys`` runs all of them in about 15 s and fails unless each bad case fails.

Running the checks
------------------

A target reads ``$(RESULTS)/$(PHYS_STAGE).odb`` of the level (``3_place`` unless set), or any database named by
``PHYS_ODB``. Its log is ``phys_NAME.log`` in the level's log folder, and the target fails unless that log holds
the PASS line.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Levels
     - Last line
   * - ``check-utilization``
     - ``check_utilization.tcl``
     - lane, tracker
     - ``UTILIZATION CHECK PASS`` or ``FAIL``
   * - ``check-channels``
     - ``check_channels.tcl``
     - top
     - ``CHANNEL CHECK PASS`` or ``FAIL``
   * - ``check-vt``
     - ``check_vt.tcl``
     - every level
     - ``VT CHECK PASS`` or ``FAIL``
   * - ``check-clocks``
     - ``check_clocks.tcl``, once for each corner
     - every level, from ``4_cts`` on
     - ``CLOCK CHECK PASS`` or ``FAIL``
   * - ``freeze-record``, ``check-freeze``
     - ``check_freeze.tcl``
     - every level
     - ``FREEZE RECORD WRITTEN``, ``FREEZE CHECK PASS`` or ``FAIL``

For example, ``make check-vt LEVEL=rxa_tracker PHYS_STAGE=4_cts`` counts the tracker's cells after its tree.
All scripts read the design through ``check_load.tcl``, which takes a DEF and extra LEFs (``PHYS_DEF``,
``PHYS_LEFS``) in place of the database for the hand-made test cases.

Utilization
-----------

The check divides the standard-cell area by the core area less the macros and their halos, which is the
specification's definition (section Sizes). Tap cells count as standard cells and fill and decap cells do not,
so the figure means the same on every stage's database.

- The target is 52% for the lane's base revision, 56% for its final revision and 54% for the tracker
  (specification, section Floorplan). The check reads it, with the halo, from the level's floorplan plan file
  ``flow/LEVEL/plan.tcl`` for the variant in ``VARIANT``.
- On a placed design (``UTILIZATION_AT=placement``, as CI runs it at global placement) the check fails above
  the target plus 2 points. The floorplan check uses the same bound, and it also fails a placed design more
  than 3 points below the target.
- On the final layout (``UTILIZATION_AT=layout``, the default, as ``make signoff`` runs it) the bound is the
  target plus 6 points, since the clock tree, repair and hold buffers and the ECO's cells come on top of the
  netlist that the outline was sized for. Both margins are in the plan file.
- The top has no utilization target and no plan file, so the check fails there.
- Run it with ``make check-utilization`` (or ``PHYS_STAGE=4_cts`` for a later stage).
- In the bad case ``tests/cases/check_utilization_bad``, 28 flops fill a core of 5.4 x 2.16 um to 70%, against
  the lane's layout bound of 58%. In ``tests/cases/check_utilization_placement_bad``, 22 of them fill it to 55%,
  within the layout bound and above the placement bound of 54%.

Channels at the top
-------------------

The check finds ``u_lane0`` to ``u_lane3`` and ``u_tracker`` as placed hardened blocks and measures the gaps
between them.

- The gap between neighbouring lanes must be 4 um, and all lanes must stand on one row.
- Where a lane stands over the tracker, the channel between them must be 12 um. This channel carries the
  uplink bus beside the lanes' ``loop_``, ``ctl_`` and ``sts_`` buses, and the requirements hold channels
  between partitions to 12 um at most.
- The figures are those of the specification, section Floorplan. The top moves each partition's origin to the
  nearest M5 track, so that the partition's pins meet the top's tracks, and a width may therefore differ from
  the plan by one M5 pitch (0.048 um). The channel may not exceed 12 um even by that much.
- Run it on the top's database with ``make check-channels LEVEL=rxa``. The top's database does not exist yet,
  so the check has so far run only on the hand-made cases.
- The good case ``tests/cases/check_channels_good`` places the partitions at the plan's coordinates moved to
  the nearest M5 track, with outlines of 120 x 156 um (lane) and 182 x 62 um (tracker) in ``partitions.lef``.
  Its gaps are 3.984, 3.984 and 4.032 um, and it passes.
- In the bad case ``tests/cases/check_channels_bad``, lane 2 stands 2 um further east and the tracker 2 um
  further south. The check reports gaps of 6 and 2 um and a channel of 14 um under lanes 1 and 2.

Vt mix
------

The check counts the cells of each Vt by the ASAP7 name suffix (``_L``, ``_R`` and ``_SL``), by instance and by
area. Macros, taps, fill and decap are left out, and a cell without a suffix fails the check.

- SLVT may be at most 25% of the cells at every level (requirements, Targets, and specification, section Vt
  plan). The limit is by instance count. The area share is printed for information.
- At the top the hardened partitions are macros, so each level counts only its own cells.
- Run it with ``make check-vt`` at each level.
- The bad case ``tests/cases/check_vt_bad`` has five inverters, two of them SLVT (40%), and one tap.

Clock skew, insertion and slew
------------------------------

The check reads a database with a built tree and the level's functional constraints
(``flow/sdc/LEVEL.func.sdc``), propagates every clock, estimates parasitics from placement and runs three
sessions, one each for the slow, fast and typical corners. One corner a session is needed because a session
with several corners mixes their clock latencies.

- A register's arrival is taken midway between its early and late arrival of the rising clock edge. The mean
  is over every register clock pin of the clock, the SRAMs' included.
- A port register is a register on a path from an input port or to an output port under the functional
  constraints. The lane's synchronous ``core_rst_n`` makes every reset register a port register.
- Each port register must sit within 5% of the period or 30 ps of the mean arrival, whichever is larger, at
  every corner. For ``core_clk`` that is 45.2 ps, the window of the specification, section Clock tree. The
  larger of the two is what ASAP7 sign-off applies.
- The slew at every register clock pin must be at most 60 ps at the typical corner (specification, section
  Clock tree). The other corners report their worst slew.
- The insertion is reported per clock as its mean, minimum and maximum. It is given from the clock port,
  without the constraints' port driver, because that is the figure that the top's tree is matched to.
- A database from before the tree fails, because registers then hang on the clock port's own net.
- Run it with ``make check-clocks`` on ``4_cts`` or any later stage (``CLOCKS_STAGE``). Sign-off's clocks check
  judges the same window and slew on the routed layout with extracted parasitics. This one gives the figures
  as soon as the tree exists, where sign-off's early run judges no clocks.
- The bad case ``tests/cases/check_clocks_bad`` has four flops on one tree, with the port register behind four
  delay cells and another flop 240 um out on the trunk. At the typical corner the port register sits 99 ps from
  the mean and the far flop's clock pin has a slew of 420 ps.

Pin, macro and grid freeze
--------------------------

The outline, the pins, the macro placement and the power grid of the base revision are frozen for the final
(requirements, Final RTL drop). ``make freeze-record`` writes them from a database into ``flow/LEVEL/frozen.txt``,
a generated file whose first line names its generator. Each line holds the die or core box, a pin's name, layer,
edge and box, a macro's name, master, origin and orientation, or the grid of one supply net on one layer.
``make check-freeze`` compares a database with the record and fails on any pin, macro or grid line that changed,
appeared or is gone, and on any change of the outline. It names the entry, for example ``grid VSS M5 differs``.

The grid is recorded for every net of type ``POWER`` or ``GROUND``. Its line for a routing layer counts the
special wires and supply pin shapes there (``grid VDD M6 29 wires 29 pins``, then the digest), and its line for a
cut layer counts the vias (``grid VDD V4 6026 vias``). The digest is the SHA-256 of the sorted boxes and via
origins in database units, so a strap that moves or narrows by one unit changes its layer's line. The line does
not say which strap changed.

- A partition's supply pins are its M6 straps. They are hashed with the M6 wires of their net and are not listed
  with the signal pins.
- The M1 and M2 lines of a net carry the same digest, because the rails on both layers have the same boxes.
- A database with no special wires or pins on its supply nets fails, and so does a record without pin or grid
  lines.
- The records (``flow/rxa_lane/frozen.txt``, ``flow/rxa_tracker/frozen.txt``, ``flow/rxa/frozen.txt``) were
  written at RTL freeze from the final layouts, the partitions' after their second ECO and the top's after its
  ECO (top-5). They were written before the grid was recorded and hold no grid lines, so ``check-freeze`` fails
  on every level until they are written again.
- Sign-off's frozen check can compare pins and outline with a start database once both revisions exist. The
  record in the repository lets every stage of the final's flow be held to the base before then, and it also
  covers the macros and the grid.

On the lane's rebuilt base placement (``make check-freeze LEVEL=rxa_lane PHYS_STAGE=3_3_place_gp``), the check
gives 20 grid lines, VDD and VSS on M1, M2, M3, M5, M6 and V1 to V5, and takes about 4 s. It fails against the
committed record, which has no grid lines and whose 88 differing pin lines predate the rebuilt pin placement.
A record written from the same placement passes on its ``3_place`` database, so the digests do not change
through resizing and detailed placement.

In the bad case ``tests/cases/check_freeze_bad``, ``frozen.txt`` was written from ``base.def``. It holds the
SRAM, four signal pins, and a VDD and a VSS strap on M5 and on M6 with a via between them, and the M6 straps are
also the supply pins. The base passes, and each other DEF changes one entry and must fail on that entry alone.

.. list-table::
   :header-rows: 1

   * - Case
     - Change from ``base.def``
     - Expected failure
   * - ``moved.def``
     - ``dfe_valid`` 1.152 um further east
     - ``pin dfe_valid differs``
   * - ``macro.def``
     - SRAM 0.54 um further east
     - ``macro u_ring.u_macro differs``
   * - ``strap.def``
     - VSS strap on M5 96 nm wide instead of 120 nm
     - ``grid VSS M5 differs``

Top static drop with spread loads
---------------------------------

Sign-off's drop analysis draws each partition's whole current from one node a supply pin, at the middle of the
partition's M6 stripes (runs/top_grid.rst). ``make check-ir-spread LEVEL=rxa`` stands in for that figure with
the same solver, ``analyze_power_grid``, on the top's final database. It writes a LEF copy of each partition
master in which every M6 supply stripe is cut into pieces of about 2.7 um, each a pin of its own, and moves the
partitions' supply connections to that copy, so that the solver spreads each partition's current evenly along
its stripes. The sources are the chip's bumps as the flow defines them (``BUMP_PITCH``, ``BUMP_ORIGIN`` and
``BUMP_PAD``), every bump on a strap of its own rail or the check fails.

The powers are our estimate, not sign-off's: ``report_power`` at the typical corner with an activity of 0.1 on
each partition's final database, read in a session of its own, and on the top's own cells. The check reports
the worst drop for point loads and for spread loads on each rail, and passes when the spread figure is within
the top's 1.5% share of the 2% a rail (specification, section Power). It also fails when more than 40% of a
partition's M6-to-M7 current enters through the middle fifth of its width, which would mean that the spread
did not take. The M8 and M9 resistances are the top's own (``flow/rxa/wire_rc.tcl``).

The bad case, ``make test-check-ir-spread LEVEL=rxa``, removes three of every four M7 straps of each rail
(``tests/cases/check_ir_spread_bad/thin_straps.tcl``) and must fail on the drop. It needs the top's routed
database and takes about five minutes, so it is not among the bad cases that CI runs.

Results on the lane
-------------------

We ran the checks on the lane's trial netlist with four taps, placed (``3_place``) and after the clock tree
(``4_cts``). The clock figures use placement parasitics and the SRAMs' typical-only view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Placed
     - After the tree
   * - utilization (limit 54% placed, 58% after the tree)
     - 52.1%, PASS
     - 61.2%, FAIL
   * - SLVT share (limit 25%)
     - 0 of 52,335 cells, PASS
     - 321 of 65,005 cells (0.5%), PASS
   * - freeze against the placed database's record
     - 335 pin shapes and 2 macros, PASS
     - no difference, PASS
   * - port registers, worst offset (window 45.2 ps)
     - no tree
     - 18.7 ps SS, 24.3 ps FF, 22.3 ps TT, PASS
   * - clock pin slew at TT (limit 60 ps)
     - no tree
     - 63.1 ps at ``u_nr.u_port.u_ring.u_macro/clk``, FAIL

.. list-table:: Insertion of ``core_clk`` from the lane's clock pin, after the tree
   :header-rows: 1

   * - Corner
     - Mean
     - Minimum
     - Maximum
   * - SS
     - 389.3 ps
     - 251.7 ps
     - 428.7 ps
   * - TT
     - 290.1 ps
     - 189.0 ps
     - 321.9 ps
   * - FF
     - 234.5 ps
     - 154.5 ps
     - 261.7 ps

The lane's insertion budget is therefore 389 ps at SS, about twice the 200 ps that the specification budgets,
and the top's branches to the lanes must be matched to it. Its tree passes two levels of clock gates on the
gated branches, and the branch of the ungated registers is padded to match with a chain of ten buffers. The
minimum is the NR ring SRAM's clock pin, which hangs one buffer ahead of its registers.

After the tree the lane holds 10,838 hold buffers (790 um2) and 1,227 clock buffers, which take its utilization
from 52.1% to 61.2%. The only clock pin over the slew limit is the NR ring's SRAM, whose clock pin hangs on a
net above the leaf buffers.
