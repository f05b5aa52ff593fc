Richterite-EQ integration notes
===============================

Richterite-EQ is delivered as one hard macro, ``eq_top``, with the four
partitions already placed inside. The views for chip integration are built by
``make views`` into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Use
   * - GDS
     - ``eq_top``, ``eq_partition``
     - merge into the chip
   * - LEF
     - ``eq_top``, ``eq_partition``
     - placement and routing at the chip level
   * - Liberty at SS and FF
     - ``eq_top``, ``eq_partition``
     - chip timing with the block as a black box
   * - netlist
     - ``eq_top``, ``eq_partition``
     - gate-level simulation and equivalence
   * - SPEF at each corner
     - ``eq_top``, ``eq_partition``
     - flat chip timing
   * - SDC by mode
     - ``eq_top``, ``eq_partition``
     - the block's own constraints, for reference and flat timing

Each Liberty view is written in a session of its own corner, without the
ports' driving cell. The partition's views come from its layout
constraints, which hold no test control by case analysis, so that every pin
has its arcs and the top's mode selects among them. On the paths into a
partition with under 100 ps of hold, the views read at most 3.2 ps more
hold slack than flat timing (run record Flat timing across the levels).

Flat timing must join each net's parasitics at the partitions' pins, where
the top's SPEF and the partition's each hold one part of the 632 nets that
cross them. A timer that keeps only the top's part reads those paths about
28 ps fast at FF.

Placement and supply
--------------------

The block uses signal layers up to M7. Its supply grid uses M8 and M9, and
the chip's bumps must feed VDD and VSS at a 50 um pitch per rail over the
block, which is how the block's static drop of 1.9% at the top plus 0.5%
inside a partition was computed. Chip routing must not use M1 to M7 over the
block.

Samples and the path list enter on the west edge, symbols leave on the east
edge, and the ring, the TAP, scan, ``clk`` and ``rst_n`` are on the south
edge.

Clocks and resets
-----------------

``clk`` runs at 800 MHz and may run at 100 MHz in scan shift. ``ring_clk``
(100 MHz) and ``jtag_tck`` (25 MHz) are asynchronous to ``clk``. In scan
shift the tester must drive ``clk`` and ``ring_clk`` with one 10 ns waveform,
because chains pass from ``ring_clk`` flip-flops into ``clk`` flip-flops.

Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles, with the clock running. ``jtag_trst_n`` resets
the TAP with ``jtag_tck`` stopped, and must be low for at least 40 ns.

Port timing
-----------

The block's constraints assume the following share of each period outside
the block, a BUFx2 driver and a 10 fF load at every port:

.. list-table::
   :header-rows: 1

   * - Ports
     - Share outside
   * - ``s_axis_smp_*``
     - 50% of ``clk``
   * - ``s_axis_path_*``
     - 40% of ``clk``
   * - ``m_axis_sym_*``, including ``m_axis_sym_tready``
     - 65% of ``clk``
   * - ``ring_*``
     - 45% of ``ring_clk``
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_tdo_en``
     - 50% of ``jtag_tck``, against the rising edge

The symbol port drives the delay-Doppler transform across the die with no
retiming flip-flop in between, which is why 65% is allowed outside.
``m_axis_sym_tready`` reaches only a skid register and a FIFO pointer inside
the block.

TAP
---

``jtag_tdo`` and ``jtag_tdo_en`` leave rising-edge flip-flops. IEEE 1149.1
requires TDO to change on the falling edge of TCK at the chip's pins, so the
chip's TDO pad stage must retime both on the falling edge of ``jtag_tck``.
The block has no boundary-scan register. EXTEST and SAMPLE/PRELOAD select
the bypass register, and the chip's pads carry the boundary scan. The
IDCODE's manufacturer field is 0 and is to be set at chip level.

Memories
--------

The 20 memories are the kit's fakeram macros, which have a typical timing
view only. Their timing in every figure of this block carries a 10% derate
and is an estimate. The kit's behavioural models OR each write into the
stored word. Every simulation of this block uses the models in
``tb/models/``, where a write replaces the word and read data holds until the
next read.
