eq_top 8: test logic in a region at the crossing
================================================

The top was laid out around the partition of 127.44 x 191.16 um with the
widths of the floorplan revision: central channel 11.88 um, vertical channel
2.214 um (the two halos) and east region 19.6 um, which gives 276.70 x
394.20 um (109,074 um2, aspect 1.425). The ring, TAP, scan and reset ports
stood on M7 along the whole south edge, the ring and TAP ports below the
crossing, and the 905 cells of the ring node, ring registers, TAP and MBIST
controller were held in a placement region of the central channel from
x = 88.5 to 168.5 um.

The global route failed by far. The region keeps every other cell out of
it, so the distributor, the path-list broadcast and their buffers were
pushed into the east half of the channel and the east region, away from the
west pins and the western partitions. The resizer then inserted 1,172
buffers on 677 nets, and the router's total wire length doubled.

::

  [INFO RSZ-0038] Inserted 1172 buffers in 677 nets.
  [INFO GRT-9038] Overflow: 123476 tracks on 103403 gcell edges, 88196 edges short of tracks.
  [INFO GRT-9011] Tightest area (167.6, 202.9) (169.9, 205.2) um: 553% of what detailed routing can fill; 14.8% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 7
     - eq_top 8
   * - die
     - 289.17 x 397.44 um, 114,928 um2
     - 276.70 x 394.20 um, 109,074 um2
   * - channels (central, vertical, east)
     - 11.80, 11.83, 19.53 um
     - 11.88, 2.26, 19.56 um as built
   * - utilization of the die
     - 48.9% (routed)
     - 51.2% (synthesized content)
   * - aspect
     - 1.374
     - 1.425
   * - global-route overflow
     - 0
     - 123,476 tracks
   * - router's wire length
     - not kept
     - 517,614 um

Timing and IR were not run, since the layout stopped at global route. The
picture (``eq_top_8_congestion.png``) draws this run's overflowing cells
over the macros of eq_top 9, which has the same floorplan; this run's own
layout was not kept. The scripts of this attempt were not committed; the
region was taken out of the flow after eq_top 9.
