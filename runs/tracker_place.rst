Tracker placement (tracker-1)
=============================

The tracker RTL of commit da7fbb7 was synthesized, placed on a 182 x 62 um die and taken through the clock
tree and timing repair at both corners.

.. code-block:: text

   REPORT setup_slack_slow 17.3
   REPORT hold_slack_fast -14.9
   REPORT cells 30553
   REPORT flops 7377
   REPORT clock_gates 22
   REPORT cell_area_um2 5034.0
   REPORT utilization 0.532
   PATH 1 slack 17.3 depth 21 u_nr.u_cophase.operand_reference_i[0] -> u_nr.u_cophase.product_a[15]

Global routing of the placed design gives no overflow (M2 40%, M3 22%, M4 11%). After the tree and repair
setup is +0.4 ps and hold +13.6 ps with 316 hold buffers, at a utilization of 0.596.

- The tracker is 26,128 cells after an ABC mapping against an estimate of 19,000. The sync correlators' two
  127-tap delay lines per group hold 4,608 flops, each with a reset gate, about 9,200 cells. Function was not
  cut, and the outline was sized from the measured area at 54%, so the tracker is 182 x 62 um and not the
  planned 143 x 48 um.
- The setup margin after repair is small (+0.4 ps), and the worst paths are the 8x8 co-phasing multiplier,
  the CORDIC's 26-bit adder and the CP metric sum. Not run yet: routing, and timing with extracted parasitics.

.. image:: rxa_tracker_3_place.png
