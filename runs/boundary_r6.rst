boundary_r6: the partition's input hold budget
==============================================

The partition is hardened alone against its own constraints and placed four
times at the top, so its hold at the inputs must not read better alone than
in flat timing. On the base of eq_top 25 it did: ``make boundary-hold`` read
the partition alone 28.2 ps better than flat at ``smp_data[30]``, against a
repair margin of 14 ps. This run traced the gap to the inputs' minimum delay
and moved the fix into the constraints.

Both base levels were rebuilt twice in a copy of eq_top 25's build, with
``make views-eq_partition`` and the top's base through its ECO
(``build/eq_top/results/asap7/eq_top/base/6_eco.odb``), THREADS=4. The first
rebuild was at commit 9ebed5f and the second at b683586. The partition's
timing was checked with ``signoff run signoff/eq_partition.toml --only timing
--out build/so-timing``. No whole sign-off run was made.

Cause
-----

The constraints gave every input a minimum delay of 0 against the
partition's mean clock arrival. The partition alone therefore launches an
input at its reference register's clock and adds only the BUFx2 driving
cell. At the top the partitions are clocked from depth 1 of the top's tree,
and their own tree adds about 150 ps, so the top's registers run well ahead
of the partition's. Their shortest paths, a flip-flop and an inverter, cover
only part of that.

``report_checks -path_delay min`` through ``smp_data[30]`` at FF in func,
alone (``-from``) and flat (``-through`` the pin's net inside
``u_partition0``), on eq_top 25 with the sign-off's extraction, in ps:

.. list-table::
   :header-rows: 1

   * - Step
     - Partition alone
     - Flat
   * - launching clock, early
     - 137.93 (the reference register)
     - 155.11 (``u_distributor.smp_data[30]``)
   * - launch to the partition's pin
     - 1.80 (input delay 0, driving cell)
     - 49.59 (QN 35.22, INVx1 13.73, wire)
   * - pin to ``smp_data_q[30]/D``
     - 80.36
     - 85.83
   * - data arrival
     - 220.09
     - 290.53
   * - capturing clock, late
     - 157.47
     - 264.57
   * - clock reconvergence pessimism
     - 0
     - -8.44
   * - uncertainty and hold time
     - 10 + 6.14
     - 10 + 6.14
   * - slack
     - 46.48
     - 18.26

Against its capturing clock, flat timing launches 81.48 ps earlier than the
partition alone assumes (-101.02 against -19.54 ps). The top's real path
gives back 47.79 ps, and the slower edge from its inverter gives back
5.47 ps inside the partition, which leaves 81.48 - 47.79 - 5.47 = 28.22 ps.
Across the 424 input pins the earlier launch ran from 69 to 92 ps, and the 28.2 ps
was read with the top's own hold buffers on 277 of the flat paths, 5.6 ns of
delay in all. Without them the gap reached 38.8 ps (``bist_address[2]`` of
``u_partition1``, with 34.3 ps of the top's buffers), so the top had been
covering the partition's optimism with its own buffers.

Fix
---

Every register-driven input (samples, path list, ``sym_ready``, memory test
and configuration) now has a minimum delay of -45 ps in
``constraints/eq_partition/interface.sdc``. The scan inputs keep 0. The
value is the largest gap at a minimum delay of 0 over three builds of the
top, with the top's hold buffers taken off, rounded up:

.. list-table::
   :header-rows: 1

   * - Top
     - Largest gap at 0, top's hold buffers off
     - Pin
   * - eq_top 25
     - 38.8 ps
     - ``u_partition1/bist_address[2]``
   * - first rebuild (9ebed5f)
     - 44.9 ps
     - ``u_partition3/path_last``
   * - second rebuild (b683586)
     - 33.2 ps
     - ``u_partition1/path_data[12]``

A budget of each interface's own gap on eq_top 25 was tried first
(-30 ps on the samples, -38 on the path list, -39 on the memory test and
-22 on the configuration, commit 9ebed5f). It closed every gap on eq_top
25's layouts, at -0.2 ps with the top's buffers off, but the top rebuilt on
the new views had other paths and a different tree, and it left
``cfg_clear`` 18.2 ps better alone than flat. The interface that holds the
shortest path changes from build to build, while the shortest path itself
stays between 45 and 47 ps, so one value serves every interface.

``flow/eq_partition/cts_repair.tcl`` replaces the constraints' minimum delay
on every input but ``rst_n`` with -``PORT_HOLD_MARGIN``, so the margin now
counts from 0. It is 52 ps in ``flow/eq_partition/cts.mk``, the constraints'
45 ps and 7 ps beyond them, set from the 6.1 ps by which the largest gap
moved from eq_top 25 to the first rebuild. The top's ``TOP_PARTITION_HOLD_MARGIN``
stays 7 ps, above every gap that the top with the views read here.

``make boundary-hold`` now also writes each input port's gap with the delay
of the top's own hold buffers taken off the flat path
(``flow/common/boundary_hold.tcl``, ``boundary_table.py``). Its figures on
eq_top 25 equal those of a separate decomposition of every flat path. On a
new base that column gives what the current delay leaves, and the delay
moves by its largest figure.

Results
-------

Gaps are the level alone less flat timing at FF, the largest over the four
modes, which read alike. The flow's extraction is each level's
``6_final.spef``. The second rebuild's partition was also timed with the sign-off's
extraction from ``build/so-timing``, beside the top's flow extraction
(``boundary_hold.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 25
     - First rebuild
     - Second rebuild
   * - input minimum delay, repair margin
     - 0, 14 ps
     - -22 to -39 ps, 39 ps
     - -45 ps, 52 ps
   * - partition alone, inputs, sign-off extraction
     - +28.22 ps (``u_partition0/smp_data[30]``)
     - not measured
     - -12.99 ps (``u_partition1/path_data[12]``)
   * - partition alone, inputs, flow extraction
     - +28.35 ps
     - +18.23 ps (``u_partition2/cfg_clear``)
     - -11.84 ps
   * - the same with the top's hold buffers off
     - +38.81 ps
     - +18.23 ps
     - -11.84 ps
   * - partition alone, outputs
     - -64.54 ps
     - -64.56 ps flow
     - -62.11 ps
   * - top with views, into / out of the partitions
     - 4.38 / 2.82 ps (2.75 / 0.67 flow)
     - 3.90 / 0.69 ps flow
     - 3.23 / 3.26 ps (2.62 / 0.75 flow)
   * - partition hold buffers
     - 1,767, 138.5 um2 (1.82% of cells)
     - 1,961 inserted
     - 2,079, 159.3 um2 (2.08%)
   * - top hold buffers
     - 923, 73.0 um2 (4.63%)
     - 930
     - 409, 31.9 um2 (2.08%)
   * - top paths into the partitions with a top hold buffer
     - 277 of 428
     - 1
     - 0
   * - hold buffers on the die, four partitions and the top
     - 7,991, 626.9 um2
     - not measured
     - 8,725, 669.1 um2
   * - partition hold at FF, sign-off timing
     - +6.0 ps
     - not measured
     - +4.7 ps, the same lane path
   * - partition setup at SS, sign-off timing
     - +33.9 ps
     - not measured
     - +40.0 ps
   * - flat hold at FF, worst and boundary, flow extraction
     - +5.9, +19.0 ps
     - not measured
     - +5.3, +42.3 ps
   * - flat setup at SS in func, worst and boundary, flow extraction
     - +24.8, +384.1 ps
     - not measured
     - +26.7, +237.3 ps

The partition's worst hold stays inside it, on
``u_lane_bank.g_lane[0].u_lane.ir_low[16]`` to ``ri_low[18]``, as in eq_top
25. Its sign-off timing groups passed (slack, electrical, corners,
constrained, clocks, exceptions, sdc and parasitics). From
``build/so-timing``::

  figures: period_ns=1.25 setup_slack_ns=0.039996 hold_slack_ns=0.004729 timed_endpoints=66197 exceptions=14 excepted_endpoints=752 max_delays_ns=4.5

The same pin as above on the second rebuild, alone and flat::

                          -45.00   93.88 v input external delay
     1    1.17    6.29    1.68   95.57 v smp_data[30] (in)
                                   37.66   slack (MET)

                   18.05    0.72  155.95 ^ u_distributor.smp_data[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       3    2.71   25.22   44.07  200.02 ^ u_distributor.smp_data[30]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
                   34.28    1.09  220.14 v u_partition0/input219/A (BUFx2_ASAP7_75t_R)
                                   73.51   slack (MET)

The hold buffers move from the top into the partition, which is placed four
times, so the die holds 734 more of them. The top's other hold buffers
changed with its rebuild (535 on its own paths in eq_top 25, 398 here), not
with the budget. The committed tree at b683586 rebuilt both base DEFs byte
for byte.

Not checked
-----------

- No whole sign-off of either level, and no sign-off of the top, whose
  configuration times revision B's layout. Revision B's patch does not apply
  to the rebuilt base (``revision b: no cell _10042_``), since the top's
  synthesis names its cells afresh on new partition views, and ``make
  check-base`` would fail on the new DEFs. The change belongs to the next
  base.
- The top's figures use the flow's extraction only.
- Setup at SS was read flat in func only. DRC, LVS, antennas, power and IR
  drop were not run on the rebuilt layouts. The router reported no
  violations at either level.
- The top's global route, whose overflow is an open item, was not compared.
