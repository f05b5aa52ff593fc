eq_top 10: south ports below the east column, kept
==================================================

No placement region was used. The south ports stand on M7 below the east
column, except the west column's ten scan outputs, which stand below it next
to the lockup latches beside those partitions' pins, so that no port's net
crosses the cut at the vertical channel. The placer then put the ring node,
the TAP and the MBIST controller in the central channel just east of the
crossing (x = 92 to 259 um, most of them at 145 to 210 um). The resizer found 81 slew violations and
inserted 97 buffers, against 1,172 in eq_top 8.

Four faults were found and mended in turn, each at global route:

- The resizer buffered each port's net along a straight line over the
  south row, and legalizing moved those buffers into the east region, which
  the net can reach only through the central channel. The cell that a port
  meets is now put into the channel straight above its pin after global
  placement, and the port's net is left alone by later repairs.
- ``ring_clk`` and ``jtag_tck`` had their root buffers put beside their
  pins and then moved into the east region's south corner. The three clocks
  now enter at the foot of the vertical channel and run up it.
- A port whose pin lay one global-route cell east or west of its cell
  needed a step on a layer that runs east and west, which the partitions
  block. Before global routing each pin moves onto a free track in the middle
  of its cell's column.
- Where a strap covered that column, the step stayed. The south row now
  stands one row pair (0.54 um) above the south edge, in a strip without
  rows, where such steps route.

.. list-table::
   :header-rows: 1

   * - Step
     - Global-route overflow
     - Tightest cell
   * - ports below the east column
     - 26 tracks, all at port pins
     - 98%, east strip
   * - port cells into the channel
     - 186 tracks, on ``ring_clk`` and ``jtag_tck``
     - 100%, channel
   * - clocks up the vertical channel
     - 15 tracks
     - 99%, east strip
   * - pins under their cells
     - 6 tracks
     - 97%, east strip
   * - south strip of 0.54 um
     - 7 tracks, 0 edges short of free tracks; 4 after repair
     - 98%, east strip

The kept layout was placed and routed again from its floorplan with the
committed flow and gave the same figures. Its global route ends with four cells one track over
the router's adjusted capacity, three in the central channel near
x = 178 to 184 um and one in the east strip beside the second memory, and
no cell with more wires than free tracks (``eq_top_10_congestion.png``).
Detailed routing finished with no violations (``eq_top_10_final.png``, from
``make picture-eq_top``).

::

  [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
  [INFO GRT-9011] Tightest area (258.8, 132.2) (261.1, 134.5) um: 98% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO DRT-0199]   Number of violations = 0.

At global route the flow's constraints gave setup +25.9 ps and hold
+14.9 ps. The router's estimate put two south ports over the 320 ps slew
limit (``scan_in[12]`` 411 ps, ``scan_in[6]`` 333 ps); once routed and
extracted the worst south port is ``scan_out[18]`` at 209 ps, and no port
needed a route up the vertical channel for slew.

The bump array centred on the die put the VDD columns at 18.5 to 243.5 um,
west of the memories, and static IR failed on VDD at 2.74%. Anchored so that
every column lies nearest a strap of its own rail (VDD 18.5 to 268.5 um, VSS
6 to 256 um) both rails keep six columns and the drop is 1.67%.
That figure came from a run of the ir check alone, which counted only the
top's own 16.9 mW and not the partitions' power. With the whole workload
power (125.9 mW) the same grid read 2.16% (eq_top 12).

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 7
     - eq_top 10
   * - die
     - 289.17 x 397.44 um, 114,928 um2
     - 276.70 x 394.74 um, 109,223 um2 (goal 110,100)
   * - channels (central, vertical, east region)
     - 11.80, 11.83, 19.53 um
     - 11.88, 2.26, 19.56 um as built
   * - utilization of the die, routed
     - 48.9%
     - 51.5% (4,500 + 4 x 12,948 um2)
   * - top's own density outside the partitions
     - 28.8%
     - 38.2%
   * - aspect
     - 1.374
     - 1.427
   * - global-route overflow
     - 0
     - 4 cells one track over, after repair
   * - setup, func SS
     - +91.6 ps
     - +56.2 ps
   * - hold, FF
     - +14.2 ps
     - +9.7 ps
   * - clock skew, clock-pin slew TT
     - 41 ps, 32.7 ps
     - 29 ps, 25.5 ps
   * - worst slew, SS
     - not recorded
     - 275 ps (at most 320)
   * - static drop, VDD and VSS
     - 1.82%
     - 1.67% and 1.52% (at most 1.9%)
   * - hold-buffer area
     - 5.7%
     - 7.9%

Sign-off was run with ``--only slack,electrical,ir,clocks``: slack,
electrical and clocks passed, ir failed with the centred bumps and passed
with the anchored ones in a run of ir alone on the same layout. The scan
shift setup of 0 ps is the latch-to-latch hop between a ``ring_clk`` and a
``clk`` lockup latch, as in eq_top 7. The floorplan check and the targets
report pass. DRC, LVS, the whole sign-off, flat timing and the final-netlist
simulations were not run on this layout. The partitions snap to a 0.048 um
grid, so the vertical channel is 2.26 um and the east region 19.56 um, 0.04 um
short of its setting and 0.03 um wider than in eq_top 7.
