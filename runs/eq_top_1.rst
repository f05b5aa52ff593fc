eq_top 1: synthesis on the partition views
==========================================

The top was synthesized from its own units, with each partition as a macro by
its slow view and the four reorder memories by their kit views.

The first pass reported its worst path from ``scan_mode`` to
``ring_out_valid``, 3.6 ns short. In the layout's constraints ``scan_mode`` is
left free so that shift paths are repaired too, and its reset-bypass path into
the ring outputs then counted as a ``clk`` input bounded against ``ring_clk``.
Synthesis loosens a whole clock when one path misses by far, so that path would
have set the pace for the rest. ``scan_mode`` never moves within a mode and
every sign-off mode holds it by case analysis, so the layout's constraints now
take it out of timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cells (with 4 partitions and 4 memories)
     - 8,234
     - 8,266
   * - Registers
     - 2,296
     - 2,296
   * - Worst path before repair
     - -3,606 ps, ``scan_mode`` to ``ring_out_valid``
     - -235 ps, ``s_axis_smp_tvalid`` to ``u_broadcast.tready``
   * - Estimate with wires and port buffers
     - ``ring_clk`` missed by 3,447 ps
     - 1,250 ps met with 5 ps to spare

The worst paths left are fan-outs of ``s_axis_smp_tvalid`` and
``m_axis_sym_tready`` of 40 to 57 loads, which placement buffers. The top's own
cells take 1,209 um2; the partitions' footprints 84,793 um2 and the memories
2,809 um2.

The memory-test synchronizer that the mbist mode holds is
``u_mbist.u_control_sync.stage2[0]``; its case analysis now names that cell.
