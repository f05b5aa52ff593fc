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

The table below was traced from the final netlists of both levels by the
chain tracer of the netlist simulations (``tb/netlist/trace_chains.py``), and
the scan shift simulation passed 512 bits through every chain. A chain shifts
by one flip-flop a cycle, so ``scan_out`` shows the first bit shifted in after
as many cycles as the chain has flip-flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Partition and its chain
     - Flip-flops
     - Lockup latches
     - ``scan_out`` inverted
   * - 0
     - 0, 0
     - 2,421
     - 2
     - yes
   * - 1
     - 0, 1
     - 2,422
     - 2
     - no
   * - 2
     - 0, 2
     - 2,421
     - 2
     - yes
   * - 3
     - 0, 3
     - 2,422
     - 2
     - no
   * - 4
     - 0, 4
     - 2,420
     - 3
     - no
   * - 5
     - 1, 0
     - 2,422
     - 2
     - no
   * - 6
     - 1, 1
     - 2,421
     - 2
     - yes
   * - 7
     - 1, 2
     - 2,422
     - 2
     - no
   * - 8
     - 1, 3
     - 2,421
     - 2
     - yes
   * - 9
     - 1, 4
     - 2,421
     - 2
     - yes
   * - 10
     - 2, 0
     - 2,422
     - 3
     - no
   * - 11
     - 2, 1
     - 2,421
     - 2
     - yes
   * - 12
     - 2, 2
     - 2,421
     - 2
     - yes
   * - 13
     - 2, 3
     - 2,422
     - 2
     - no
   * - 14
     - 2, 4
     - 2,420
     - 2
     - no
   * - 15
     - 3, 0
     - 2,422
     - 2
     - no
   * - 16
     - 3, 1
     - 2,422
     - 2
     - no
   * - 17
     - 3, 2
     - 2,422
     - 2
     - no
   * - 18
     - 3, 3
     - 2,421
     - 2
     - yes
   * - 19
     - 3, 4
     - 2,421
     - 2
     - yes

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
   (``SELECT`` = 1). A ``SELECT`` that is already 1 when ``rst_n`` rises is
   ignored until it has been 0, which step 2 ensures.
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
