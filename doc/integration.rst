RXA integration notes
=====================

The RXA block is a hardened macro in ASAP7, with four lanes and a tracker inside. It takes the four antennas'
DFE streams at its south edge, gives aligned samples to the demodulators at its north edge, is configured over
AXI4-Lite at its west edge, and passes the transmit front end's uplink bus from west to east. Ports and
registers are specified in the interface specification.

The current floorplan is 496 x 234 um, sized from the trial netlist. The outline is fixed at RTL freeze, and
until then a chip floorplan should allow for it to change.

DFE streams
-----------

The four DFE streams must be cycle-aligned. In every core cycle the four ``dfek_`` ports carry the same air
sample, with the same tag and valid pattern. This is an integration requirement, because the block cannot
detect skew between antennas. Slips are applied to the same sample index in every lane, and the tracker sums
the antennas sample by sample. A stream that is one cycle late stays one sample behind for good, and no
slip removes it.

A whole stream that starts late is handled inside. Each lane discards samples until every lane has seen input
on every carrier of the group, and all lanes then start writing in the same cycle.

- The DFE delivers at most one sample a cycle to each lane, and the block has no backpressure toward it.
- The demodulators have no backpressure either. Each lane gives at most one sample a cycle on its two egress
  ports together, on the grid in the interface specification.

Clocks
------

- ``core_clk`` runs at 1,105.92 MHz.
- ``cfg_clk`` is ``core_clk`` divided by two in the chip clock controller, with its rising edges on rising
  edges of ``core_clk`` at the block's pins. The block's constraints create both clocks on their ports with
  aligned edges and time the paths between them as synchronous, with one core period. Only the 8 ps of hold
  uncertainty covers skew between the two at the pins, so the controller must keep it below that.
- ``ul_clk`` runs at 983.04 MHz and is asynchronous to both. It clocks only the uplink stages, and no signal
  crosses between it and the other clocks.
- Inside the block, the partitions' registers clock 341.5 ps (lane) and 238.4 ps (tracker) after their
  ``core_clk`` pins at SS, and 209.9 ps and 147.4 ps at FF (lane-12 and tracker-8, ``make check-clocks``). The
  top's tree balances its own registers to them. The chip sees only the block's ``core_clk`` pin.

Resets
------

``core_rst_n``, ``cfg_rst_n`` and ``ul_rst_n`` are asynchronous and active low, one for each clock domain.
Each is synchronized inside, so it may be asserted and released at any time and in any order with respect to
the others. Each must be held asserted, with its clock running, for at least the minimum length given in the
specification, section Resets, which also says what each reset alone does.

- The AXI master should share the cfg reset, since a transaction in progress at a cfg reset gets no
  response (interface specification, section Requests that meet).
- In ``test_mode`` the synchronizers are bypassed and each reset port drives its domain directly.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - at their functional frequencies
   * - scan shift
     - 1
     - 1
     - every clock at 5 ns (200 MHz)

- There are six chains. Chains 0 to 3 run on ``core_clk`` and pass chain k of every partition and the top's
  own core flops, chain 4 runs on ``cfg_clk`` and chain 5 on ``ul_clk``. No chain mixes clock domains.
- ``scan_en`` also drives every clock gate's test enable, so gated flops shift.
- ASAP7's scan flop has only an inverted output, so a chain may invert. Each chain's length and inversion
  come with the hand-off views from the scan shift simulation of the final netlist.
- The synchronizers' stages with asynchronous clear are not on any chain.

Uplink pass-through
-------------------

``ul_in_data[255:0]`` and ``ul_in_valid`` enter at the west edge, pass two register stages on ``ul_clk`` and
leave as ``ul_out_data`` and ``ul_out_valid`` at the east edge. There is no handshake, and the block does not
look at the data. Only ``ul_rst_n`` clears the stages, and the core and cfg resets leave the bus running.

Pins and budgets
----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget outside the block
     - Clock
   * - DFE ingress, lane k
     - south, below lane k
     - 360 ps input delay
     - ``core_clk``
   * - demodulator egress, lane k
     - north, above lane k
     - 450 ps output delay
     - ``core_clk``
   * - AXI4-Lite
     - west
     - 800 ps input and output delay
     - ``cfg_clk``
   * - uplink in and out
     - west and east
     - 410 ps input, 460 ps output delay
     - ``ul_clk``
   * - clocks and resets
     - south (core), west (cfg, ul)
     - asynchronous resets bounded by a maximum delay
     -
   * - test
     - south
     - set for scan shift
     - all

- The budgets assume each input driven by a ``BUFx4_ASAP7_75t_L`` and each output loaded with 5 fF.
- Every port that switches has a ``BUFx4_ASAP7_75t_L`` of its own inside the block, so a port's load and drive
  are that cell's. The buffers of the DFE ports of lanes 1 and 2 stand in the channel above the tracker, so
  those inputs carry some 70 um of M7 wire over the tracker as well.
- The DFE pins of lanes 1 and 2 lie over the tracker and are on M7. All other pins are on the kit's default
  pin layers.
- The block routes signals up to M7 and uses M8 and M9 for its power mesh. The chip routes nothing over it.

Power
-----

The block's grid is fed on M9 from the chip's bumps, VDD and VSS each on a 50 um pitch, with VSS offset by
25 um in x and y, the first VDD bump at (10.5, 4.5) um from the block's origin and each pad 16 um wide. A
group of three 2 um M9 straps of the bump's own rail lies under every bump column, 13.2 um wide in all and
within the pad, and M8 has the same groups under every bump row. Its static IR drop stays within 2% of the supply
at its bumps (1.5% in the top grid and 0.5% in each partition), so the chip's own drop up to the bumps comes on
top of that.

Hand-off views
--------------

``make handoff LEVEL=... VARIANT=...`` (or ``make handoff-all``) builds, for each level (``rxa``,
``rxa_lane``, ``rxa_tracker``) and revision, into ``build/handoff/VARIANT/LEVEL``:

- GDS and LEF (the LEF with its pins and the M6 supply pins of the partitions, M9 at the top),
- Liberty at SS, TT and FF, each written in a session with that corner alone. The input checks carry the
  partition's own derates. A clocked output's delay at FF is its early arrival, since the FF model serves hold
  checks, and at SS and TT its late arrival, so hold read at SS with these models is about 4% of the
  clock-to-output optimistic,
- the final netlist, and SPEF for each corner (ASAP7's extraction rules have one RC corner, so the three files
  hold the same extraction),
- the SDC of each mode (``func`` and ``shift``),
- timing reports: setup at SS, hold at SS and FF, in both modes,
- ``handoff.txt``, which names the commit and gives each file's checksum.

The hand-off of every level and revision is built (the tracker's serves both revisions).

The final revision keeps the base's outline, pin locations and macro locations exactly, so a chip floorplan
made for the base takes the final without change.

Revisions
---------

Release 1.0 is commit a4fb125 of this repository. Its hand-off views of every level and revision come from its
release run.

The base revision is the one built first. Its lane and tracker give SIGNOFF PASS and pass the release bars. Its
top gives SIGNOFF OPEN: it meets setup and hold with the partitions' views (+26.3 ps at SS, +5.6 ps at FF),
buffers every port, passes drc, lvs and flat timing in both modes at SS and FF, and only the static drop is open.
At both tops the static drop is read by sign-off with each partition's current at one node a pin (1.85% and
2.27% against the top's 1.5% share); our own check with the current spread over the partitions' pins passes at
0.83%. With that row open the tops fail the release bars, so neither revision is signed off as a whole. The
lane's cell utilization (58.6%) is over our own 58% bound; that bound is ours, not the chip's, and changes no
view.

The final revision defers each slip to a slip point a quarter of the normal CP into the next symbol of the
carrier being read (specification, section Final revision). With deferral on, the demodulator's FFT window
must start more than about 80 NR or 40 LTE samples into the CP, so that a slip never lands in the window. Its
RTL, models and benches are ``eco/final.patch``, and its lane and top are routed in the base's outline, pins
and grid. Its lane gives SIGNOFF PASS, with its outline, pins and pin order checked against the base lane, and
passes the release bars. Its top meets setup and hold with the partitions' views (+14.1 ps at SS, +7.6 ps at
FF in its hand-off reports), passes flat timing, clocks, electrical, lvs and the [frozen] outline, pins and pin
order against the base top, and has the base top's static drop row open. It fails sign-off's macros check: it
was made with the lane abstract written before the lane's ECO, whose obstructions reach 48 nm less far west
than those of the ECO's result, so the final top is not signed off. The pins, outline and macro locations are
the base's, so a chip floorplan made for the base takes the final without change. The tracker is the same in
both revisions.
