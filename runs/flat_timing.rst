Flat timing across the levels
=============================

Both levels' final netlists were timed flat with their parasitics, each
partition copy at its own path, in every mode at SS and FF. The earlier run
missed hold by 6.1 ps at FF on the MBIST address paths from the top into
partition 3, which each level passed alone. That miss came from the timer,
not from the layout. The real worst flat hold, +6.4 ps at FF on the MBIST
enable, lay on a path that the top never timed, because the partition's
views had no arcs on that pin.

Cause
-----

OpenSTA reads each level's SPEF as a separate network. On the 632 nets that
cross a partition's pin it kept only the top's part of the net and dropped
the partition's, so each crossing driver saw 1.9 fF where the routed net
has 9.0 fF (1.93 fF of top wire, 6.66 fF of partition wire and the input
buffer's pin). The router's timer joins the two parts at the pin. On the
failing path the terms are:

.. list-table::
   :header-rows: 1

   * - Term, u_mbist address bit 25 to u_partition3 bist_address_q[1], func FF
     - OpenSTA
     - Router's timer
     - Difference
   * - top inverter and wire to the partition's input buffer
     - 7.0 ps
     - 25.7 ps
     - +18.7 ps
   * - partition input buffer (input slew 11.8 against 55.1 ps)
     - 14.1 ps
     - 23.4 ps
     - +9.3 ps
   * - two hold buffers
     - 23.3 ps
     - 23.8 ps
     - +0.5 ps
   * - required time (capture clock 289.0 against 289.6 ps)
     - 299.0 ps
     - 299.6 ps
     - -0.6 ps
   * - slack
     - -6.1 ps
     - +21.8 ps
     - +27.9 ps

The top, timed through the partition's fast view, gives the same path
+24.1 ps. Of the 2.3 ps between view and flat, 3.2 ps is in the view's hold
constraint at the pin (126.7 ps, read at slews of 53.7 ps on the data and
10.8 ps on the clock), against 129.8 ps for the flat clock path, hold time
and data path inside the partition. The other 0.9 ps comes back because the
view lumps the partition's wire into a 7.57 fF pin load. Over every input
pin of the four copies whose flat hold is under 100 ps, the view reads at
most 2.7 ps (FF) and 3.2 ps (SS) more hold slack than flat timing. The
largest gaps, 6.3 ps (FF) and 9.9 ps (SS), are on scan_in paths with over
670 ps of hold slack. On the outputs, the fast view's clock-to-output of
sym_valid in partition 3 (229.5 ps early, 264.2 ps late) reaches the top's
next gate 3.2 and 3.8 ps later than flat timing, and over all output pins
the view reads at most 4.9 ps more hold slack, on paths with at least 86 ps
of flat hold. The top's hold margin of 15 ps covers these gaps, so the
margin stays as it is.

The views were written from the partition's functional constraints, which
hold bist_enable, scan_en and scan_mode by case analysis. The written
Liberty had no timing group on those three pins, so the top timed nothing
into them in any mode. The path from u_mbist into bist_enable_q of partition
3 is live in every mode, and was the flat worst hold at FF:

::

  u_partition3/bist_enable_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  298.47  304.90    6.44 (MET)
  u_partition1/bist_enable_q$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  298.66  306.91    8.24 (MET)

The views do hold one corner each and no driving cell: clock-to-output of
sym_valid is 233 ps in the fast view and 434 ps in the slow one. They also
carry the partition's derates. Without the 5% late derate on the 170 ps
clock path inside the partition and the early one on its data path, the
view's constraint would fall about 10 ps short of flat timing, not 3.2 ps.

Fix
---

Flat timing now runs in the router's timer, and fails on any net whose
parasitics are joined in part. Its boundary figures come from the leaf pins
on each port's net inside a partition, since the timer passes no path
through a module's pin. The partition's views are written from its layout
constraints, which hold no test control. They gain hold and setup groups on
bist_enable, scan_en and scan_mode, and every other arc is unchanged. The
top's new ECO stage then repaired on the corrected views and the routed
parasitics:

.. list-table::
   :header-rows: 1

   * - Top, layout constraints, extracted
     - Before the ECO
     - After the ECO
   * - setup, slow
     - +86.4 ps
     - +86.0 ps
   * - hold, slow
     - +39.4 ps
     - +53.9 ps
   * - setup, fast
     - +225.4 ps
     - +225.6 ps
   * - hold, fast
     - +8.7 ps (u_partition3/bist_enable)
     - +17.9 ps

The repair found 3 endpoints under the 15 ps margin. It then went on to
scan inputs of u_reorder and u_mbist registers that stood a fraction of a
picosecond under the margin, and ended with 440 hold buffers and 278
resized cells. Only new and resized cells moved, and 1,374
nets were routed again. The router left no violations, its check of the
filled layout found none and no wiring fault, and every signal net has wire.
The ECO, the second finish and the GDS merge took 25 s together, 13 s of
it in the merge. On the ECO'd top with the new views, sign-off's timing
group passed (hold +17.8 ps, setup 0 ps on the shift-mode lockup latch), and
so did its placement, routing, equivalence, LVS and DRC checks, run one
group at a time:

::

  PASS  slack        90 of 90 items passed, 173 s
  PASS  routing      6 of 6 items passed, 84 s
  PASS  equiv        6 of 6 items passed, 84 s
  PASS  lvs          7 of 7 items passed, 517 s
  PASS  drc          3 of 3 items passed, 4789 s

Results
-------

The table gives the worst slack over all paths and over the paths that
cross a partition's pin, from sign-off's extraction of both levels.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - OpenSTA, hold
     - Before the ECO, hold (boundary)
     - After the ECO, hold (boundary)
     - Setup, before and after
   * - func SS
     - +32.0 ps
     - +32.0 (+67.6) ps
     - +32.0 (+113.8) ps
     - +23.9, +23.9 ps
   * - func FF
     - -6.1 ps
     - +6.4 (+6.4) ps
     - +7.8 (+28.3) ps
     - +377.1, +377.1 ps
   * - scan_shift SS
     - +32.0 ps
     - +32.0 (+67.6) ps
     - +32.0 (+113.8) ps
     - 0, 0 ps
   * - scan_shift FF
     - -6.1 ps
     - +6.4 (+6.4) ps
     - +7.8 (+28.3) ps
     - 0, 0 ps
   * - scan_capture SS
     - not run
     - +32.0 (+67.6) ps
     - +32.0 (+113.8) ps
     - +23.9, +23.9 ps
   * - scan_capture FF
     - not run
     - +6.4 (+6.4) ps
     - +7.8 (+28.3) ps
     - +377.1, +377.1 ps
   * - mbist SS
     - not run
     - +32.0 (+67.6) ps
     - +32.0 (+113.8) ps
     - +23.9, +23.9 ps
   * - mbist FF
     - not run
     - +6.4 (+6.4) ps
     - +7.8 (+28.3) ps
     - +377.1, +377.1 ps

After the ECO the worst flat hold, +7.8 ps at FF, is inside the partitions
(scan inputs of g_bank_list path registers), where the partition alone
reads +6.5 ps. The setup of 0 ps in scan_shift is time borrowed by the clk
lockup latch from the ring_clk one. With the flow's own extraction of the
top, the boundary hold at FF went from +7.5 to +31.5 ps.

Unconstrained endpoints
-----------------------

Every run lists 20 unconstrained endpoints, the scan inputs of the first
flip-flop of each of the top's 20 chains. They are fed from scan_in alone,
whose paths the run cuts with the other ports. The run now classes each
unconstrained endpoint by its startpoints and fails on any that is not fed
from input ports alone. OpenSTA had listed 37,836 in scan_shift, 37,816 of
them inside the partitions (34,172 scan inputs and 3,644 data inputs of
path registers). The router's timer times all of these.

The ports stay cut. Port budgets count from the mean clock arrival at the
top's own registers, and the flat netlist adds the partitions' registers,
clocked about 94 ps after the top's, to that mean. Timed flat without the
cut, the m_axis_sym_tdata outputs missed hold by up to 34.9 ps at FF where
the top's sign-off meets them. The port paths that cross a partition's pin
(rst_n into the reset synchronizers, the partitions' lockup latches to
scan_out) had at least +24.9 ps of hold and +1,026 ps of setup that way.

rst_n in the scan modes
-----------------------

Since release 1.0 the flat run keeps rst_n uncut in scan shift and scan
capture and times its hold into the partitions, against the top register
whose clk arrival is nearest the mean over the top's own registers. On the
layouts of eq_top 19 the first version failed both modes at FF:

.. code-block:: text

   u_partition3/u_reset_sync.stage1$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  418.48  375.75  -42.73 (VIOLATED)
   u_partition2/u_reset_sync.stage1$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_R)  420.47  391.99  -28.48 (VIOLATED)

Every miss was the removal at a stage of a partition's reset synchronizer,
which scan_mode bypasses, so those stages drive nothing in the scan modes.
The run now leaves out the stages from which every path ends at another
such stage (8 pins), and times the other 732 endpoints: +40.4 ps at FF in
both scan modes, the worst at the synchronous reset of a partition's
bist_fail register.

Checks seen to fail
-------------------

An SDC that stops the clock of one register in partition 0 left 3
endpoints of no known class, and the run failed. A partition SPEF without
the net of one port left 4 drivers with parasitics in part, and the run
failed, at -5.0 ps hold on that port's path. Moving one routed buffer by two
sites gave 30 violations and 25 wiring faults in the ECO's route check,
which stopped.

Not run
-------

The TT corner was not timed flat. A whole sign-off of the ECO'd top was not
run: its power, drop, clocks, crossings, simulation and levels checks are
unchecked on it, and its DRC covered the 232 windows that sign-off draws. The router's recovery from DRT-1231 in the ECO was
never needed and is untested. The partition's typical view for the top was
still written from the functional constraints at the time; it is written
from the layout constraints since commit 55e4bf7, and eq_top 13 ran the
whole sign-off on the ECO'd top.
