NR rate word when an APPLY meets a loop update
==============================================

The top's NR rate (``rxa_nr_rate``) shares one serial multiplier between an update's integral product and the
feed-forward product F x NR_INV_CARRIER >>> 16, which each new frequency estimate and each APPLY start. An APPLY
near an NR loop update gave the lanes a rate word that was neither the word before nor the word after, in both
revisions, for 20 to 60 cycles.

Cause and fix
-------------

- An APPLY whose feed-forward product completed in the cycle of the update's timing error had its combine read
  the product after the update had restarted the multiplier. The lanes' pins then showed the integral alone
  until the update's word (fields at the ``ctl_`` pins 19 cycles before ``err_nr_valid``).
- An APPLY still pending at the update started its product as soon as the update's integral product was done,
  before the update's frequency estimate. The combine then put the new integral with the old frequency's term on
  the lanes' pins until the update's own word, 64 cycles after ``err_nr_valid`` (APPLY accepted from 3 cycles
  before to 35 after).

No feed-forward product now starts between an update's timing error and its frequency estimate, and a product
that completes in the cycle of a restart is not combined (commit a3e5b5a). The update's own feed-forward product,
which reads the shadow as the APPLY left it, serves such an APPLY. The rate at the lanes' pins still takes an
APPLY's value within 83 cycles of its fields at the ``ctl_`` pins, and an update's word 64 cycles after
``err_nr_valid``, so the interface specification and the plan are unchanged.

Test
----

``+test=apply_update`` (top bench, commit 7402f77) closes the NR loop on random DFE data and meets later updates
with APPLYs that change no NR field: one with its fields at the ``ctl_`` pins 19 cycles before ``err_nr_valid``,
and spreads from v + 0 to v + 38. Lane models follow every NR output of the four lanes for each sequence of the
rate before and the update's rate that the outputs allow, and NR_RATE is read back to back through each meeting.

.. list-table::
   :header-rows: 1

   * - Bench (``signoff run --only design,bench``)
     - RTL before the fix (7402f77's bench on ee6040d's RTL)
     - RTL with the fix
   * - top, base
     - FAIL: ``NR_RATE reads -1272 at cycle 80010 (v + 5 of NR update 1), the lanes' pins may show only -8266 or
       71309 then``; lane 0 fits no model at the round instant v + 6
     - PASS, every run (``apply_update`` 6.8 s of simulation)
   * - top, final
     - FAIL, the same messages
     - PASS, every run (5.8 s)

The final bench took an NR slip as reaching carrier c at that carrier's own output instant, where the lane model
takes carrier 0's, the round's sampling instant. The new test met it on the mended final, and the bench now takes
carrier 0's instant. A run of the final's listed misses (``signoff/rxa_final_misses.toml``) with this bench
still fails, with fewer errors (``defer_step`` 4 against 33, ``shift_slips`` 3 against 27), on the causes that
the README lists.

With the fix, the top's bench, coverage and mutant checks (``make bench LEVEL=rxa``, ``make final-bench
LEVEL=rxa``) pass in both revisions.
