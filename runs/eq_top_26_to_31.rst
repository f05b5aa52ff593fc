eq_top 26 to 31: the gated base
================================

These trial builds laid out both levels from the RTL at revision B with the
memories' clock gates, each from the state before it with the changes named
below. Each went through the layout flow and the top's ECO in a build folder
of its own. The power and timing figures come from ``signoff run --only``
runs on the same layouts (timing, clocks, sdc and power), whose top figure
leaves the partitions out. Hold buffers are the repair's, counted by name
after the tree stage and after global routing. No whole sign-off ran on any
of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Partition power
     - Top's own power
     - Hold buffers, partition
     - Hold buffers, top
     - Decided
   * - eq_top 26
     - each memory's gate and buffer fed from the net that feeds the
       nearest register leaf
     - not run
     - not run
     - 1,143 and 941 (887 and 880 in release 1.2)
     - 773 and 622 (693 and 133)
     - the gate's stage put the memories 43 to 45 ps after the registers
       that feed them at FF, against 28 to 30 ps, and with the gates on the
       net the tree builder made the top's tree a level deeper with twice
       the leaves
   * - eq_top 27
     - gates off the clock net until the tree stands, and fed from two
       levels above the leaves
     - 18.08 mW
     - 8.30 mW
     - 976 and 843
     - 670 and 245
     - kept: both levels pass timing, clocks and power
   * - eq_top 28
     - clock gates on seldom-loaded banks of both levels; every pin placed
       as release 1.2's hand-off has it
     - 17.88 mW
     - 6.97 mW
     - 1,346 and 873
     - 788 and 966 (1,871 in all, 10.1% of the top's cell area)
     - the partition's gates kept (0.20 mW a partition); the top's dropped,
       since they took its hold buffers over the specification's 10%; the
       partition's inputs missed hold by 18.4 ps in scan capture and MBIST
       at FF, which the next runs answer
   * - eq_top 29
     - every clock gate other than the memories' moved up the tree while
       that brought its registers nearer the mean arrival
     - as eq_top 28
     - not run
     - as eq_top 28 (no gate moved)
     - 1,766 and 905 (15.0%)
     - dropped, with the top's gates
   * - eq_top 30
     - no gates on the top's banks; cells kept off the M5 strap columns in
       the central channel (``overflow_third_attempt.rst``)
     - not run
     - not run
     - as eq_top 28
     - 532 and 472
     - kept; the global route ended with 1 cell one track over, in the
       central channel at (163.6, 180.7) um
   * - eq_top 31
     - the partition's input hold budget of -45 ps and 52 ps of input repair
       (``boundary_r6.rst``)
     - not run
     - 8.32 mW
     - 1,232 and 979
     - 205 and 414
     - kept; the top missed setup by 0.7 ps at SS on ``m_axis_sym_tready``
       into ``m_axis_sym_tdata[15]``, where the router's extraction read
       +0.3 ps, so the top's ECO now keeps 5 ps of setup

The memories' share is the clock-pin charge of their Liberty views, 1.345 pJ
on each edge whatever ``ce_in`` is: the partition's memories fell from
16.57 mW in release 1.2 (7.40 mW of it the specification's allowance) to
9.08 mW in eq_top 27.

In eq_top 26 the memory gates were fed from the net that feeds the nearest
register leaf, where release 1.2 fed each memory's buffer. The gate added a
stage, so each memory was clocked about 15 ps later than before, and hold
repair added 317 buffers to the partition, most on the memories' inputs.
Feeding the gate from two buffer levels above the leaves
(``MEMORY_CLOCK_LEVELS``) let the gate's stage take the place of a level of
the tree. At the top the gates' clock pins on the net made the tree builder
build five levels with 172 buffers and 60 ps more insertion; taking them off
the net until the tree stands gave four levels again.

The gates on the top's banks (the path-list input and the four partition
stages of the broadcast, the reorder buffer's even symbols, write data and
read FIFO entries, and the status snapshot) saved 1.33 mW of the top's own
power, and the hold buffers themselves drew 4 uW. The tree builder clocked
each of those gates from a leaf with a level of buffers behind it, so their
registers came 20 to 37 ps after the others, and the scan chain's hops into
them and their short paths from the ports and into the ring registers all
needed hold repair. Moving the gates up the tree brought them within 14 ps of
the mean, but then the hops out of them needed the repair, and the top's hold
buffers reached 15% of its cell area. The partition's tree balanced its
gates within 9 ps, so none moved there.

Release 1.2's hand-off fixes the pins, so from eq_top 28 every pin is drawn
from the listing of release 1.2's LEF, and the top moves each south port's
cell under its port instead of moving the port. ``make compare-lef`` found
both levels' outlines and pins equal to release 1.2's on eq_top 28 and 31.

.. image:: eq_top_31_final.png
   :width: 300

The layouts of eq_top 29 and 30 are in ``eq_top_29_final.png`` and
``eq_top_30_final.png``.
