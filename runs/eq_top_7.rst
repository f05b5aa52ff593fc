eq_top 7: the top signed off
============================

The fixes of run 6 were applied: each reorder memory has its own clock
buffer, scan_in is bounded by one ring_clk period outside shift, the
partitions' rewired scan inputs are held in the equivalence comparison, and
the crossings are listed. The top was rebuilt from its clock tree and taken
through a whole sign-off run, which passed every check:

::

  SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - setup, func SS
     - -16.9 ps (scan_in)
     - +91.6 ps
   * - hold, FF
     - +13.5 ps
     - +14.2 ps
   * - clock-pin slew, TT
     - 75.8 ps
     - 32.7 ps
   * - clock skew
     - 59 ps
     - 41 ps
   * - static drop
     - 1.82%
     - 1.82% (limit 1.9%)
   * - workload power, top with partitions
     - 125.9 mW
     - 125.9 mW
   * - DRC and router violations
     - 0 and 0
     - 0 and 0

The worst setup in scan_shift is 0 ps on a latch-to-latch hop between a
ring_clk and a clk lockup latch, which the check accepts. Flat timing of
both levels on this run's layout still misses hold by 6.1 ps at FF on the
MBIST address paths into a partition (``flat_timing.txt``); it is listed as
open.
