Runs
====

Each row is a run that decided something. Slacks are the worst over every
mode and corner, from sign-off where a sign-off run was made and from the
flow's final report otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - eq_partition 1
     - whole sign-off, PASS
     - +27.2 ps
     - 0
     - +6.75 ps
     - 0 after repair
     - 0
     - 119.1 x 178.1 um, 63%
     - ``eq_partition_1.rst``
   * - eq_partition 2
     - whole sign-off, PASS
     - +24.2 ps
     - 0
     - +6.54 ps
     - 0 after repair
     - 0
     - 128.9 x 192.8 um, 53%
     - ``eq_partition_2.rst``
   * - eq_partition 3
     - routed; slack, electrical, ir, clocks, placement, goals, drc, grid, routing and macros checks
     - +28.6 ps
     - 0
     - +10.1 ps
     - 1 edge, routed clean
     - 0
     - 127.44 x 191.16 um, 54.5%
     - ``eq_partition_3.rst``
   * - eq_top 1 to 5
     - routed; slack, electrical and clocks checks
     - +79.7 ps
     - 0
     - +9.4 ps
     - 1 edge, routed clean
     - 0 router
     - 270.0 x 368.3 um
     - ``eq_top_1.rst`` to ``eq_top_5.rst``
   * - eq_top 6
     - whole sign-off, FAIL (5 checks)
     - -16.9 ps
     - -16.9 ps
     - +13.5 ps
     - 0
     - 0
     - 289.2 x 397.4 um
     - ``eq_top_6.rst``
   * - eq_top 7
     - whole sign-off, PASS
     - +91.6 ps func (0 ps latch hop in shift)
     - 0
     - +14.2 ps
     - 0
     - 0
     - 289.2 x 397.4 um
     - ``eq_top_7.rst``
   * - eq_top 8
     - global route, FAIL
     - not timed
     -
     -
     - 123,476 tracks
     -
     - 276.7 x 394.2 um, 51.2% of the die
     - ``eq_top_8.rst``
   * - eq_top 9
     - global route, FAIL
     - not timed
     -
     -
     - 233,379 tracks
     -
     - 276.7 x 394.2 um, 51.2% of the die
     - ``eq_top_9.rst``
   * - eq_top 10
     - routed; slack, electrical, clocks and ir checks
     - +56.2 ps func
     - 0
     - +9.7 ps
     - 4 cells one track over
     - 0 router
     - 276.7 x 394.7 um, 51.5% of the die
     - ``eq_top_10.rst``
   * - eq_top 11
     - global route, five changes
     - not timed
     -
     -
     - 4 to 11 cells one track over
     -
     - 276.7 x 394.7 um
     - ``eq_top_11.rst``
   * - eq_top RTL, frame realignment
     - design, bench, coverage and mutants checks, PASS; no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``frame_realignment.rst``
   * - eq_top 12, with eq_partition 3 rebuilt
     - ``make signoff`` from an empty build; partition PASS, top FAIL (ir)
     - +34.4 ps func
     - 0
     - +17.2 ps
     - 4 cells one track over
     - 0
     - 276.7 x 394.7 um, 52.8% of the die
     - ``eq_top_12.rst``
   * - eq_top 13, with eq_partition 3 rebuilt
     - ``make signoff`` from an empty build; PASS at both levels
     - +47.7 ps func (0 ps latch hop in shift)
     - 0
     - +11.1 ps
     - 4 cells one track over
     - 0
     - 276.7 x 394.7 um, 52.8% of the die
     - ``eq_top_13.rst``
   * - eq_top 14, ``ring_clk`` delayed at its root
     - routed and ECO'd from the floorplan on eq_top 13's views; targets report
     - +55.4 ps at SS, ECO's timer
     - 0
     - +11.9 ps, ECO's timer
     - 11 cells one track over
     - 0 router
     - 276.7 x 394.7 um; hold buffers 8.4%
     - ``eq_top_14.rst``
   * - eq_top 15, placer aiming at 90% of route capacity
     - global route
     - not timed
     -
     -
     - 6 cells one track over
     -
     - 276.7 x 394.7 um
     - ``eq_top_14.rst``
   * - eq_top 16, ring cells west of the crossing
     - global route, FAIL
     - not timed
     -
     -
     - 849 cells, 1,275 tracks
     -
     - 276.7 x 394.7 um
     - ``eq_top_14.rst``
   * - eq_top 17, with eq_partition 3 rebuilt
     - ``make signoff`` from an empty build; partition PASS, top FAIL (electrical), stopped in DRC
     - not kept
     - not kept
     - not kept
     - 11 cells one track over
     - not finished
     - 276.7 x 394.7 um
     - ``eq_top_17.rst``
   * - eq_top 18, ``ring_clk`` balanced from global routes
     - routed and ECO'd; ECO's figures
     - +49.9 ps at SS
     - 0
     - +11.0 ps after 309 ECO buffers
     - 2 cells one track over
     - 0 router
     - 276.7 x 394.7 um
     - ``eq_top_14.rst``
   * - eq_top 19, with eq_partition 3 rebuilt
     - ``make signoff`` from an empty build; PASS at both levels, all project checks; ``--release`` runs
     - +63.9 ps func (0 ps latch hop in shift)
     - 0
     - +11.7 ps
     - 11 cells one track over (open)
     - 0
     - 276.7 x 394.7 um, 52.8% of the die; hold buffers 9.3%
     - ``eq_top_19.rst``

   * - eq_top 20, hold margins at their causes, both levels rebuilt
     - routed, ECO'd and viewed; slack and electrical checks, flat timing, targets report
     - +42.4 ps func (0 ps latch hop in shift)
     - 0
     - +4.8 ps
     - not recorded
     - 0 router
     - 276.7 x 394.7 um; hold buffers 2.7% partition, 6.5% top
     - ``eq_top_20.rst``
   * - spare cells at both levels, release 1.0's outlines
     - routed; layout, timing, structure and equivalence groups, netlist simulations
     - +45.5 ps func at the top
     - 0
     - +11.5 ps top, +16.5 ps partition
     - not recorded
     - 0 router
     - 276.7 x 394.7 um; spares 1.04% partition, 1.03% top
     - ``spare_cells.rst``
   * - eq_top 21, with eq_partition 4 at 117.72 x 176.58 um
     - ``make signoff`` from an empty build; partition PASS, top FAIL on the drop check (stale bump file)
     - +72.1 ps func (0 ps latch hop in shift)
     - 0
     - +6.0 ps partition, +9.0 ps top
     - 3 cells one track over, 2 in the central channel
     - 0
     - 257.3 x 365.6 um, 51.7% of the die; hold buffers 1.8% partition, 4.7% top
     - ``eq_top_21.rst``
   * - eq_top 22, release 1.1
     - ``make signoff`` from an empty build; PASS at both levels, all project checks; ``--release`` runs
     - +72.1 ps func (0 ps latch hop in shift)
     - 0
     - +6.0 ps partition, +9.0 ps top
     - 3 cells one track over, 2 in the central channel (open)
     - 0
     - 257.3 x 365.6 um, 51.7% of the die; hold buffers 1.8% partition, 4.7% top
     - ``eq_top_22.rst``
   * - eq_top 23, release 1.1 rebuilt at ebf6881, the frozen base
     - ``make signoff`` from an empty build; PASS at both levels, all project checks; boundary hold on the base
     - +72.1 ps func (0 ps latch hop in shift)
     - 0
     - +6.0 ps partition, +9.0 ps top
     - 3 cells one track over, 2 in the central channel (open)
     - 0
     - as eq_top 22; its final DEFs' checksums are the base's
     - ``eq_top_23.rst``
   * - revision B patch, seven routing trials on the base
     - the patch stage alone; frozen, equiv, rtl, structure, routing, slack and electrical checks
     - +72.2 ps func at the top
     - 0
     - +9.0 ps top
     - not rerouted globally
     - 0 router
     - 5 spare cells, 22 nets, M1 to M3
     - ``revision_b.rst``
   * - revision B bench and the Cholesky survivor, RTL only
     - design, bench, coverage and mutants checks, PASS; probes and mutant proofs; the ring reset sequence fails on release 1.1's RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``bench_ring_reset.rst``, ``cholesky_lane_valid.rst``
   * - eq_top 24, first build of revision B
     - ``make signoff`` from an empty build; PASS at both levels, frozen included, all project checks; the bench changed during the run
     - +72.2 ps func (553.3 ps latch borrow in shift)
     - 0
     - +6.0 ps partition, +9.0 ps top
     - as the base
     - 0
     - as the base; 5 spare cells in use at the top
     - ``eq_top_24.rst``
   * - eq_top 25, release 1.2 (revision B)
     - ``make signoff`` from an empty build; PASS at both levels, frozen included, all project checks; ``--release`` runs
     - +72.2 ps func (553.3 ps latch borrow in shift)
     - 0
     - +6.0 ps partition, +9.0 ps top
     - as the base (open)
     - 0
     - as the base; 5 spare cells in use at the top
     - ``eq_top_25.rst``
   * - partition rtl check, rebuild of 62ce776 and two synthesis trials
     - synthesis and layout of the partition, rtl check alone, PASS with 701, 717 and 727 points on random cycles
     - not run
     - not run
     - not run
     - not run
     - not run
     - as the base; the trials' synthesis 774 cells more and 371 fewer
     - ``rtl_check.rst``
   * - the top draw's ring node, lane 1 saturation and MBIST address survivors
     - mutant proofs on the RTL; the MBIST bench on the top's RTL around the partition rebuilt to its base checksum, with and without the mutant
     - not read
     - not read
     - not read
     - not read
     - not read
     - as the base
     - ``top_survivor_proofs.rst``, ``mbist_address_mutant.rst``
   * - the top's global-route overflow, third attempt, on release 1.2's base
     - placement to detailed route of the top alone
     - +20.5 ps at global route (flow)
     - 0
     - +8.8 ps (flow)
     - none over, against 3
     - 0
     - as the base
     - ``overflow_third_attempt.rst``
   * - the partition's input hold budget (R6), on two rebuilds of release 1.2's base
     - both levels to detailed route; the partition's timing check
     - +40.0 ps partition
     - 0
     - +4.7 ps partition
     - not read
     - 0
     - as the base
     - ``boundary_r6.rst``
   * - eq_top 26, memory gates fed from the leaves' feed
     - both levels to the ECO
     - not read
     - not read
     - not read
     - not read
     - 0
     - as release 1.2; 317 more hold buffers in the partition
     - ``eq_top_26_to_31.rst``
   * - eq_top 27, memory gates off the net until the tree stands
     - both levels to the ECO; timing, clocks and power checks
     - +43.5 ps partition
     - 0
     - +8.1 ps partition, +11.4 ps top
     - not read
     - 0
     - as release 1.2; partition 18.08 mW
     - ``eq_top_26_to_31.rst``
   * - eq_top 28, clock gates on seldom-loaded banks, fixed pins
     - both levels to the ECO; timing and power checks, the partition's clocks check not finished
     - met
     - 0
     - partition -18.4 ps at its inputs in scan capture and MBIST at FF
     - 5 cells
     - 0
     - top hold buffers 10.1% of its cells; partition 17.88 mW
     - ``eq_top_26_to_31.rst``
   * - eq_top 29, gates moved up the tree
     - both levels to the ECO
     - +14.2 ps (flow)
     - 0
     - +9.3 ps (flow)
     - 176 cells
     - 0
     - top hold buffers 15.0% of its cells
     - ``eq_top_26_to_31.rst``
   * - eq_top 30, no gates on the top's banks, strap keep-outs
     - the top to the ECO
     - not read
     - not read
     - not read
     - 1 cell, in the central channel
     - 0
     - as release 1.2
     - ``eq_top_26_to_31.rst``
   * - eq_top 31, partition input budget of -45 ps
     - both levels to the ECO; timing, clocks and power checks at the top
     - -0.7 ps top at SS (port path)
     - -0.7 ps
     - +8.7 ps top
     - 2 cells, in the east strip
     - 0
     - as release 1.2; top 8.32 mW without the partitions
     - ``eq_top_26_to_31.rst``
   * - eq_top 32, first sign-off of the gated base
     - ``make signoff`` from an empty build; PASS at both levels, all project checks; release runs stopped
     - +34.6 ps flat, +8.1 ps top
     - 0
     - +6.5 ps partition, +8.7 ps top
     - none at the end
     - 0
     - partition 17.87 mW, top with partitions 79.78 mW; boundary gap 8.2 ps at the top against 7 ps
     - ``eq_top_32.rst``
   * - eq_top 33, release 1.3
     - ``make signoff`` from an empty build; PASS at both levels, all project checks; ``--release`` runs
     - +34.6 ps flat, +42.7 ps top (0 in shift, latch borrow 482.5 ps)
     - 0
     - +6.5 ps partition, +9.6 ps top
     - 3 cells in the east strip, none in the central channel
     - 0
     - partition 17.87 mW, top with partitions 79.78 mW
     - ``eq_top_33.rst``
   * - 1 GHz trials A to L
     - both levels at 1.0 ns to global route or GDS, some with ``--only slack,clocks,electrical``
     - partition -12.5 ps on SE pins in A, then met; top +12.0 ps at global route
     - 0 after repair
     - met
     - 4 cells in the east strip
     - not run
     - partition 55.0% in A to 52.5% in L at the same outline
     - ``grade_1ghz_trials.rst``
   * - eq_top 34, release 1.4
     - ``make signoff`` from an empty build at 1.0 ns; PASS at both levels with goals; power breakdown rerun after its slew setting; ``--release`` runs
     - +6.3 ps flat, +9.5 ps top, +13.2 ps partition (0 in shift, latch borrow 506.4 ps)
     - 0
     - +6.5 ps partition, +12.7 ps top
     - 4 cells in the east strip, none in the central channel
     - 0
     - partition 19.73 mW, top with partitions 88.22 mW; 52.5% and 51.1%
     - ``eq_top_34.rst``
   * - clock trials t1, t3 and t4, top alone on release 1.4's partition
     - floorplan to GDS at 1.0 ns; ``--only slack,clocks,electrical,placement`` on t3, and ``placement,grid,routing,antenna,drc,lvs,ir`` on t1
     - +16.1 ps in func, +0.8 ps in scan capture (t1); +7.7 ps (t3, fifth)
     - 0
     - +12.6 ps top (t3, fifth)
     - not read
     - DRC markers at the foot only of the classes that stand in every window (t1)
     - hold repair 2.08% to 2.65% of the top's cell area
     - ``clock_trials_1_5.rst``
   * - eq_top 35, the trials' tree at af2b063
     - ``make signoff`` from an empty build; PASS at both levels; project checks all but the targets report (six release 1.5 targets missed)
     - +13.2 ps flat and partition, +6.9 ps top
     - 0
     - +6.5 ps partition, +12.6 ps top
     - not read
     - 0
     - hold repair 594 cells, 2.30% of the top's cell area
     - ``clock_trials_1_5.rst``, ``hold_classes_eq_top_35.txt``
   * - clock trials t6 and t7, both levels from an empty build
     - GDS, ``make clock-insertion`` and ``make clock-compare``; ``--only slack,clocks,electrical`` and ``make hold-classes`` on t6
     - -2.0 ps top (second variant), +4.1 ps (third), +5.7 ps (fourth)
     - -10.5 ps over 9 ends in scan capture (second variant), then 0
     - +10.6 to +11.8 ps top
     - not read
     - not run
     - hold repair 2.54% (third) and 1.95% (fourth); taps within 1.8 to 7.0 ps between the builds
     - ``clock_trials_1_5.rst``
   * - eq_top 37, release 1.5
     - ``make signoff`` from an empty build at 1.0 ns; PASS at both levels with goals, all project checks (targets: 38 met, 5 open with a reason); ``--release`` runs PASS at both levels
     - +13.2 ps flat and partition, +15.0 ps top (+5.7 ps in scan capture; 0 in shift, latch borrow 525.0 ps)
     - 0
     - +6.5 ps partition, +11.1 ps top
     - 4 cells in the east strip, none in the central channel
     - 0
     - partition 19.73 mW, top with partitions 88.34 mW; top hold repair 494 cells, 1.95%
     - ``eq_top_37.rst``
   * - registered ports, commit 3bb8124 with the checker in the bench
     - ``--only design,bench,coverage,mutants`` at the top, FAIL (mutants 25 of 30 against 26); ``--only design,bench`` on the window mutant, FAIL in 10 of 12 runs, and with the checker left out, PASS
     - not timed
     -
     -
     -
     -
     - draw 25 of 30 and 20 of 20; port traces of the new survivor equal release 1.5's in 12 runs
     - ``registered_ports_1_6.rst``
   * - setup trials p1, p2, q1 to q3 and r1 to r3, the top alone on release 1.5's partition
     - floorplan to GDS at 1.0 ns; ``--only timing`` on p1, p2, q1 to q3 and r1
     - +16.5 ps func, +6.7 ps scan capture (p1) to +38.8 ps and +32.8 ps (r1)
     - 0
     - +11.4 to +12.5 ps top
     - not read
     - not run
     - hold repair 462 to 515 cells in the flow's logs
     - ``setup_trials_1_6.rst``
   * - eq_top 38, release 1.6
     - ``make signoff`` from an empty build at 1.0 ns; PASS at both levels with goals, all project checks (targets: 41 met, 2 open with a reason); ``--release`` runs PASS at both levels
     - +13.2 ps flat and partition, +38.8 ps top (+32.8 ps in scan capture; 0 in shift, latch borrow 583.2 ps)
     - 0
     - +6.5 ps partition, +11.8 ps top
     - 7 cells in the east strip, none in the central channel
     - 0
     - partition 19.73 mW, top with partitions 88.35 mW; top hold repair 461 cells, 1.79%
     - ``eq_top_38.rst``
   * - setup trials a0 to a2, b, d, e, e2 and g, the top alone on release 1.7's RTL
     - floorplan or ECO to GDS at 1.0 ns; ``--only timing`` on each
     - +15.1 ps (a2) to +26.5 ps (e2) in scan capture; -11.1 ps (d), -0.2 ps (g)
     - 0 but d and g
     - -1.1 ps (a0) to +13.0 ps top
     - not read
     - not run
     - hold repair 512 to 568 cells, 2.01% to 2.23%
     - ``setup_trials_1_7.rst``
   * - eq_top 39, release 1.7
     - ``make signoff`` from an empty build at 1.0 ns; PASS at the partition, OPEN at the top on the tool row ``design:bench/runs`` (13 runs, the command takes 12); targets and power table failed and passed on the same layouts after commits 257194f and 2b05c2e (40 met, 3 open with a reason); ``--release`` PASS at the partition, FAIL at the top on the same row
     - +13.2 ps flat and partition, +30.8 ps top (+26.5 ps in scan capture; 0 in shift, latch borrow 601.9 ps)
     - 0
     - +6.5 ps partition, +10.3 ps top
     - 4 cells in the east strip, none in the central channel
     - 0
     - partition 19.73 mW, top with partitions 88.37 mW; top hold repair 562 cells, 2.21%
     - ``eq_top_39.rst``
   * - hold trials m and m2 to m5, the top alone on release 1.7's RTL
     - floorplan, tree stage or ECO to GDS at 1.0 ns; ``--only timing`` on each
     - +27.3 ps (m) to +30.8 ps (m5) in scan capture; +18.1 ps (m3), +23.8 ps (m4)
     - 0
     - -2.4 ps (m3) to +7.3 ps (m4) top
     - not read
     - not run
     - hold repair 82 to 158 cells; 158 cells, 0.69%, 3 after ``m_axis_sym_tready`` in m5
     - ``hold_trials_1_8.rst``
   * - eq_top 40, release 1.8
     - ``make signoff`` from an empty build at 1.0 ns; PASS at both levels with goals and twelve bench runs; hold classes failed and passed on the same layouts after commit ebc9701 (targets: 44 met, 1 open with a reason); ``--release`` runs PASS at both levels
     - +13.2 ps flat and partition, +36.8 ps top (+30.8 ps in scan capture; 0 in shift, latch borrow 530.2 ps)
     - 0
     - +6.5 ps partition, +4.8 ps top
     - 4 gcell edges one track over, each with free tracks
     - 0
     - partition 19.73 mW, top with partitions 88.37 mW; top hold repair 158 cells, 0.69%, 3 after ``m_axis_sym_tready``
     - ``eq_top_40.rst``

The sign-off reports' summaries are kept beside the records
(``*_signoff.txt``), and ``netlist_simulations.txt`` keeps the results of the
final-netlist scan, MBIST, TAP and unknown-value simulations.

``path_lists.rst`` records the study of the path lists, which needed no
layout, and ``unit_counts.txt`` the synthesized counts by unit of the
current RTL (``make unit-counts``).
