Lane: the west SRAM mirrored, with its pins on the M4 tracks
=============================================================

The west SRAM of each partition stands in R0, with its pins facing the die's west edge, so its 266 signal nets
cross the SRAM to reach the logic. Mirroring it (MY) had been dropped after DRT-0255 in lane-7 and tracker-3,
before the SRAMs' pin centres were put on the M4 tracks (``MACRO_PINS_ON_TRACKS``, partition route record). We
ran the base lane once more with the west SRAM in MY, through global route at 4 threads in a work folder of its
own (``MACRO_PLAN='*u_lte.*u_ring* west MY *u_nr.*u_ring* east R0'``, lane-13's flow), and compared it with
the committed R0 lane at the same stage. An R0 run at 4 threads gave the committed figures exactly (3,792 hold
buffers, -1.39 ps at global route), so the thread count does not separate the two.

Detailed routing was tried on cut-down databases made from each global-route result: the two SRAMs, the 1,165
cells on the west SRAM's nets and those 267 nets, with rows, tracks and the grid kept.

.. list-table:: West SRAM in R0 and in MY, lane at global route
   :header-rows: 1

   * - Item
     - R0 (committed)
     - MY
   * - West SRAM pins on M4 tracks, with planar access
     - 267 of 267
     - 267 of 267
   * - Global-route overflow
     - 0
     - 0
   * - Usage of M4, M5 and M6
     - 11.2%, 8.8%, 3.1%
     - 12.6%, 9.0%, 0.2%
   * - Total wirelength
     - 388,336 um
     - 386,068 um
   * - West SRAM signal nets, summed and longest
     - 9,209 um, 69.5 um
     - 4,725 um, 58.1 um
   * - Worst setup at SS into the SRAM's pins
     - +56.2 ps
     - +30.6 ps
   * - Worst setup at SS out of the SRAM's pins
     - +533.0 ps
     - +564.2 ps
   * - Worst setup and hold of the lane at global route
     - -1.39 ps, +9.42 ps
     - -0.96 ps, +10.00 ps
   * - Hold buffers after the tree
     - 3,792
     - 3,658
   * - Cut-down detailed route, the lane's own guides
     - 0 violations in 4 passes
     - 0 violations in 4 passes
   * - Cut-down detailed route, global route run again
     - 0 violations in 6 passes
     - 0 violations in 4 passes

Mirrored, the SRAM routes clean on the cut-down database and its nets are half as long, with M6 over it almost
free. Its paths are not shorter in time: data reaches the SRAM's inputs at 1,176.3 ps against 1,173.7 ps in R0,
and the input slack falls by 25.6 ps because the SRAM's clock arrives 28.7 ps earlier in the new placement.
The lane's worst paths at global route lie in the NR resampler in both runs.

We kept R0. The gain is wire and 3.5% of the hold buffers, not time, and adopting MY would change the macro
placement that the freeze record and the final revision hold, so both partitions and both revisions would be
built again. The cut-down runs cannot show crowding on M4 at the pin edge with every other net present, and a
full detailed route of the mirrored lane (about 20 GB and an hour) was not run. The tracker's west SRAM was not
tried.
