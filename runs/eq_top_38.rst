eq_top 38: release 1.6
======================

``make signoff THREADS=4 TOP_THREADS=4 RUN_NAME='eq_top 38'`` from an empty
``build/`` at commit 60cf226 built both levels with ``clk`` at 1.0 ns and
gave SIGNOFF PASS at both levels, goals included, in about 58 minutes, and
every project check passed. The targets report met 41 targets and gave 2 as
open with their reasons (``flow/common/open_targets.txt``): the hold cells
after ``m_axis_sym_tready`` and the hold repair's cell count.
``signoff run --release`` then passed at both levels on the same layouts
(``eq_top_38_release.txt``, ``eq_top_38_partition_release.txt``).

::

    SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release: SIGNOFF PASS eq_partition: 29 passed; SIGNOFF PASS eq_top: 30 passed
    41 of 43 targets met, 2 open with a reason
    lef pins: eq_partition has the outline and 190 pins of flow/common/handoff_lef_1.2/eq_partition.txt; obstructions the same
    lef pins: eq_top has the outline and 209 pins of flow/common/handoff_lef_1.2/eq_top.txt; obstructions the same

The RTL is release 1.5's (``git diff da9c8c1 60cf226 -- rtl`` is empty).
The bench gained the stream-port checker's instance (``registered_ports_1_6.rst``
gives the diff), and the top's flow gave ``rst_n`` its first cell on the
foot rows and repairs setup 35 ps beyond the constraints
(``setup_trials_1_6.rst``, trial r1). The partition's netlist and DEF have
the same SHA-256 as eq_top 37's (netlist 9b52ead1174e, DEF e8b73474f362);
its GDS differs only in the dates of the library and its structures.

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 37 (release 1.5)
     - eq_top 38 (release 1.6)
   * - worst setup at SS, partition, top, flat
     - +13.2, +15.0 (+5.7 in scan capture), +13.2 ps
     - +13.2, +38.8 (+32.8 in scan capture), +13.2 ps
   * - worst hold at FF, partition, top, flat
     - +6.5, +11.1, +6.4 ps
     - +6.5, +11.8, +6.4 ps
   * - the top's ``clk`` registers at SS and FF
     - 21.9 and 25.8 ps apart
     - 20.4 and 18.1 ps apart (290.2 to 310.6 ps at SS)
   * - stream port registers at SS and FF
     - 18.3 and 24.9 ps apart
     - 14.5 and 17.0 ps apart
   * - reorder memories against their registers
     - within 10.1 ps at SS, 12.2 ps at FF
     - within 8.0 ps at SS, 10.7 ps at FF
   * - the sign-off's port skew at the top
     - 13.4 ps
     - 11.1 ps
   * - hold repair at the top
     - 494 cells, 31.0 um2, 1.95%
     - 461 cells, 28.9 um2, 1.79%
   * - hold cells after ``m_axis_sym_tready``
     - 8
     - 5
   * - mutants caught, partition and top
     - 27 of 30 and 20 of 20; 26 of 30 and 20 of 20
     - 27 of 30 and 20 of 20; 26 of 30 and 20 of 20, with the checker in the bench
   * - workload power, partition and top with its partitions
     - 19.73 and 88.34 mW
     - 19.73 and 88.35 mW
   * - clock class power, the top's own
     - 1.51 mW
     - 1.52 mW
   * - energy per frame, partition and top
     - 293.2 and 1,312.6 nJ
     - 293.2 and 1,312.7 nJ
   * - boundary hold gap, partition inputs; top in and out
     - -21.9 ps beyond -41 ps; 5.1 and 3.9 ps against 10 ps
     - -23.3 ps beyond -41 ps; 4.0 and 4.1 ps against 10 ps (``boundary_hold.txt``)

Worst setup paths of the top at SS, from the sign-off's reports:

::

    top  +38.8 ps  s_axis_smp_tvalid -> u_distributor.input_data[7]      (func, MBIST)
    top  +40.5 ps  s_axis_smp_tvalid -> u_distributor.fill_ready         (func, MBIST)
    top  +32.8 ps  rst_n -> u_partition1/rst_n                            (scan capture)
    top  +33.2 ps  rst_n -> u_partition3/rst_n                            (scan capture)
    top  +36.5 ps  rst_n -> u_mbist.address[3]                            (scan capture)

The top's global route ends with 7 router cells one track over, on M3, M5
and M7, all in the east strip (x = 237.7 to 240.0 um), and detailed routing
is clean. The partition's worst path is unchanged: +13.2 ps from
``u_lane_bank.g_lane[1].u_lane.input_b[19]`` to ``im_low[24]``. The hold
repair's cells by class are in ``hold_classes_eq_top_38.txt``: ports 126
(153 in eq_top 37), ring and TAP crossings 17 (16), top internal 318 (322),
ring and TAP internal 0 (3). The clock table is ``clock_insertion.txt``,
flat timing ``flat_timing.txt``, the power breakdown ``power_eq_top_38.txt``
and the final-netlist simulations ``netlist_simulations.txt``.

.. image:: eq_top_38_final.png
   :width: 300
