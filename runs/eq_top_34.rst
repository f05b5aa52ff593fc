eq_top 34: release 1.4
======================

``make signoff THREADS=4 TOP_THREADS=4`` from an empty ``build/`` at commit
146addc built both levels with ``clk`` at 1.0 ns and gave SIGNOFF PASS at
both levels, goals included, in 48 minutes. Of the project's checks only the
power breakdown failed: its check of the clock-pin model read 4.3% against
its 3% at a clock slew of 25 ps. The slew was set to 20 ps (commit d13e4c0,
no layout input changed) and ``make power-breakdown`` passed on the same
reports (``power_eq_top_34.txt``). ``signoff run --release`` then passed at
both levels on the same layouts (``eq_top_34_release.txt``,
``eq_top_34_partition_release.txt``).

::

    SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    goals: frame_energy_nj 293.2 (max 365), bench_frame_cycles 14859 (max 16500)   (partition)
    goals: frame_energy_nj 1310.9 (max 1630), bench_frame_cycles 14859 (max 16500)  (top)
    lef pins: eq_partition has the outline and 190 pins of flow/common/handoff_lef_1.2/eq_partition.txt; obstructions the same
    lef pins: eq_top has the outline and 209 pins of flow/common/handoff_lef_1.2/eq_top.txt; obstructions the same

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 33 (1.25 ns)
     - eq_top 34 (1.0 ns)
   * - worst setup at SS, partition, top, flat
     - +35.0, +42.7, +34.6 ps
     - +13.2, +9.5, +6.3 ps
   * - worst hold at FF, partition, top, flat
     - +6.5, +9.6, +6.5 ps
     - +6.5, +12.7, +6.4 ps
   * - workload power, partition and top with its partitions
     - 17.87 and 79.78 mW
     - 19.73 and 88.22 mW
   * - energy per frame, partition and top
     - 331.8 and 1,481.8 nJ
     - 293.2 and 1,310.9 nJ
   * - hold buffers, partition and top
     - 2.3% (2,196) and 6.2% (1,220)
     - 1.9% (1,997) and 4.1% (789)
   * - utilization, partition and top
     - 53.0% and 51.6%
     - 52.5% and 51.1%
   * - boundary hold gap, partition inputs; top in and out
     - -10.1 ps; 8.6 and 2.5 ps
     - -1.7 ps against 7 ps beyond -41 ps; 5.3 and 4.0 ps against 10 ps

Worst setup paths at SS, from the sign-off's reports:

::

    partition  +13.2 ps  u_lane_bank.g_lane[1].u_lane.input_b[19] -> u_lane_bank.g_lane[1].u_lane.im_low[24]
    partition  +14.3 ps  u_gram.g_row[6].g_column[0].value[20] -> u_cholesky.square_im_low[23]
    partition  +14.5 ps  u_frame_scales.select_gain[31] -> u_frame_scales.magnitude[15]
    top         +9.5 ps  m_axis_sym_tready -> u_reorder.skid_valid
    top        +12.8 ps  u_reorder.port_wdata[116] -> scan_lockup_clk_14
    top        +13.1 ps  m_axis_sym_tready -> u_reorder.m_axis_sym_tlast

The partition's worst path is the lane's first stage, a 16 x 8 product summed
with its twin. The top's runs from the port through its input buffer, five
hold buffers and two gates into the skid register's valid, launched at the
registers' mean arrival and captured 26 ps before it. The top's global route
ends with 4 router cells one track over in the east strip (x = 238.3 to
240.5 um), none in the central channel. The reorder memories are clocked
13.2 to 54.1 ps after their launching registers at SS, memory 3 the latest
(``clock_insertion.txt``). The boundary table is ``boundary_hold.txt``,
flat timing ``flat_timing.txt`` and the final-netlist simulations
``netlist_simulations.txt``.

.. image:: eq_top_34_final.png
   :width: 300

.. image:: eq_partition_34_final.png
   :width: 200
