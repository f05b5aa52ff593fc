eq_top 22: release 1.1
======================

``make signoff THREADS=4 TOP_THREADS=4`` from an empty ``build/`` at commit
c12e48f rebuilt both levels to GDS, the top's ECO stage included, and gave
SIGNOFF PASS at both (``eq_top_22_signoff.txt``,
``eq_top_22_partition_signoff.txt``). Every project check in the same run
passed. ``signoff run --release`` then passed at both levels on the same
layouts (``eq_top_22_release.txt``, ``eq_top_22_partition_release.txt``). The layouts equal those of eq_top 21, which differs only in the
committed bump file. The partition's layout is recorded as eq_partition 4
(``eq_partition_4_final.png``).

.. image:: eq_top_22_final.png
   :width: 320

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 19 (release 1.0)
     - eq_top 22 (release 1.1)
   * - partition flip-flops, synthesized
     - 11,586
     - 8,088
   * - partition cells, synthesized and placed
     - 51,843 and 64,854
     - 42,837 and 50,612
   * - hold buffers, partition and top
     - 7,406 (6.0%), 1,881 (9.3%)
     - 1,767 (1.8%), 923 (4.7%)
   * - spare cells, partition and top
     - none
     - 843 (81.9 um2, 1.09%), 180 (17.1 um2, 1.09%)
   * - partition die
     - 127.44 x 191.16 um, 24,361 um2
     - 117.72 x 176.58 um, 20,787 um2
   * - top die
     - 276.70 x 394.74 um, 109,223 um2
     - 257.26 x 365.58 um, 94,048 um2
   * - utilization, spare cells apart
     - 54.5% partition, 52.8% top
     - 53.2% partition, 51.7% top
   * - setup at SS, func
     - +28.6 ps partition, +63.9 ps top, +26.5 ps flat
     - +33.9 ps partition, +72.1 ps top, +33.7 ps flat
   * - hold at FF
     - +10.1 ps partition, +11.7 ps top, +11.7 ps flat
     - +6.0 ps partition, +9.0 ps top, +6.0 ps flat
   * - workload power
     - 27.3 mW partition, 125.9 mW top
     - 25.7 mW partition, 119.5 mW top
   * - static IR drop
     - 0.15% partition, 1.20% top
     - 0.15% partition, 1.58% top

``frame_cycles`` stays 14,859 and the pivot loop 14 cycles.

Checks
------

::

  SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  partition  hold-buffer area < 10% of cell area, spare cells apart  1.8% (1767 buffers, 138.5 um2)  pass
  top        hold-buffer area < 10% of cell area, spare cells apart  4.7% (923 buffers, 73.0 um2)    pass
  top        utilization of the die 52% within 3 points, spare cells apart  51.7% (4368 + 4 x 11056 um2 over 94048 um2; 52.0% with them)  pass
  all 12 targets met
  scan_shift    FF  setup      0.0  hold      6.0  boundary setup   4533.0  hold     18.3  rst_n hold     47.8

Scan shift through all 20 chains (1,721 to 1,723 flip-flops, the spare
flip-flops in none), MBIST clean and with a planted fault, the TAP and its
power-up check and both four-state checks passed on the final netlists
(``netlist_simulations.txt``). Flat timing passed in all four modes at SS
and FF (``flat_timing.txt``), with the hold of ``rst_n`` into the partitions
timed in both scan modes.

The mutant draws passed: the partition's caught 27 of 30 and 20 of 20, with
the three survivors proved equivalent, and the top's 26 of 30 and 20 of 20.
The top's draw has one new survivor, ``eq_cholesky`` line 211, answered in
the verification document by argument only.

Open
----

The top's global route ends with 3 cells one track over the router's
adjusted capacity, 2 of them in the central channel at x = 167 um, where the
south-east partition's input pins meet it (``signoff/pending``). No trial
was made against it in this release. The worst hold at FF is +6.0 ps, inside
the partition, alone and flat alike.
