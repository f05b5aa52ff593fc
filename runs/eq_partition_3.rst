eq_partition 3: die on the grid at 54%
======================================

Run 2 took its outline from 46% of the synthesized area, with the growth
factor of run 1. Measured over the die, as the specification counts it, run
2 routed at 52.1% (sign-off's own figure, over the core, reads 53.1%). The
die is now given directly instead: 2,360 sites by 708 rows, 127.44 x
191.16 um, 1.5:1 and 24,361 um2, under the specification's 24,440 um2 goal.
The core stands 0.54 um inside each edge. Synthesis was reused, and the
macros, pins, clock tree settings and layers are those of run 2.

The first layout at this outline, with the hold margin of run 2 (8 ps),
passed the placement, electrical, slack, ir, clocks and goals checks but read
hold +1.2 ps at FF on the input ports, where run 2 had +6.5 ps. The global
route's estimate put the worst of them at +13.2 ps, so repair left them
alone, and the final extraction took 10.5 ps off that path. The port and
input-buffer wires had been estimated 23 to 39% heavier than extracted, so
the data path came out 8.9 ps faster, and the two clock arrivals moved 1.5 ps
apart.

::

  path_data[27] (input)   path_data_q[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   13.18   global route, fast
  path_data[27] (input)   path_data_q[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)    2.69   final SPEF, fast
  hold_slack_ns=0.001167                                                          sign-off, FF

Repair now keeps 20 ps of hold in hand. It inserted 6,598 hold buffers after
the clock tree and 808 after the global route (2,159 and 1,153 at 8 ps). The
hold-buffer area rose to 6.0% of the cell area, and the routed partition
holds 13,279 um2 of cells and macros, 54.5% of the die. The worst hold at FF
is an input port again, now at +10.1 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3, hold margin 8 ps
     - Run 3
   * - Die
     - 128.91 x 192.82 um, 24,856 um2
     - 127.44 x 191.16 um, 24,361 um2
     - 127.44 x 191.16 um, 24,361 um2
   * - Cells and macros
     - 12,938 um2
     - 12,948 um2
     - 13,279 um2
   * - Utilization over the die
     - 52.1%
     - 53.1%
     - 54.5%
   * - Standard cells (taps and fill apart)
     - 60,910
     - 60,650
     - 64,744
   * - Hold-buffer area
     - 2.9%
     - 2.6%
     - 6.0%
   * - SLVT share of cells
     - 5.1%
     - 5.1%
     - 4.4%
   * - Setup slack, SS
     - +24.2 ps
     - +55.0 ps
     - +28.6 ps
   * - Hold slack, SS
     - +20.6 ps
     - +21.2 ps
     - +41.3 ps
   * - Hold slack, FF
     - +6.5 ps
     - +1.2 ps
     - +10.1 ps
   * - Global route, after repair
     - 2 edges over by 2 tracks
     - 1 edge over by 1 track
     - 1 edge over by 1 track
   * - Router violations
     - 0
     - 0
     - 0
   * - Static drop
     - 0.149%
     - 0.149%
     - 0.149%
   * - Clock skew
     - 27.2 ps
     - 29.3 ps
     - 29.7 ps

Slacks are sign-off's, worst over the four modes. Every edge left over after
the global route had free tracks, and the detailed route ended with none.
The static drop is the same in all three because its worst point lies in the
west sample bank, whose power is fixed. Utilization, cell counts, SLVT share
and hold-buffer area are from the floorplan check and the targets report.

On the final layout the sign-off checks placement, electrical, slack, ir,
clocks, goals, drc, grid, routing and macros passed, in three partial runs
(``eq_partition_3_signoff.txt``). The drc deck ran on 52 of the die's 260
windows. On the placed layout the early sign-off run (placement, exceptions,
constrained and sdc) and the placed-design check passed. The floorplan check
passed every item, and the targets report gave the partition's rows below.

::

  PASS  utilization: 54.5% of the area outside the partitions, target 54% within 3 points
  partition  hold-buffer area < 10% of cell area  6.0%                        pass
  partition  utilization 54% within 3 points      54.5%                       pass
  partition  aspect 1.5:1 within 1%               1.500 (127.44 x 191.16 um)  pass

The band memories' north edges stand 0.036 um above the top row, inside the
die, where the macro placement snapped them, and the macros check passed.

Not run on this layout: a whole sign-off run (among others lvs, equiv, rtl,
gatesim and power), the equivalence check of the placed netlist, and flat
timing with the top. The top has not yet been laid out around the new
abstract, so the targets report's top rows had no layout to read and failed
as missing.
