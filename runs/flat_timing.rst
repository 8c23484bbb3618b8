Flat timing of top-5 after its ECO
==================================

``make flat-timing`` read the sign-off outputs of all three levels (rxa-base after the top's ECO, rxa_lane-base
after the lane's second ECO, rxa_tracker-base after the tracker's), linked the partitions' netlists under the
top with each copy's parasitics, and timed func and shift at SS and FF with the top's constraints.

.. code-block:: text

   func SS    setup +2.5 ps, hold +17.6 ps, no unconstrained endpoint                       PASS
   func FF    setup +237.0 ps, hold -23.5 ps, 80 endpoints, -596.5 ps in all                FAIL
   shift SS   setup +3,431.5 ps, hold +17.6 ps                                              PASS
   shift FF   setup +3,760.2 ps, hold -23.5 ps, 80 endpoints, -596.5 ps in all              FAIL

The worst setup path runs from the shadow configuration to lane 3. Its inverter drives 87 fF, and the wire
to the lane takes 485 ps at SS. The worst hold paths run from lane 2's broadcast registers at the top into
the lane's input registers:

.. code-block:: text

   u_broadcast2/nr_step_out[12] CLK     257.3 ps at FF (top register tree, after the shared root chain)
   data at u_lane2/nr_step_q[12]/D      375.2 ps (seven hold buffers inside the lane)
   u_lane2/nr_step_q[12] CLK            384.9 ps (lane clock pin 135.9 ps, then the lane's ungated branch)
   required (8 ps uncertainty, 5.7 ps hold)   398.7 ps
   slack                                -23.5 ps

- The top balances its registers to the partitions' internal arrival at SS. At FF the lane's register sits
  128 ps after the broadcast register, and the port's hold budget does not cover that.
- The top's own sign-off with the partitions' Liberty views read hold as met on these paths. That 23 ps
  difference between the views and flat timing is not yet traced.
- The report also lists top-only paths (register file, uplink stages, AXI write data) among the worst hold
  paths at FF. Whether these differ from the top's sign-off was not checked.
- Not covered: coupling between levels, and port budgets timed against the mean of all registers rather than
  each level's own.

Flat timing of top-6 after its ECO, and the views without wires
===============================================================

``make flat-timing`` on top-6 after its ECO, with lane-12 and tracker-8 after theirs, on sign-off's
parasitics:

.. code-block:: text

   func FF    hold -48.9 ps on 122 endpoints, -2,183 ps in all                               FAIL
   func SS    setup -41.7 ps on 3 endpoints                                                   FAIL
   shift SS   pass

The top's sign-off, with the partitions' views and the 14 ps hold budget at each lane's clock pin, read -15.0
ps on the same worst endpoint, ``u_broadcast2/nr_rate_out[17]`` into lane 2's ``loop_nr_rate[17]``:

.. code-block:: text

   flat timing at FF (late capture, early data, 5% derates)
     lane 2 clock pin                           157.3 ps
     u_lane2/nr_rate_q[17] CLK                  393.2 ps (the ungated branch's eight delay buffers included)
     data from the pin to D                      75.5 ps (seven BUFx2 inside the lane)
     hold requirement at the pin               165.5 ps, with 8 ps uncertainty 173.5 ps

   lane-12's FF view, written by flow/common/write_views.tcl
     hold_rising fall_constraint               116.3 ps

We wrote the lane's FF view again by hand from the same database in two ways and compared the arcs of that pin:

.. code-block:: text

   sign-off's FF extraction read with read_spef, write_timing_model    hold 148.5 ps (fall), 140.7 (rise)
   extract_parasitics in the session, as write_views.tcl did             hold 116.3 ps (fall), 109.1 (rise)

With ``define_corners`` and ``read_liberty -corner``, ``extract_parasitics`` annotates no wire to the corner:
``report_net`` on the clock leaf of that register read 0.0000 fF of wire, against 2.78 fF from the SPEF.
Every partition view so far was written that way, with the clock trees and the data paths on pin loads alone.
The top's tree was balanced to those insertions (the view's clock tree arcs 142 to 186 ps at FF, against 199 to
222 ps with the wires), and its hold repair and sign-off read each lane input some 32 ps better than the
layout holds. The 23 ps first traced to the missing derates on top-5 is mostly this.

write_views.tcl now writes the extraction out and reads it back, and stops (FLW-0962) when the first routed
clock net carries no wire; that stop fired on the first try, since OpenROAD's ``with_output_to_variable``
does not take ``report_net``'s output. The hand-off views do the same. Lane-12's and tracker-8's views were
written again this way (the FF arc of ``loop_nr_rate[17]`` is now 148.5 ps), and top-7 is built on them.

What the views still leave out is the partition's own 5% derate on its clock and input paths, about 17 ps on
this pin at FF (165.5 against 148.5); the top's constraints keep their 14 ps hold budget at the lanes' clock pins
and 11 ps at the tracker's for that.

Flat timing of the rebuilt tops, and the views' derates
=======================================================

Top-7's flat timing failed setup at SS by 62.1 ps on the top's reset stage into the tracker's ``core_rst_n``,
which top-7's own sign-off passed at +7.9 ps. Two causes made up the 70 ps: ``write_timing_model`` leaves the
derates out of a view's input checks (43 ps on that check, which fans out through 626 ps inside the tracker),
and the hold budget that the top set as a pin uncertainty on each partition's clock pin took the clock's setup
uncertainty off those pins (27 ps). The views now carry each input's measured derate share and the budget is
gone (``runs/top_closure.rst``). The 17 ps of hold at FF that the previous section left to the budget is now in
the views as well: the lane's FF shares reach 24.0 ps and the tracker's 18.1 ps.

``make flat-timing`` on the rebuilt tops, on sign-off's parasitics of each level:

.. code-block:: text

   top-8 with lane-13 and tracker-8
     func SS    setup -34.2 ps on 1 endpoint (shadow configuration into lane 3), hold +19.8 ps    FAIL
     func FF    hold -0.4 ps on 2 endpoints (tracker err_lte_timing[3], [4] into u_lte_loop)       FAIL
     shift SS   pass                                                                          PASS
     shift FF   hold -0.4 ps on the same 2 endpoints                                          FAIL
   top-final-2 with final-2 and tracker-8
     func SS    setup -116.3 ps on 7 endpoints (shadow configuration into lanes 2 and 3)      FAIL
     func FF    hold +2.4 ps                                                                  PASS
     shift SS   pass                                                                          PASS
     shift FF   pass                                                                          PASS

The reset path into the tracker passes. Hold at FF reads lower in flat timing than in the top's sign-off, by
6.1 ps at the worst endpoint of top-final-2 (+2.4 against +8.5 ps) and by 11.4 ps on two paths of top-8 from
the tracker's ``err_lte_timing`` outputs into ``u_lte_loop.timing`` (-0.4 against +11.0 ps); that difference
is not yet traced. Top-6's had been 33.9 ps before the views carried their wires.
Every remaining setup miss runs from the top's shadow configuration into lanes 2 and 3. One inverter at the
west end drives each such net to all five partitions' ``ctl_`` pins over 372 um, with some 1.5 ns of slew at
lane 3's pin, and the lane's input buffers, timed at that slew, add about 170 ps that the view's single-value
input check does not hold. Sign-off with the views reads no slew at a partition pin, since the views give those
pins no limit. The fix is a driver for each partition, or repeaters along the channel, placed by the data flow,
and it needs a new placement of the top.
