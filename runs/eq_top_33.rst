eq_top 33: release 1.3
======================

``make signoff THREADS=4 TOP_THREADS=4`` from an empty ``build/`` at commit
7fadb9b built both levels from the RTL at revision B with the memories'
clock gates and the partition's three gated banks, and gave SIGNOFF PASS at
both levels with every project check passing, in 45 minutes 38 seconds.
``signoff run --release`` then passed at both levels on the same layouts
(``eq_top_33_release.txt``, ``eq_top_33_partition_release.txt``). The
partition is the same as in eq_top 32; the top changed in two settings
(``eq_top_32.rst``).

::

    SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    total  17.87 mW on the run test=workload, mode func, corner TT   (partition)
    total  79.78 mW on the run test=workload, mode func, corner TT   (top with its partitions)
    lef pins: eq_partition has the outline and 190 pins of flow/common/handoff_lef_1.2/eq_partition.txt
    lef pins: eq_top has the outline and 209 pins of flow/common/handoff_lef_1.2/eq_top.txt

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (eq_top 25)
     - eq_top 33
   * - workload power, partition
     - 25.65 mW
     - 17.87 mW
   * - workload power, top with its partitions
     - 119.39 mW
     - 79.78 mW
   * - the partition's memories, allowance and Liberty
     - 7.40 + 9.17 mW
     - 7.40 + 1.68 mW
   * - the top's memories, allowance and Liberty
     - 4.80 + 9.13 mW
     - 4.80 + 0.66 mW
   * - worst setup at SS, partition, top, flat
     - +33.9, +72.2, +33.7 ps
     - +35.0, +42.7, +34.6 ps
   * - worst hold at FF, partition, top, flat
     - +6.0, +9.0, +6.0 ps
     - +6.5, +9.6, +6.5 ps
   * - boundary hold gap, top with views, in and out
     - 4.4 and 2.8 ps (eq_top 23)
     - 8.6 and 2.5 ps, against 10 ps
   * - hold buffers, partition and top
     - 1.8% and 4.7% of cell area
     - 2.3% (2,196) and 6.2% (1,220)
   * - static IR drop, partition and top
     - 0.15% and 1.58%
     - 0.09% and 0.91%

The top's hold buffers rose from 619 in eq_top 32 to 1,220, from the larger
repair margin on the partitions' boundary and the later memory clocks. The
global route of the top ends with 3 cells one track over, all in the east
strip beside the memories at x = 238.8 to 240.5 um, and none in the central
channel. The power table is ``power_eq_top_33.txt``, the boundary table
``boundary_hold.txt``, the clock table ``clock_insertion.txt``, flat timing
``flat_timing.txt`` and the final-netlist simulations
``netlist_simulations.txt``.

.. image:: eq_top_33_final.png
   :width: 300

.. image:: eq_partition_33_final.png
   :width: 200
