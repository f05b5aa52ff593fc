eq_top 3: channels and global routing
=====================================

The outline follows *Richterite-EQ specification*, Levels and floorplan: the
top's cells and memories at 52% of the die less the partitions' footprints.
With the real areas (1,209 um2 of cells, 2,809 um2 of memories, four
partitions of 119.06 x 178.05 um) that would need a channel of 0.98 um, so the
channel stands at its floor and the utilization falls below the
specification's figure.

The first global route at 6.48 um channels overflowed on 13% of the die. The
picture showed the channels nearly empty and every top cell packed into the
east region between the memories. The stock macro step had put soft blockages
of its default halo, 7.8 um, around every macro, which closed the channels to
the placer. With the halo set to the 1.08 um of the floorplan the channels
fill with the broadcast registers and buffers next to the partitions' pins.

With the blockages gone, 6.48 um channels still overflowed: the router found
1,078 nets to take through the central channel past the eastern partitions on
544 tracks. Channels of 11.88 um, the widest whole number of row pairs under
the specification's 12 um, routed with nothing over capacity.

.. list-table::
   :header-rows: 1

   * - Channel
     - Macro blockages
     - Die (um)
     - Global route
   * - 6.48 um
     - 7.8 um
     - 264.6 x 362.9
     - 13% of the die over capacity, 367% at the central channel's east mouth
   * - 11.88 um
     - 7.8 um
     - 270.0 x 368.3
     - 3.9% over, 251% beside the memories
   * - 6.48 um
     - 1.08 um
     - 264.6 x 362.9
     - 9.8% over, 350% where the channels cross
   * - 11.88 um
     - 1.08 um
     - 270.0 x 368.3
     - none over, 8.3% of the tracks used, worst spot 95%

The floorplan check on the placed top::

    FAIL  utilization: 29.3% of the area outside the partitions, target 52% within 3 points
    PASS  pin edges: every port on its edge
    PASS  chain lengths: 2421 to 2422 flip-flops with the partitions' chains, 0.0% below the longest, at most 5%

The utilization stays below the specification's 52%: at the 6 um channel floor
it would be 36%, and no outline with channels of 6 to 12 um and a 20 um east
region reaches it with these areas.
