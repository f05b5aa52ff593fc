eq_top 13: clean sign-off of both levels, kept
==============================================

``make signoff`` was run from an empty ``build/`` at commit 55e4bf7 with
``THREADS=4 TOP_THREADS=4``. It rebuilt both levels to GDS, the top's ECO
stage included, and gave SIGNOFF PASS at both. The partition came out
exactly as in eq_partition 3 and eq_top 12. The top has the grid and hold
margins of eq_top 12's record.

::

  SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  eco: 143 new or resized cells
  eco: after  fast  hold      11.7 ps
  PASS  ir           2 of 2 items passed
          drop/VDD 1.1973 % (at most 1.9), 8.38 mV at u_partition1 (193.416, 299.517)
          drop/VSS 1.202 % (at most 1.9), 8.41 mV at u_partition3 (193.416, 96.147)
  SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 7 (first pass)
     - eq_top 12
     - eq_top 13
   * - die
     - 289.17 x 397.44 um
     - 276.70 x 394.74 um
     - 276.70 x 394.74 um
   * - utilization of the die, both levels
     - 49.8%
     - 52.8%
     - 52.8%
   * - setup, func, SS
     - +91.6 ps
     - +34.4 ps
     - +47.7 ps
   * - hold, every mode, FF
     - +14.2 ps
     - +17.2 ps
     - +11.1 ps
   * - static IR, VDD
     - 1.82%
     - 2.16% (fail)
     - 1.20%
   * - workload power, both levels
     - 125.9 mW
     - 125.9 mW
     - 125.9 mW
   * - top cells placed
     - not in its record
     - 12,543
     - 12,050
   * - hold-buffer area, top
     - 5.7%
     - 11.5%
     - 10.4% (open)

The sign-off summaries are in ``eq_top_13_signoff.txt`` and
``eq_top_13_partition_signoff.txt``. The checks that follow the sign-off in the target are given in the README's
status with their results. The global route still ends with the four cells
one track over that eq_top 10 describes, and detailed routing is clean. The
hold-buffer share stays open for the cause given in eq_top 12's record.
