eq_top 20: hold repair at its cause
===================================

Both levels were rebuilt from an empty ``build/`` with the hold settings
below (``make finish-eq_partition``, ``make views-eq_partition``,
``make route-eq_top`` and ``make views-eq_top``, THREADS=4, commit 50e4323),
and checked with the sign-off's slack and electrical groups at both levels,
flat timing in all four modes at SS and FF and the targets report. No whole sign-off run was made.

Cause
-----

eq_top 19 routed the partition with 7,406 hold buffers, because its flow
kept 20 ps of hold in hand over the whole block to mend a few input ports.
Two causes lay behind those ports. The flow estimated wires with the
platform's values per layer, which were fitted to other designs, and flat
timing reads the paths from the inputs worse than the partition alone.

``make layer-rc`` fits each routing layer's resistance and capacitance per um
to the sign-off's extraction of eq_top 19, by least squares over the routed
length of every net on each layer (``layer_rc.txt``). The platform's values
read M2 46 to 54% and the signal average 36 to 61% more resistive than the
extraction, and M4 (partition) and M7 (top) over 20% more capacitive. Both
levels' ``wire_rc.tcl`` now carry the fitted values. The port nets keep
their excess (estimate over extraction 1.39 at the median in the partition,
1.16 at the top), so the fit mends the layers but not the ports.

``make boundary-hold`` times every boundary pin at FF alone, at the top with
the partitions' views, and flat (``boundary_hold.txt``)::

  func  partition alone  in   424  13.53  u_partition1/path_data[37] (31.83 against 18.30)
  func  partition alone  out  228 -46.64  u_partition1/sym_data[8] (46.46 against 93.10)
  func  top with views   in   428   6.29  u_partition0/bist_pattern[1] (28.12 against 21.83)
  func  top with views   out  228   5.26  u_partition0/bist_fail[3] (209.60 against 204.34)

The other three modes read the same worst pins.

Fix
---

The partition's repair keeps 14 ps of hold in hand on the paths from its
inputs, set in ``cts_repair.tcl`` by moving the inputs' earliest arrival. The
outputs read better flat than alone and get none. The top's repair keeps
7 ps on the paths into and out of the partitions, as a hold uncertainty on
the clock pins that end those paths (``post_cts.tcl``). Both live only in the
flow's written SDC, so the views and the sign-off read the constraints as
committed.

A first build with no margin elsewhere left the partition at +0.7 ps at FF,
on a scan path inside it, alone and flat alike. ``make
estimate-hold-eq_partition`` compared the global route's estimate with the
extraction on that build (``estimate_hold.txt``). It reads hold better by
5.1 ps at the 99th percentile of the endpoints within 20 ps, so the
partition keeps 5 ps everywhere.

At the top, no margin elsewhere gave 2,055 hold buffers (10.0% of the cell
area) against 1,589 at 8 ps on the same views, so the top keeps its 8 ps.
The partition built at 4 ps gave a top whose clk tree was 4 levels deep
instead of 6. With the partitions tapped at depth 2 its tree stage stopped
(``ring_clk passed clk's mean arrival by 75.9 ps``), and at 5 ps the same
shallow tree put 1,940 hold buffers on the paths into the partitions. The
partitions are now tapped 4 levels above the top's leaves, at depth 1 at
least, which took that stage to 1,027.

Results
-------

::

  partition  hold-buffer area < 10% of cell area  2.7% (3311 buffers, 256.6 um2)  pass
  top        hold-buffer area < 10% of cell area  6.5% (1268 buffers, 105.4 um2)  pass
  all 12 targets met
  PASS  electrical   25 of 25 items passed    (each level)
  PASS  slack        84 of 84 items passed    (partition; top 90 of 90)
  figures: period_ns=1.25 setup_slack_ns=0.054281 hold_slack_ns=0.004771    (partition)
  figures: period_ns=1.25 setup_slack_ns=0 hold_slack_ns=0.010902           (top)
  func          FF  setup    355.6  hold      4.8  boundary setup    482.1  hold     18.1
  func          SS  setup     53.9  hold     24.9  boundary setup    376.4  hold     95.5

Both sign-off groups passed at both levels. Flat timing read the same
hold in all four modes, with every annotation complete.

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 19
     - eq_top 20
   * - partition hold buffers: tree, global route
     - 6,598, 808
     - 2,197, 1,114
   * - partition hold buffers, all
     - 7,406, 588.9 um2, 6.0%
     - 3,311, 256.6 um2, 2.7%
   * - top hold buffers: tree, global route, ECO
     - 856, 636, 389
     - 1,027, 240, 1
   * - top hold buffers, all
     - 1,881, 155.6 um2, 9.3%
     - 1,268, 105.4 um2, 6.5%
   * - partition setup, SS / hold, FF
     - +28.6 / +10.1 ps
     - +54.3 / +4.8 ps
   * - top setup, func SS / hold, FF
     - +63.9 / +11.7 ps
     - +42.4 / +10.9 ps
   * - flat setup at SS, func
     - +26.5 ps
     - +53.9 ps
   * - flat hold at FF, worst / boundary
     - +11.7 / +17.1 ps
     - +4.8 / +18.1 ps

Slacks are the sign-off's, worst over the four modes. The ECO's buffer count
is the total less the two repair stages.

Not checked
-----------

Only the slack and electrical groups of the sign-off ran, so DRC, LVS, the
clock, IR and equivalence checks and the netlist simulations were not run on
these layouts. The flat timing used the slack runs' layouts and SPEF in
``build/check/``, through the FLAT_* variables. The partition's worst hold at FF
is now +4.8 ps against +10.1 ps, on a scan path inside it. ``make boundary-hold`` on these
layouts reads larger gaps than on eq_top 19's, which set the margins::

  func  partition alone  in   424  17.56  u_partition1/cfg_clear (36.18 against 18.62)
  func  top with views   in   428   9.85  u_partition0/path_data[15] (34.64 against 24.79)

Flat boundary hold stays +18.1 ps, but both gaps now exceed their margins
(14 and 7 ps), so the margins hold only while the top's margin elsewhere
covers the difference. The top's hold
buffers depend on the depth that the tree builder chooses, which this run
bounds but does not fix. The top's paths out of the partitions share their
margin with any other path into the same registers.
