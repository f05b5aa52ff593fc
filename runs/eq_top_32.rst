eq_top 32: first sign-off of the gated base
============================================

``make signoff THREADS=4 TOP_THREADS=4`` from an empty ``build/`` at commit
0fe3683 rebuilt both levels with the memories' clock gates, the partition's
gated banks, the fixed pins, the strap keep-outs and the partition's input
hold budget of -45 ps, and gave SIGNOFF PASS at both levels with every
project check passing, in 49 minutes 38 seconds.

::

    SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    total  17.87 mW on the run test=workload, mode func, corner TT   (partition)
    total  79.78 mW on the run test=workload, mode func, corner TT   (top with its partitions)

Two of the project's own tables then read short of what the plan asks, so
the release runs were stopped and the top was built again as eq_top 33:

.. list-table::
   :header-rows: 1

   * - Table
     - eq_top 32
     - Change for eq_top 33
   * - ``make boundary-hold``, top with the views, into the partitions
     - gap of 8.2 ps at ``u_partition3/smp_data[8]`` (157.88 ps with the
       views against 149.66 ps flat), against the 7 ps margin
     - ``TOP_PARTITION_HOLD_MARGIN`` 10 ps
   * - ``make clock-insertion``, reorder memories at FF
     - 15.1 to 25.0 ps before the registers that launch into them, since
       the top's tree has four levels and the gate was fed two above its
       leaves
     - ``MEMORY_CLOCK_LEVELS`` 1 at the top, the leaves' feed

The partition's memories were within 5.7 ps of their launching registers at
FF and 8.4 ps at SS. The sign-off's figures, the power table
(``power_eq_top_32.txt``) and the rest of the project checks were kept for
this record. The release runs did not finish.
