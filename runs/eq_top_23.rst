eq_top 23: release 1.1 rebuilt as the frozen base
=================================================

``make signoff THREADS=4 TOP_THREADS=4`` from an empty ``build/`` at commit
ebf6881, the commit of release 1.1's last records, rebuilt both levels to
GDS and gave SIGNOFF PASS at both, 28 of 28 checks at the partition and 29
of 29 at the top, with every project check passing. Its figures equal those
of eq_top 22 (commit c12e48f): the generated tables differed from the
committed ones only in their run labels.

Its final DEFs of both levels are the frozen base of revision B, and their
checksums stand in ``flow/common/base_layouts.sha256``. The top was rebuilt
once more from its floorplan in a second checkout, at revision 1 of the new
RTL, and gave the same final DEF byte for byte, as did the base of
eq_top 24 and eq_top 25 from empty builds.

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 22
     - eq_top 23
   * - setup at SS, func
     - +33.9 ps partition, +72.1 ps top
     - +33.9 ps partition, +72.1 ps top
   * - hold at FF
     - +6.0 ps partition, +9.0 ps top
     - +6.0 ps partition, +9.0 ps top
   * - workload power
     - 25.7 mW partition, 119.5 mW top
     - 25.7 mW partition, 119.5 mW top
   * - static IR drop
     - 0.15% partition, 1.58% top
     - 0.15% partition, 1.58% top

Boundary hold on the base
-------------------------

``make boundary-hold`` on these layouts (``boundary_hold.txt``) read these
largest gaps at FF, the level's own hold slack less flat timing's on the same
pin:

.. list-table::
   :header-rows: 1

   * - Boundary
     - Gap
     - Margin in the layout flow
     - Pin (level against flat)
   * - the partition's inputs, partition alone
     - 28.2 ps
     - 14 ps
     - ``u_partition0/smp_data[30]`` (46.5 against 18.3 ps)
   * - into the partitions, top with views
     - 4.4 ps
     - 7 ps
     - ``u_partition2/bist_address[7]`` (28.9 against 24.5 ps)
   * - out of the partitions, top with views
     - 2.8 ps
     - 7 ps
     - ``u_partition1/stat_clamps[11]`` (209.3 against 206.5 ps)

The margin at the partition's inputs is 14.2 ps short of the gap on these
layouts. Flat timing covers it, with a boundary hold of +18.3 ps at FF and a
worst flat hold of +6.0 ps. The base is frozen, so a new margin waits for
the next base.
