eq_top 4: scan ports beside the south partitions
================================================

Once ``scan_in`` paths were timed again, global routing failed with a single
net over capacity on 209 cells of the routing grid: ``scan_out[14]``, sent
straight across ``u_partition3`` at y = 25 um, where no horizontal track is
free. The scan ports stood on the south edge of the east region, and the
southern partitions reach the die's south edge, so a route from a partition's
chain end to those ports had only the central channel and the east region, some
500 um, to go around.

The scan ports now stand with the clocks, resets, ring and test ports at the
south end of the vertical channel, between the southern partitions.

.. list-table::
   :header-rows: 1

   * - Global route
     - Before
     - After
   * - Grid cells over capacity
     - 209, all on ``scan_out[14]``
     - none
   * - Worst spot
     - 98% at (117.4, 180.1) um
     - 95% at (250.8, 202.9) um
   * - Detailed route
     - not run
     - 0 violations
