Lane-13: the last two misses of lane-12
=======================================

Lane-12 signed off OPEN on two items. Lane-13 carries one RTL change and one ECO rule for them, and the
views' parasitics fix; it gives SIGNOFF PASS (29 checks).

Setup into the decimator's phase register
-----------------------------------------

Sign-off read -1.54 ps at SS on lane-12 from ``dmd_nr_slip`` to ``u_nr.u_decimator.u_mixer.phase[13]``:

.. code-block:: text

   dmd_nr_slip CLK       388.1 ps (ungated branch: eight delay buffers, 210 ps, after the root)
   dmd_nr_slip QN         433.0
   place8399, rebuffer8709 (8 loads, 63 ps), place8397   542.5
   slip mux, 3:2 compressor, 16-bit adder               1160.5
   phase[13] CLK          306.3 ps after the edge (group 1's gated branch)
   slack                  -1.5 ps

The launch register clocks 82 ps after the capture register, and the port's register also drives the port and
its buffers, which cost the path about 110 ps before the first gate of the sum. The decimator reads the slip
flag only together with ``dmd_nr_valid``, so the lane now gives it a register of its own, ``nr_egress_slip``,
loaded from the resampler's slip flag without the enable and valid terms (rxa_lane.sv, section Egress). The
function at the decimator is unchanged, and the lane bench, its coverage and its mutants pass on the new RTL.
On lane-13 the path is not among the worst: setup at SS is +7.2 ps, on a path into an SRAM's write data.

Slew behind a wide net
----------------------

Lane-12's slew miss was 0.340 ns at FF on 41 loads of one net with 118 loads behind a BUFx24; the ECO's
repair, timing the net before it was routed again, read it under the limit. The ECO now splits any signal net
of more than 100 loads in two halves behind BUFx12f buffers before repair (flow/common/eco.tcl, section Wide
nets). On lane-13 placement formed no net of more than 100 loads, so the rule did not act, and
sign-off's electrical check passes with no slew, load or fanout miss.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-12
     - lane-13
   * - setup at SS (sign-off)
     - -1.54 ps
     - +7.15 ps
   * - hold at FF (sign-off)
     - +4.9 ps
     - +2.85 ps
   * - electrical
     - slew 0.340 ns at FF on 41 pins
     - pass
   * - insertion from the port, SS and FF (our check)
     - 320.5 and 199.0 ps
     - 314.0 and 195.6 ps
   * - port skew at SS (our check)
     - 27.6 ps
     - 17.3 ps
   * - utilization (our check)
     - 58.8%
     - 58.6%, over the 58% bound
   * - cell area (sign-off)
     - 8,976 um2
     - 8,956 um2

The clock figures of both runs are timed on each layout's extraction; our clock check read placement
estimates before (lane-12 341.5 and 209.9 ps). The utilization stays over our bound. About 3,000 BUFx2 hold
buffers make most of the gap between the 52.1% at placement and the final figure; the platform's list bars
the delay cells (HB*xp67), which would take the long hold chains at the lane's inputs in fewer cells, and that
is the next attempt.

Delay cells for hold repair (trial to global route)
---------------------------------------------------

The fourth attempt at the lane's utilization, judged at the clock tree and global route before any routing.
Our utilization check reads the base lane of the clean run of commit 2b2d6ea at 0.586 at global route already
(9,011.7 um2 of cells in 15,382.6 um2 of free core), the same as on its final layout after the ECO (9,018.5
um2), so the gap to the 52.1% at placement opens in the clock tree stage. By cell name on that run's tree
database, the stage adds 481.8 um2 of clock tree (3.1 points: 762 BUFx12 and 534 BUFx24, of which 420 BUFx24
are the tree builder's fan-out buffers that drive some 9 registers each on the gated subtrees) and 276.4 um2 of
hold buffers (1.8 points: 3,792 BUFx2).

Hold repair takes the buffer with the most hold delay per area among the cells that it may use, which the
platform's list leaves as BUFx2. The trial (``runs/lane_hold_cells.patch``, not part of the flow) freed the
HB*xp67 delay cells for the tree stage's hold repair alone: setup repair ran first without them and they were
barred again afterwards, so the repair after global routing and the ECO still use BUFx2. It started from the
same run's placed database (commit 2b2d6ea), at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - base lane, clean run of 2b2d6ea
     - trial, HB*xp67 for the tree stage's hold repair
   * - hold cells inserted after the tree
     - 3,792 BUFx2, 276.4 um2
     - 2,146 HB4xp67 (1,235 insertions), 219.0 um2
   * - hold buffers after global routing
     - 132
     - 68
   * - setup and hold at global route (flow's estimate)
     - -1.39 ps, +9.42 ps
     - -1.40 ps, +10.06 ps
   * - cells, cell area at global route
     - 61,959, 9,011.7 um2
     - 60,254, 8,950.0 um2
   * - utilization at global route (our check)
     - 58.6%
     - 58.2%

The tree stage's repair left its worst hold endpoint at +4.9 ps against the 10 ps margin (RSZ-0064) where the
base reached +10.0 ps, and repair after global routing brought it to +10.06 ps with 68 BUFx2. Timing at global
route is the same within 0.01 ps for setup. The delay cells alone save 0.4 points and 1,705 cells, which does
not bring the lane under our 58% bound: HB4xp67, the pick, has BUFx4's area and about twice BUFx2's hold delay.

Delay cells and smaller fan-out buffers (trial to global route)
---------------------------------------------------------------

The larger share of the tree stage's area is the tree builder's fan-out buffers: with ``-root_buf BUFx24`` it
puts a BUFx24 at every fan-out stage of each subtree, also on the gated subtrees of 32 to 128 registers, where
each drives some nine registers (534 BUFx24, 233.6 um2). The second trial (``runs/lane_tree_trial.patch``)
took BUFx12 for the root and fan-out buffers as well as for the stages, with the delay cells for hold as above,
from the same placed database at 4 threads. The tree keeps its 1,296 buffers and its shape.

.. list-table::
   :header-rows: 1

   * - Figure (global route, flow's estimate; clocks from our check)
     - base lane, clean run of 2b2d6ea
     - delay cells and BUFx12 fan-out buffers
   * - clock tree cells
     - 481.8 um2
     - 367.9 um2
   * - hold cells after the tree, after global routing
     - 3,792 BUFx2 (276.4 um2), 132
     - 1,223 insertions (211.8 um2), 33
   * - setup and hold
     - -1.39 ps, +9.42 ps
     - -1.59 ps, +10.02 ps
   * - overflow
     - 0 (24.23% of resources)
     - 0 (24.07%)
   * - insertion from the port at SS, FF, TT
     - 333.2, 205.9, 251.8 ps
     - 329.5, 196.7, 244.6 ps
   * - port skew at SS; clock pin slew at TT
     - 14.9 ps; 37.6 ps
     - 13.1 ps; 40.9 ps
   * - cells, cell area
     - 61,959, 9,011.7 um2
     - 60,157, 8,826.5 um2
   * - utilization (our check)
     - 58.6% (FAIL)
     - 57.4% (PASS)

Both trials start from the same placed database as the base, so the differences are the tree stage's alone.
The second reaches the bound at global route with the same timing, a shorter tree and port skew within our
window, and is the change for the lane's next build. It was not taken into this pass's flow: the release run
is built on commit 2b2d6ea's flow, and a changed tree stage restarts both partitions and the levels after them,
some 10 hours here. Routing, the ECO and sign-off on it are not run, and its effect on the tracker (which
shares the tree stage and passes our bound at 57.2%) is not measured. The lane's utilization stays listed at
58.6% for the release run.

The change in the flow
~~~~~~~~~~~~~~~~~~~~~~

After the release run, the change went into the flow for the lane alone: ``flow/rxa_lane/tree.tcl`` sets
``CTS_ROOT_BUFFER`` to BUFx12 and ``HOLD_BUFFER_CELLS`` to the HB*xp67 cells, ``flow/common/pre_cts.tcl``
sources a level's ``tree.tcl`` where one exists, and that file is one of the tree stage's hooks, so a change to
it restarts the lane at its clock tree. The tracker has no ``tree.tcl`` and keeps BUFx24 at its root and
BUFx2 for hold; its tree stage runs again on its next build only because the common hooks' text changed.

The lane's tree stage and global route, run again with the committed files from the same placed database at 4
threads (``make global-route LEVEL=rxa_lane``), gave the second trial's figures to the last digit: 1,223 hold
insertions after the tree and 33 after global routing, setup -1.59 ps (TNS -2.10 ps) on the flow's estimate,
60,157 cells and 8,826.5 um2 of cells, 57.4% on our utilization check (PASS). Its detailed route, started
beside the release run at 4 threads and the lowest priority, was ended by our memory guard 22 minutes into its
first iteration (13.3 GB), when the final top's ECO and three sign-off runs took the machine's free memory down to
2.4 GB. Routing, the ECO and sign-off on it are not run.
