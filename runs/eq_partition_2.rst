eq_partition 2: outline for 54% after growth
============================================

Run 1 sized the partition at 54% of its synthesized area, and the routed
partition came out at 63%. Scan flip-flops, the clock tree and repair added
22% to the cell area (7,763 um2 synthesized, 9,501 um2 routed, memories
apart). The specification's 54% counts that growth, so the outline is now
set at 46% of the synthesized area, and the floorplan check holds the
placed partition to 54% within 3 points. The memories also got halos of
2 um, which the floorplan check asks for, besides the soft keep-outs on
their pin sides.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Die
     - 119.1 x 178.1 um
     - 128.9 x 192.8 um
   * - Utilization, routed
     - 63%
     - 53%
   * - Setup slack, slow, flow's report
     - +15.4 ps
     - +19.4 ps
   * - SLVT share of cells
     - 4.0%
     - 5.1%
   * - Hold buffers, share of cell area
     - 3.1%
     - 2.9%
   * - Router violations
     - 0
     - 0
