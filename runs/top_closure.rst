Top closure: port buffers, the views' derates and the tracker's reset stage
===========================================================================

Top-8 (base) and top-final-2 (final) are the top rebuilt from synthesis on the flow of commit b2b699d, with
lane-13's, final-2's and tracker-8's views written again, and each routed top's ECO run on the scripts of commit
1f9f6d9. Four causes from top-7's sign-off and flat timing were fixed together in the flow, and three more
in the ECO as they showed.

Ports without buffers
---------------------

Sign-off's electrical check on top-7 after its second ECO:

.. code-block:: text

   port_buffers  fail  321 ports meet logic with no buffer or pad between: axi_arready, axi_awready,
                       axi_wready, axi_wvalid, cfg_rst_n and 316 more

Of the 321, 288 were egress ports driven straight by a lane's ``dmd`` pins, 30 DFE ports driven into a lane and
6 AXI and reset ports on the top's own registers (sign-off's port rows in ``timing/func/SS/sta.tsv``). The flow
set ``DONT_BUFFER_PORTS``, since the DFE pins of lanes 1 and 2 stand under the tracker, which has no rows. The
top's pre-resize hook now gives each such port a BUFx4 of its own (1,055 ports): beside its pin in the rows
along the die's edge, the egress ports' buffers in the row between the lanes and the north edge, and, for the
pins under the tracker, 3 um below the lane's pin in the channel. Their worst port paths had 72 ps of setup
slack at SS (``dfe1_data[16]``), which covers the buffer.

The first tree stage then stopped in hold repair (``RSZ-3009 insert_buffer failed on drvr_pin
'scan_in[0]'``), since the port buffers had been set dont_touch. They are plain cells now, and the top's
repair runs with ``SKIP_BUFFER_REMOVAL`` (the flow's and the ECO's), so that they stay.

The same hook read the test_mode port's x from the found flag that ``getFirstPinLocation`` returns first, so
every load of the test_mode tree counted as east of the die's west edge. It now reads the port's x.

The views' derates and the uncertainty at the partitions' pins
--------------------------------------------------------------

Top-7's sign-off passed its worst setup path, from the top's reset stage into the tracker's ``core_rst_n``, at
+7.9 ps, and flat timing failed the same path at -62.1 ps:

.. code-block:: text

   sign-off with the views (top-7 ECO 2, SS)      flat timing (SS)
     u_tracker/core_clk          1171.4 ps          u_tracker/core_clk         1171.4 ps
     clock uncertainty           none               clock uncertainty          -27.0 ps (at the tracker's register)
     library setup time          -434.6 ps          pin to register, derated   657.3 ps
                                                    register clock, derated    199.9 ps after the pin
     slack                       +7.9 ps            slack                      -62.1 ps

Two causes make up the 70 ps:

- ``write_timing_model`` leaves the constraints' derates out of the input checks. The arc of 434.6 ps is the
  plain data path (626 ps) less the plain clock insertion (210.4 ps) plus the register's setup (20.1 ps). Flat
  timing derates both, 43 ps more.
- The top's constraints set a hold uncertainty on each partition's clock pin, as a budget for those derates.
  A pin's own uncertainty replaces the clock's for that pin, so the setup checks at the partitions' inputs had
  no uncertainty at all (27 ps).

Each view now carries its derates' share in its input checks (``flow/common/view_derates.tcl``): the session
that writes the view reads each input's worst setup and hold slack with the derates and without them, and adds
the difference to that input's checks. The hold budget at the pins is gone.

.. list-table::
   :header-rows: 1

   * - View
     - Largest setup share (ps)
     - Largest hold share (ps)
   * - lane-13, slow / fast
     - 41.1 / 26.2 (core_rst_n)
     - 38.3 / 24.0 (dfe_data)
   * - final-2, slow / fast
     - 44.5 / 29.2 (core_rst_n)
     - 39.9 / 24.6 (dfe_data[30])
   * - tracker-8, slow / fast / typ
     - 48.2 / 33.1 / 40.2 (core_rst_n)
     - 29.4 / 18.1 / 22.3

The tracker's ``core_rst_n`` setup check in the slow view went from 434.6 to 482.7 ps (flat timing's
equivalent 477.5 ps). The lane's FF hold shares reach 24 ps, against the 14 ps budget that stood at the pins.

The tracker's reset stage
-------------------------

With the views so corrected, top-8 read -0.69 ps at global route on the same path, launched at 552.1 ps at the
far end of a register-tree leaf with 116 ps of slew. The tracker's registers clock some 35 ps before the top's,
and its reset fans out through some 600 ps inside it. The stage (``u_tracker_reset/reset_n_out``) stands 6 um
from the tracker's clock buffer, and the tree stage now clocks it from the tracker's own branch, at 323.3 ps
against the tracker pin's 325.0 ps. The path's setup slack rises by some 230 ps, and hold repair fills the
tracker's input hold check and the stage's scan link.

The ECO's second pass
---------------------

Top-7's second ECO read +10.0 ps of hold after repair and -1.43 ps after routing, on a scan link captured
behind one of its new clock-leaf buffers: the ECO times new nets on placement estimates. The ECO stage now runs
a second pass on the top's routed result (``ECO_PASS=2``), which times on that result's extraction and gives a
buffer to each data pin still under the hold floor, routing the changed nets alone. With no such pin it writes
nothing.

The ECO on the rebuilt tops
---------------------------

Three faults of the ECO stage showed on top-final-2 and top-8:

- The routed result's own DRC report was not read. Top-8's detailed routing ended with one M6 spacing marker
  beside the tracker's east edge, between net2008 and the obstruction that closes the end of a supply pin gap
  (339.008 um, 46.66 um), and kept it from the 11th iteration to the 64th. The ECO routes only changed nets, so
  it would have kept it too. The nets named in the routed database's DRC report are now routed again with the
  changed ones, the first pass reading the flow's report and the second pass the first's.
- The first pass times the nets that it changes on their old wires and the new ones on estimates, and a
  changed net can route much worse. On top-final-2 it upsized the driver of ``shadow_config[51]``, an
  inverter that drives ``ctl_nr_cp_normal[4]`` of all five partitions over 372 um, and the net, routed again
  with the new cell, took 499.2 ps to lane 3 where it had taken 315.7 ps: setup -18.7 ps and hold -13.1 ps on
  the routed result, against +47.8 ps and +10.0 ps in the pass's own estimate.
- The second pass read the first pass's input extraction after its estimates (a file name fixed to
  ``6_0_eco.spef``), so it timed the first pass's rerouted nets on their old wires and found nothing to do.

The second pass now reads its own input's extraction and repairs setup there (10 ps margin, buffers kept)
before its hold floor.

Results
-------

Sign-off, with the partitions' views, and flat timing on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Ports without a buffer
     - Flat timing
   * - top-7 after its second ECO
     - FAIL (26 checks pass)
     - +7.9
     - -1.43
     - 321
     - SS setup -62.1 ps on 283 endpoints, FF hold -1.4 ps
   * - top-final-2
     - OPEN (29 checks pass, ir open)
     - +13.3
     - +8.5
     - 0
     - SS setup -116.3 ps on 7 endpoints, FF hold +2.4 ps, shift passes
   * - top-8
     - OPEN (28 checks pass, ir open)
     - +30.6 (sign-off, SS)
     - +8.0 (sign-off, FF)
     - 0
     - flat timing at SS -34.2 ps on 1 endpoint, FF hold -0.4 ps on 2

The reset path into the tracker now passes in both. Flat timing's hold at FF reads 6.1 ps (top-final-2) and
up to 11.4 ps (top-8, on two tracker outputs, not traced) below sign-off's. What flat timing still fails is the shadow configuration into lanes 2 and 3
(``runs/flat_timing.rst``). The first ECO of top-final-2 (pass 1 of commit b7dd7cc, pass 2 of commit f2842df)
had given SIGNOFF FAIL on ir alone, whose pending row for the final top was added after that run began, with
setup +14.1 ps and hold +6.8 ps.

Not run: ``make signoff`` from a clean checkout, so neither top's result here comes from one make run. The
final top's second and third ECO passes and the base top's third were run by hand, in the order and with the
settings of the recipe of commit 1f9f6d9 (``make eco`` had run the passes before them); the final's third
pass wrote nothing. OpenROAD stopped once with ORD-2018 in the final's second pass, in its multi-threaded
arrival search, and the same pass on the same inputs then ran through.
