eq_top 9: test logic in the west half of the channel
====================================================

The outline, widths and pins were those of eq_top 8, and the region of the
ring, TAP and MBIST cells was moved to the central channel over the west
column (x = 1.08 to 126.36 um), so that the western partitions' test and
ring nets would stay west of the vertical channel.

It failed worse, for the same reason: the region took the west half of the
channel from the distributor and the broadcast, whose cells moved to the
east region, and 1,203 slew violations gave 2,382 buffers on 1,741 nets.
The overflow fills the channel from x = 55 um to the east region and spills
over the partitions near the crossing (``eq_top_9_congestion.png``).

::

  [INFO RSZ-0038] Inserted 2382 buffers in 1741 nets.
  [INFO GRT-9038] Overflow: 233379 tracks on 170254 gcell edges, 143820 edges short of tracks.
  [INFO GRT-9011] Tightest area (130.0, 202.9) (132.2, 205.2) um: 1269% of what detailed routing can fill; 20.9% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 8
     - eq_top 9
   * - region of the test logic
     - x = 88.5 to 168.5 um
     - x = 1.08 to 126.36 um
   * - buffers from the resizer
     - 1,172
     - 2,382
   * - global-route overflow
     - 123,476 tracks
     - 233,379 tracks
   * - router's wire length
     - 517,614 um
     - 740,233 um

Die, channels, utilization and aspect are those of eq_top 8. Timing and IR
were not run. A placement region in a channel this narrow excludes too much,
so the next attempt leaves the placer free and moves the ports instead.
