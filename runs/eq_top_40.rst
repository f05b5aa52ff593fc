eq_top 40: release 1.8
======================

``make signoff THREADS=4 TOP_THREADS=4 RUN_NAME='eq_top 40'`` from an empty
``build/`` at commit 6614278 built both levels with ``clk`` at 1.0 ns in
50 minutes. The sign-off gave SIGNOFF PASS at both levels, goals included.
The design check took the twelve bench runs of the locked list, and
``signoff/pending`` was empty.

::

    SIGNOFF PASS eq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  design       14 of 14 items passed, 66 s
    PASS  bench        17 of 17 items passed, 125 s

Of the project's checks in ``make signoff`` one failed, and ``make
signoff`` ended with an error. ``hold-classes`` found 80 cells under the
repair's naming rule after the tree stage, where the stage's log gave 79
hold buffers: the 80th is the flow's own delay after
``m_axis_sym_tready``'s input buffer. The table now counts the delays that
the stage's log names (commit ebc9701), and
``make hold-classes`` then passed on the same layouts
(``hold_classes_eq_top_40.txt``). Every other project check passed: the
bump file, the views and ``compare-lef``, the chain description, scan shift
through all 20 chains, the four-state checks, MBIST clean and with a planted
fault, the ``address_delay[6]`` mutant run, the TAP and its power-up check,
flat timing, the clock table, the flat partition comparison,
``scan-enable-timing``, the targets report, the floorplan check, and the
pin, spare and power tables.

::

    scan enable: eq_top SS setup: 2147 pins (2139 scan flip-flops, 4 clock gates, 4 partitions), worst slack 6314.5 ps at u_partition2/scan_en
    scan enable: eq_top FF hold: 2147 pins (2139 scan flip-flops, 4 clock gates, 4 partitions), worst slack 61.5 ps at u_core_control.core_reset_active$_DFF_P_/SE
    top        hold repair cells no more than release 1.6's 461                                    158 cells                      pass
    top        hold repair area <= 2.05% of cell area, half of release 1.4's 4.1%                  0.69% (11.0 um2 in 158 cells)  pass
    top        hold cells on the paths from m_axis_sym_tready no more than release 1.6's 5, at FF  3 cells; func                  pass
    44 of 45 targets met, 1 open with a reason

Before the run, ``make targets`` on the layouts of eq_top 39 (release 1.7)
failed on the three new bounds with 562 cells, 2.21% and 55 cells after the
port (commit 76d87ce).

What changed against eq_top 39: the top's hold repairs after the clock tree,
at global route and in the ECO delay only the ends under their margins; one
``BUFx2`` after ``m_axis_sym_tready``'s input buffer delays all of the port's
register paths ahead of the tree stage's repair; the ECO keeps 10 ps of hold
in place of 3 ps and puts a buffer back on any input that placement's repair
rebuffered into logic (``s_axis_path_tvalid``). The trials behind these
settings are in ``hold_trials_1_8.rst``; eq_top 40 reproduced trial m5's
stage logs exactly. The RTL is release 1.7's. The partition's netlist and
DEF have the same SHA-256 as eq_top 39's (netlist 9b52ead1174e); the top's
netlist is 1cdc59e4aea6.

.. list-table::
   :header-rows: 1

   * - Figure
     - eq_top 39 (release 1.7)
     - eq_top 40 (release 1.8)
   * - worst setup at SS, top: func and MBIST, scan capture
     - +30.8, +26.5 ps
     - +36.8, +30.8 ps
   * - worst hold at FF, partition, top, flat
     - +6.5, +10.3, +6.4 ps
     - +6.5, +4.8, +4.8 ps
   * - hold repair at the top
     - 562 cells, 35.6 um2, 2.21%
     - 158 cells, 11.0 um2, 0.69%
   * - the top's hold cells by stage: tree, global route, ECO
     - 468, 66, 28
     - 80 (one of them the port's delay), 2, 76
   * - hold cells by class: ports, crossings in shift, top internal
     - 201, 20, 341
     - 44, 6, 108
   * - hold cells after ``m_axis_sym_tready``
     - 55
     - 3
   * - stream port registers at SS and FF
     - 15.8 and 20.9 ps apart
     - 16.6 and 22.1 ps apart
   * - the top's ``clk`` registers at SS and FF
     - 19.9 and 20.9 ps apart
     - 20.2 and 22.1 ps apart
   * - the sign-off's port skew at the top
     - 12.4 ps
     - 12.2 ps
   * - ``scan_en`` at the top in scan shift
     - setup +6,323.5 ps, hold +64.6 ps
     - setup +6,314.5 ps, hold +61.5 ps
   * - mutants caught, partition and top
     - 27 of 30 and 20 of 20, 26 of 30 and 20 of 20
     - the same, with the same survivors
   * - workload power at TT, partition and top with partitions
     - 19.73 mW, 88.37 mW
     - 19.73 mW, 88.37 mW
   * - energy per frame, partition and top
     - 293.2 nJ, 1,313.2 nJ
     - 293.2 nJ, 1,313.1 nJ
   * - global route of the top
     - 4 gcell edges one track over, east strip
     - 4 gcell edges one track over, each with free tracks

The top's worst hold at FF, +4.8 ps, is the scan input path from
``u_reorder.port_addr[25]`` to ``u_reorder.port_addr[29]``. Its
worst setup paths run from ``s_axis_smp_tvalid`` to
``u_distributor.count[3]`` (+36.8 ps in func and MBIST) and from ``rst_n`` to
``u_partition3`` (+30.8 ps in scan capture). Flat timing reads +13.2 ps of
setup at SS and +4.8 ps of hold at FF, and the latch borrow in scan shift is
530.2 ps at SS (``flat_timing.txt``).

Hold margins are thinner than in eq_top 39, since the repairs no longer
keep slack beyond their margins: the top's worst hold at FF fell from
+10.3 to +4.8 ps.

Not run for this record: the congestion map of the global route (the stage's
log gives the count above), and the repeatability comparison of target 5.
