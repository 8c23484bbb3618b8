RXA simulation checks
=====================

Four rules of the block lie outside what the sign-off command measures. No control pin may be unknown after
reset, the uplink bus passes exactly two ``ul_clk`` stages, a slip reaches every lane in the same cycle, and
every scan flop shifts on a chain. We hold each rule with a short simulation of our own, a script in
``checks/`` with a make target in ``mk/checks_sim.mk``.

Each check prints a FAIL line for every miss and ends with a CHECK PASS or CHECK FAIL line, and it exits
non-zero on a failure. A check that cannot run fails too, whether a tool or file is missing, a tool fails or
runs past its time limit, or its output cannot be read. Each check has a bad case in ``tests/cases/``, and its
``test-`` target passes only when the check fails that case for the expected reason. ``make sim-checks`` runs
the four checks and ``make test-sim-checks`` the bad cases. Outputs go to ``build/checks`` unless
``SIM_CHECKS`` names another folder.

The three RTL checks run Icarus 13 on the top's RTL as ``designs/rxa.json`` lists it. Icarus 12 cannot
evaluate the lane's constant functions, and the checks then fail. The RTL instantiates the kit's ICG cell and
the fakeram SRAMs, for which the checks use their own models (section Four-state reset for the ICG). The SRAM
model writes the whole word and returns the old word on a read, as the wrappers specify, and its output is
unknown after a cycle without chip enable.

Results
-------

The RTL checks ran on the working tree's RTL, and the scan flush on netlists written from the placed databases
(``3_place.odb``) of the lane in ``build/lane-t4`` and of the tracker in ``build/rxa_tracker``. Times are wall
clock through make, with one thread for Icarus and three for the Verilator build.

.. list-table::
   :header-rows: 1
   :widths: 18 40 10 22 10

   * - Check
     - Real design
     - Time
     - Bad case
     - Time
   * - Four-state reset
     - PASS, 282 pins watched (218 control), none unknown in either run, data pins included
     - 67 s
     - FAIL on ``axi_rresp`` in both runs. With a lane's group gate closed in reset, FAIL on 88 control pins
       and 256 gates over both runs.
     - 68 s, 84 s
   * - Uplink stages
     - PASS, 2 stages for data and for valid
     - 10 s
     - FAIL, 3 stages
     - 13 s
   * - Slip latency
     - PASS, four slips, at the pins in D + 3 and in the input register in D + 4 in every lane
     - 35 s
     - FAIL, lane 3 in D + 4 and D + 5
     - 34 s
   * - Scan flush, lane
     - PASS, chains of 2,228, 2,229, 2,229 and 2,229 flops, all 8,915 scan flops. Chain 0 does not invert,
       the others do.
     - 89 s
     - FAIL, chain 1 never shows the pattern
     - 8 s
   * - Scan flush, tracker
     - PASS, chains of 1,844, 1,844, 1,844 and 1,845 flops, all 7,377 scan flops. Chain 3 inverts, the
       others do not.
     - 61 s
     -
     -

The lane's database after the clock tree (``4_cts.odb``) gave the same chains. No level has a final netlist
yet, so the scan flush has run on partition databases only and not at the top.

Four-state reset
----------------

Icarus simulates the whole top RTL (``rxa``) with every register unknown. The cfg and ul resets are held
for their minimum lengths, and the register file then enables one group while the core domain is still
unknown. The core reset is then held for its minimum length, so it starts from an unknown state with one
group's clock gates to be closed after it. The run is made twice, with LTE alone and with NR alone enabled,
and goes on for 2,500 core cycles after the release, so that the enabled group reaches egress. DFE traffic
runs throughout.

From the last edge of each domain's minimum reset length, the check reads every top-level output and every
pin of the five partitions in every core cycle. The script sorts the pins into two classes by name pattern.

- Control pins are the clocks, resets and test pins, every valid, ready, resp, slip, retard, start, enable,
  tag, carrier, symbol_long, first_word, overflow and underflow pin, and the ``ctl_`` fields that set
  lengths, periods and offsets. An unknown or floating control pin fails the check.
- Data pins are the data buses, the NR rate and step, the frequency shifts, the tracker's errors and peaks
  and the drift count. An unknown data pin is reported.
- A pin that matches neither class fails the check, so that a new port gets classed.

The minimum lengths (7 core, 5 cfg and 5 ul cycles) come from the specification, section Minimum lengths,
and the rule from the specification, section Verification plan. Note that the latter asks for every
top-level output to be known, data included. Every data pin was known in both runs, so the difference does
not show yet.

The ICG's Liberty has no function, so the check has its own model of it. An unknown enable passes no edge,
and an unknown enable at any edge after the core reset fails the check. Icarus counts a rise from 0 to
unknown as a rising edge, so a gate that follows the kit's model would clear the flops behind it even if it
stays closed in reset, and the fault of the design review's finding 9 would pass.

``make check-reset-x`` runs it. ``make test-check-reset-x`` runs two bad cases. ``reset_x_bad`` is a copy of
the AXI slave whose read response has no reset, and ``reset_x_gate_bad`` a patch that takes the reset term
out of a lane's group gate enable.

Uplink stages
-------------

Icarus simulates the whole top RTL after all three resets. A new random 256-bit word and valid bit enter at
each falling edge of ``ul_clk`` for 200 cycles, while the core and cfg clocks run. The check finds the one
delay at which every sampled ``ul_out_data`` and ``ul_out_valid`` equals the input, separately for data and
valid, and requires two ``ul_clk`` stages (specification, section Uplink). It also fails if an output
changes other than at a rising edge of ``ul_clk``, which would show a combinational path, a latch or a
register on another clock.

``make check-uplink-stages`` runs it. The bad case ``uplink_stages_bad`` is a patch that adds a third stage,
and ``make test-check-uplink-stages`` runs it.

Slip latency
------------

Icarus simulates the whole top RTL with both groups reading the same DFE stream in all four lanes. The
testbench stands in for the tracker's ``err_`` outputs, so that slips come within 2,000 cycles and not after
the first symbol. With gains of one half (LTE) and one quarter (NR), timing errors of +1 and -1 make the loop
filters decide one advance and one retard slip in each group.

D is the cycle in which ``rxa_loop_filter`` compares its accumulator (``decide`` with ``advance`` or
``retard``). The check follows each slip through these registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Signal
     - LTE
     - NR
   * - loop output register
     - ``slip`` in ``rxa``
     - D + 2
     - D + 2
   * - broadcast register, lane pins
     - ``loop_slip`` of each lane
     - D + 3
     - D + 3
   * - lane input register
     - ``slip_q`` in ``rxa_lane``
     - D + 4
     - D + 4
   * - end of the lane's loop delay
     - ``slip_request`` of the group
     - D + 40
     - D + 31
   * - read position
     - ``pending`` in ``rxa_lane_read_position``, every carrier
     - D + 41
     - D + 32 to D + 35
   * - egress
     - ``dmd_<g>_slip``, carriers 0 to 3
     - D + 44 to D + 72
     - D + 44 to D + 48

An NR request that reaches the read side while carriers 0 to 2 of a round form their outputs is held until
carrier 3's step, so NR pending comes up to 3 cycles after D + 32. The check fails unless every stage holds the
slip in the same cycle in all lanes, with the right direction,
the pins in D + 3 at the latest and the input register in D + 4 at the latest (specification, section Slip
broadcast). Each carrier must flag exactly one slipped output, the first whose sampling instant (its egress
cycle less 40) is at or after the pins' cycle (interface specification, section Loop inputs). An LTE slip
must move its sample by 2 (advance) or 0 (retard) instead of 1, and the four lanes' egress must be the same
in every cycle.

The specification says that the slip is held in the lane's pending register in D + 4. That register is the
lane's input register ``slip_q``. The read position's own pending register takes the slip after the lane's
loop delay (36 cycles for LTE, 27 for NR), which pads the path so that the sampling-instant rule holds, and it
does so in the same cycle in every lane.

``make check-slip-latency`` runs it. The bad case ``slip_latency_bad`` is a patch that adds a register to lane
3's ``loop_slip`` and ``loop_slip_retard``, and ``make test-check-slip-latency`` runs it. Its stages come one
cycle late, but its egress flags still fall on the same samples as in the other lanes, because the one-cycle
shift crosses no sampling instant in that run. The stage cycles, not the egress alone, are what catch it.

Scan flush
----------

Verilator simulates a gate-level netlist in shift mode, with ``scan_en`` and ``test_mode`` at 1 and every
clock at 5 ns. Logic and flops are modelled from the kit's typical Liberty read by Yosys, the ICG by the
check's own model, the SRAMs by behavioural models, and taps and fill by empty modules. A random bit enters
every chain in each cycle. A chain's length is the delay at which 64 bits at its ``scan_out`` match 64 bits
sent, inverted or not, and 256 further bits must then follow at that delay.

The check fails if a chain never shows the pattern or loses it, if its inversion differs from its length's
parity (each SDFH stage inverts), or if the chains together hold a number of flops other than the netlist's
scan flops. It also fails on a flop without scan outside the reset synchronizers. The last two rules follow
the specification, section Scan, in which every flop except the synchronizers' stages with asynchronous clear
is a scan flop. Each chain's length and inversion are the figures that the integration notes, section Scan,
promise with the hand-off views.

``make check-scan-flush LEVEL=NAME`` reads the level's final netlist. With ``SCAN_ODB`` it first writes the
netlist of that database with OpenROAD, for example
``make check-scan-flush LEVEL=rxa_lane SCAN_ODB=build/lane-t4/results/asap7/rxa_lane/base/3_place.odb``.
At the top, the partitions' final netlists are read with the top's, since chains 0 to 3 pass through them.

Verilator builds the lane's netlist in about 90 s and shifts it in under a second. Icarus needs no build but
took 12 min 48 s for 3,000 shift cycles of the same netlist, so the check uses Verilator. The build's C++ is
compiled without optimization, which takes less than a third of the optimized build's 5 min 17 s.

The bad case ``scan_flush_bad`` is a small netlist of two chains of three flops, one of them behind a clock
gate, with the second flop of chain 1 fed from a tie cell. ``make test-check-scan-flush`` runs it.

Flat timing
-----------

The sign-off command times the top with each partition as its Liberty view, and each partition alone against
its port budgets, so a path that crosses a partition's boundary is only ever timed as two budgets. We also time
the whole block flat, in one OpenSTA session for each mode and corner, with ``flow/common/flat_timing.tcl``.

The session reads the following.

- The ASAP7 Liberty of the corner, as the platform lists it for our Vt flavours (``WC_NLDM_LIB_FILES`` at
  SS, ``BC_NLDM_LIB_FILES`` at FF), and the typical-only views of ``fakeram_256x128`` and ``fakeram_256x64``.
- Each level's final netlist and parasitics. By default these are the sign-off command's own,
  ``build/signoff/NAME-VARIANT/layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef``. With
  ``FLAT_SOURCE=flow`` they are the flow's ``6_final.v`` and ``6_final.spef``, whose one extraction then serves
  both corners. ASAP7 has one set of extraction rules, so the sign-off command's two files are extracted alike.
  ``FLAT_DIR_rxa``, ``FLAT_DIR_rxa_lane`` and ``FLAT_DIR_rxa_tracker`` move one level's folder.
- The top is linked, its SPEF is read as it is, and each partition's SPEF is read once for every copy with
  ``read_spef -path`` (``u_lane0`` to ``u_lane3``, ``u_tracker``). A net that crosses a boundary joins at the
  partition's pin.
- The top's constraints for the mode, ``flow/sdc/rxa.func.sdc`` or ``rxa.shift.sdc``, with
  ``clock_tree_built`` set, so that clocks are propagated and port budgets count from the mean arrival.

Two settings are added to the constraints. The SRAMs get the 10% derate that the partitions' constraints give
them, since the top's constraints have no SRAM to name. And the kit's clock gates are read from a copy of their
Liberty without the condition on one falling arc. Once ``scan_en`` at 1 makes that condition true, OpenSTA
disables the gate's unconditional arc, so that no rising edge passes a gate in shift mode. Without the copy,
shift mode on the tracker's placed netlist had 7,364 unconstrained endpoints.

A session fails, with a FAIL line for each miss and a last line ``FLAT TIMING FAIL``, in these cases.

.. list-table::
   :header-rows: 1

   * - Rule
     - Fails when
   * - Inputs
     - a Liberty file, netlist, SPEF or constraint file is missing or cannot be read, or two netlists define
       one module
   * - Linking
     - the top does not link, or a leaf cell has no Liberty cell and is linked as a black box
   * - Parasitics
     - a SPEF names an object that the netlist lacks, or a driver that has a load is unannotated or
       partially annotated
   * - Clocks
     - the constraints create no clock, or a clock is ideal
   * - Slack
     - the worst setup or hold slack is negative, recovery and removal included
   * - Coverage
     - no path is timed, or an endpoint is unconstrained

No driver with a load may be left unannotated. Each level's sign-off already requires every loaded net to be
annotated, so a miss here means that a SPEF and its netlist do not share their names, or that a copy was
missed. Drivers without a load get no wire and are not counted. In the trials below these were the clock
trees' dummy loads, unused SRAM output bits, inputs that a partition does not read (``ctl_defer_enable`` in the
base lane) and unused AXI inputs.

Each session writes ``build/flat/rxa-VARIANT_MODE_CORNER.rpt``. It holds a line of figures (for example
``FLAT func SS setup_wns_ps=... hold_wns_ps=...``, with TNS and the count of violating endpoints), the inputs,
and the ten worst setup and hold paths of each path group. These reports are the worst paths that we keep with
each run. The log beside each report holds the FAIL lines. Figures on a path through an SRAM rest on the
typical-only view and are estimates.

The session does not judge the following.

- Pulse width, slew, capacitance and fanout, which the sign-off command checks at each level.
- Coupling between a partition's wires and the top's M7 wires over it, which neither level's extraction sees.
- Port budgets exactly as the top's sign-off run has them. The mean arrival is taken over every register of
  the flat design, the partitions' and the SRAMs' clock pins included, so the reference register can differ.
- The typical corner.

``make flat-timing`` runs the four sessions (func and shift, SS and FF) one after the other and fails if any
fails. A session that ends without its PASS line fails too. ``FLAT_OUT`` moves the reports, and
``FLAT_TOP=rxa_tracker`` times a partition alone. ``FLAT_PARASITICS=0`` times the netlists without wires, as a
dry run before routing, and is never the check. The bad case ``flat_timing_bad`` is a hand-written top with
two copies of a block, whose second register is clocked through a clock gate held in its shift state.
``make test-flat-timing`` requires the intact case to pass, and then a missing block SPEF, the top's SPEF read
as the block's, a missing block netlist and a short clock period each to fail for its own reason.

No level was routed when the script was written, so it has run on the following inputs only. The partitions'
netlists were written from their ``4_cts`` databases, and their parasitics estimated from placement.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Inputs
     - Result
     - Time
   * - ``flat_timing_bad``, intact and four faults
     - PASS, then FAIL for each fault for its own reason
     - 18 s
   * - Lane alone, four sessions
     - PASS in all four. Setup +0.2 ps at SS and +94.4 ps at FF in func, hold +11.6 ps at SS and +5.0 ps at
       FF in both modes
     - 80 s
   * - Tracker alone, four sessions
     - PASS in all four. Setup +2.9 ps at SS and +113.5 ps at FF in func, hold +15.0 ps at SS and +8.7 ps
       at FF in both modes
     - 67 s
   * - Whole block, with the top's synthesized netlist and no parasitics, func at SS
     - Linked, 299,566 cells, five copies, none unlinked, no unconstrained endpoint
     - 79 s
   * - Whole block, with the partitions' parasitics and none for the top, four sessions
     - FAIL as expected, on the top's missing parasitics, on hold, and on setup in func at SS, since the top
       is only synthesized and has no clock tree. No unconstrained endpoint in any session
     - 3.5 min a session, 3.3 GB
