eq_partition 1: first layout of the real RTL
============================================

The partition was synthesized from the RTL and laid out at 54% of its
synthesized area, with the band memories at the north of each long edge,
the sample banks at the south and every port on the south edge.

Synthesis gave 51,847 cells and 11,586 registers, about twice the
requirements' estimate, in 11,203 um2 with the four memories. Its estimate
with ideal clocks put the worst path in a lane's first multiply stage, at
-292 ps before repair.

The first routed layout failed the sign-off clocks check: six register clock
pins had a slew of 61.7 ps at the typical corner, over the 60 ps limit. They
sat on a leaf of the tree that also carried a memory's clock pin, whose
capacitance slowed the edge. A sample bank was also hung on a leaf behind a
clock gate. Each memory now gets its own buffer off the ungated register
tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - After the memory buffers
   * - Worst clock-pin slew, typical
     - 61.7 ps
     - 27 ps
   * - Setup slack, func, slow
     - not recorded
     - +27.2 ps
   * - Hold slack, fast
     - not recorded
     - +6.75 ps
   * - Router violations
     - 0
     - 0

The global route ended with an overflow on 60 gcell edges, all with free
tracks left, and the router cleared it. The flow's report gave LVT 9.0%, RVT
87.0% and SLVT 4.0% of the cells, and hold buffers 3.1% of the cell area.
Utilization of the routed partition was 63%, above the specification's 54%,
which run 2 corrects.

A whole sign-off run on this layout passed every check except those that
build the bench, which failed because the partition's configuration did not
name the top's reorder memory model, and record, which had no row yet.
