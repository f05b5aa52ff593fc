Richterite-EQ production test
=============================

The block has full scan on ``clk`` and ``ring_clk``, a memory BIST over all
20 memories, and an IEEE 1149.1 TAP that runs the BIST. This document gives
what a test program needs: the scan modes and chains, and the BIST procedure
through the TAP.

Scan
----

Every flip-flop on ``clk`` and ``ring_clk`` is a scan flip-flop, except the
two stages of each reset synchronizer. TAP flip-flops are not scanned,
because the TAP runs the test. Clock gates take ``scan_en`` on their test
enable, so every gated register shifts.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk``
     - ``ring_clk``
   * - scan shift
     - 1
     - 1
     - 100 MHz
     - the same waveform as ``clk``
   * - scan capture
     - 1
     - 0
     - up to 800 MHz
     - the same waveform as ``clk``

With ``scan_mode`` at 1 the reset synchronizers are bypassed, so ``rst_n``
and ``ring_rst_n`` act directly and must be held high during shift and
capture unless the pattern tests them. ``jtag_trst_n`` must be held low to
keep the TAP, and with it the MBIST select, inactive.

There are 20 chains. Chain ``i = 5k + c`` runs from ``scan_in[i]`` through a
segment of the top's flip-flops, a lockup latch on the top's clock tree,
chain ``c`` of partition ``k``, and a lockup latch on partition ``k``'s tree,
to ``scan_out[i]``. Segments that start with ``ring_clk`` flip-flops have a
lockup latch on ``ring_clk`` after them. Flip-flops are stitched in placement
order. The scan flip-flops of the kit have an inverting output, so a chain
may invert its data; the chain table gives each chain's length and whether
``scan_out`` carries the inverse of what was shifted in.

The chain table is produced from the final netlists by the chain tracer of
the netlist simulations and is recorded in the run records.

Memory BIST
-----------

The BIST runs March C- with a solid and then a checkerboard background on
all 20 memories in parallel at the ``clk`` frequency. A run takes under
5,200 ``clk`` cycles. The memory numbering and the status register layout are
given in *Richterite-EQ interface*, sections TAP and Memory BIST.

A run through the TAP:

1. Hold ``rst_n`` low, then release it, with ``clk`` running. Stop
   functional traffic.
2. Pulse ``jtag_trst_n`` low, or hold ``jtag_tms`` high for five ``jtag_tck``
   cycles.
3. Load instruction 1000 (MBIST_CONTROL) and shift 01 into the data register
   (``SELECT`` = 1).
4. Shift 11 into the same data register (``START`` = 1). ``START`` must
   follow ``SELECT`` in a later Update-DR.
5. Wait at least 5,200 ``clk`` cycles, then load instruction 1001
   (MBIST_STATUS) and shift out 182 bits. Repeat until ``DONE`` (bit 0) is
   1.
6. ``FAIL`` (bit 1) is 0 when every memory passed. Otherwise bits 21:2 name
   the failing memories, and bits ``22 + 8m`` upward hold the first failing
   address of memory ``m``.
7. Shift 00 into MBIST_CONTROL and pulse ``rst_n`` before functional use.

The BIST was simulated on the final netlist with clean memories and with a
stuck bit planted in one memory at a time, which it reported with the right
memory and first failing address (see the run records).
