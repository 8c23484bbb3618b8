Stopped NR stream: no underflow
===============================

With the lead counted by turns at writes (commits aaddc46 and 0e17408), a carrier whose samples stopped while its
group read was not flagged as underflow. ``dfe_valid`` may stay low for any carrier while its read side goes on,
so every fetch past the last written word must underflow.

Cause
-----

- The write side updated each carrier's turn count and the bits 7:6 of its lead only at that carrier's writes.
  While the writes stopped, the read side moved on unseen. The far flag, set at the last write for a lead of 64
  words or more, stayed set, and the ring port masked every fetch's underflow with it.
- At the first write after the samples resumed, a lead that had fallen from 64..127 words to -128..-65 across the
  stop read as a turn forward from 127 to -128, so every write overflowed and every fetch stayed masked.
- The fetch compare took the fetched word less the write pointer in 8 bits as signed, so a read side 128 to 255
  words past the write pointer read as one behind it, whatever the far flag.

Fix
---

Each carrier counts the turns of its write pointer less those of its read base (4 bits, held at -8 and 7), up at
a write that takes the pointer from 255 to 0 and down when the read side's position does the same. The lead is
256 times the count plus the 8-bit pointer difference, exact from -2,048 to 2,047 words, whichever side stops. A
write overflows at a lead of 64 words or more. A fetched word lies at most seven words past the read base, so its
bits 7:3 and the read base's tell whether it lies in the read base's next turn, and the fetched word less the
write pointer is 256 times (that turn less the count less the 8-bit borrow against the pointer) plus 0 to 255.
A fetch underflows when that is not negative. The far flags are gone. A read start after the read base has
turned leaves the count short by those turns; the top sends a write start before every read start, and the read
base stays at word 0 between them. Both revisions have the fix (commit cd2f1f0).

Area
----

Synthesized lane area by the flow's synthesis (base, ``reports/.../synth_stat.txt``), and our utilization check
at global placement (bound 0.540):

.. list-table::
   :header-rows: 1

   * - Version
     - Synthesized lane area (um2)
     - Utilization at global placement
   * - turns of the lead at writes, 0e17408
     - 10,323.4
     - 0.538 (6 threads)
   * - signed 12-bit lead per carrier, moved at writes and read-base moves, with an 11-bit count of words
       written for read starts (not committed)
     - 10,486.5
     - not placed (stopped after synthesis)
   * - turns of the write pointer less those of the read base, cd2f1f0
     - 10,347.2
     - 0.539 (8 threads)

A scratch synthesis of the write side and ring port alone (Yosys and ABC on the LVT TT cells, outside the flow)
ranked four other forms before the flow ran: a per-cycle count of the lead's turns (+46 um2 a group), a 12-bit
lead moved at each read-base step (+37), the committed form with a full 8-bit compare against the read base
(+13) and the committed form (+7).

Tests
-----

``+test=stopped_stream`` (top bench, both revisions): NR_READ_DELAY 3,844 (a lead of 109 words), the NR samples
stopped on every lane 1,900 cycles after the read start, STATUS cleared once the read side is 10 words past the
write pointer and read four times 600 cycles apart; the samples resumed with the read side 78 words ahead, a clear
and four reads; then NR_READ_DELAY 1,152 (34 words), the samples stopped 1,500 cycles after the read start, a
clear with the read side 141 words past the write pointer and five reads.

.. list-table::
   :header-rows: 1

   * - RTL
     - After the stop, lead 109
     - After the resume
     - After the stop, lead 34
     - Result
   * - 0e17408
     - 0x000F_0000 four times
     - 0x000F_00F0 four times
     - 0x000F_0000 five times
     - fails, 13 errors
   * - cd2f1f0, base and final
     - 0x000F_F000 four times
     - 0x000F_F000 four times
     - 0x000F_F000 five times
     - passes

The lane bench's ``+test=overflow`` now also runs a lead of 2,088 words before the read start, a carrier stopped
until the read side is 136 words past its writes and then fed until it leads again, a read start without a write
start, and a lapped ring whose fetches all find their words written. On 0e17408 it fails with 8 errors (128 underflows
against at least 172 after the stop, 18 overflows where at most 8 writes could overflow, an underflow after the
lone read start, and 1,856 overflows against at least 2,035 once the turn count had wrapped); on cd2f1f0 it passes in both
revisions. The lane model no longer counts a fetch of a lapped ring as a possible underflow, so the lane bench
holds the exact rule. Lane coverage leaves no line or branch of the write side unreached; the count's -8 end is
reached by no bench, as it needs the read side 2,048 words past a stopped carrier (some 74,000 cycles).

Layout
------

Rebuild-7 laid out both lanes with the mend from an empty build folder (RTL of commit cd2f1f0, flow and ECO
scripts of 1f3bda8; ``runs.rst``), beside the tracker, whose RTL and flow are rebuild-6's. The lanes' routes were
slow beside the tracker's route and ECO, the benches and a CI run (load near 26 on 15 cores), and the base lane's
detailed route waited for the tracker's ECO, since the two lanes' routes and the tracker's ECO need more memory
than the machine has.

.. list-table::
   :header-rows: 1

   * - Level
     - Flow's final report
     - Utilization (our check)
     - ECO and sign-off
   * - lane, base
     - setup +3.10 ps, TNS 0, hold -5.40 ps on 2 endpoints; 0 DRC
     - 57.7% against 58%
     - ECO stopped by hand in its first pass after 45 min, to free memory for the tracker's sign-off, as it could
       not end with a sign-off in the session
   * - lane, final
     - setup +7.22 ps, TNS 0, hold -4.44 ps on 2 endpoints; 0 DRC
     - 60.8% against 62%
     - ECO running at this record (first pass, detailed routing of every signal net: 17,620 violations after
       its 0th iteration and 1,957 after its 1st)

Neither lane is signed off with the mend, so rebuild-6's lanes stay the signed-off ones. The routed databases were
synthesized from commit cd2f1f0's text of the write side and ring port; commit 1f3bda8 gives the same logic in a
form that Icarus Verilog reads. The ``synth`` target copies the RTL into the build folder when its content
changes, so a later ``make eco`` on these databases takes ``KEEP_INPUTS=1``, and sign-off's rtl check then
compares their netlists with the RTL as it stands.
