Richterite-EQ production test
=============================

The block has full scan on ``clk`` and ``ring_clk``, a memory BIST over all
20 memories, and an IEEE 1149.1 TAP that runs the BIST.

Scan
----

Every flip-flop on ``clk`` and ``ring_clk`` is a scan flip-flop, except the
two stages of each reset synchronizer. TAP flip-flops are not scanned,
because the TAP runs the test. Clock gates take ``scan_en`` on their test
enable, so every gated register shifts and every memory is clocked.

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
     - 100 MHz (10 ns)
     - the same waveform as ``clk``
   * - scan capture
     - 1
     - 0
     - up to 1 GHz (1.0 ns)
     - up to 100 MHz (10 ns)

Shift protocol
~~~~~~~~~~~~~~

The tester holds these inputs for the whole scan test:

* ``scan_mode`` at 1. The reset synchronizers are then bypassed, so ``rst_n``
  and ``ring_rst_n`` act directly on the registers.
* ``rst_n`` and ``ring_rst_n`` high, unless a pattern tests them.
* ``jtag_trst_n`` low and ``jtag_tck`` stopped, which keeps the TAP in
  Test-Logic-Reset and the MBIST select at 0.

To shift, ``scan_en`` is set to 1 and ``clk`` and ``ring_clk`` are driven
with one 10 ns waveform from the tester, because the chains cross between the
two clocks and that crossing is timed only as one domain. ``scan_in`` is
applied before each rising edge. Each rising edge moves every chain by one
flip-flop. The lockup latches are transparent while their clock is low, so
they add no cycle. The last element of every chain is a lockup latch on its
partition's tree of ``clk``, which passes the bit on at the falling edge, so
``scan_out`` is strobed while ``clk`` is high. After as many rising edges as
the chain has flip-flops, ``scan_out`` shows the first bit shifted in. A chain
marked inverted in the table below delivers the inverse of every bit applied
at ``scan_in``.

To capture, ``scan_en`` is set to 0 for the capture cycle, and ``clk`` is
pulsed at up to 1 GHz and ``ring_clk`` at up to 100 MHz. Paths between the
two clocks have no hold check in capture, because the clocks are
asynchronous in operation, so a capture cycle pulses only one of them.
``scan_en`` then returns to 1 before the next shift edge.

Chains
~~~~~~

There are 20 chains. Chain ``i = 5k + c`` runs from ``scan_in[i]`` through a
segment of the top's flip-flops, a lockup latch on the top's tree of
``clk``, chain ``c`` of partition ``k``, and a lockup latch on partition
``k``'s tree of ``clk``, to ``scan_out[i]``. Where a top segment starts with
``ring_clk`` flip-flops, a lockup latch on ``ring_clk`` follows them.
Flip-flops are stitched in placement order. The kit's scan flip-flop has an
inverting output alone, so a chain may invert its data. The spare
flip-flops for metal-only changes are left out of the chains, and the
table's last paragraph gives their count. The table is traced from release
1.3's routed netlists.

.. include:: scan_chains.inc

Test access port
----------------

The TAP, its instructions, the MBIST control and status registers and the
order of the memories in the status register are specified in
*Richterite-EQ interface*, sections TAP and Memory BIST. Every register
shifts least significant bit first. Capture-DR loads the IDCODE 0x2EA07001
under IDCODE, 0 into the bypass register, the current value of the MBIST
control register under MBIST_CONTROL and the status under MBIST_STATUS.
Chip integration replaces the IDCODE's manufacturer field (bits 11:1).

IDCODE check
~~~~~~~~~~~~

The IDCODE tells revision B from the base of releases 1.0 and 1.1. Both
have part number 0xEA07, and they differ in the version field alone.

.. list-table::
   :header-rows: 1

   * - Revision
     - Version, bits 31:28
     - IDCODE, manufacturer field 0
   * - revision B (releases 1.2 and 1.3)
     - 2
     - 0x2EA07001
   * - base (releases 1.0 and 1.1)
     - 1
     - 0x1EA07001

The check needs no clock but ``jtag_tck``:

1. Pulse ``jtag_trst_n`` low for at least 40 ns. The instruction is then
   IDCODE.
2. Give one ``jtag_tck`` cycle with ``jtag_tms`` at 0, to Run-Test/Idle.
3. Give ``jtag_tms`` 1, 0, 0 to reach Shift-DR through Capture-DR.
4. Shift 32 bits, with ``jtag_tms`` at 1 on the last, to Exit1-DR, and
   read ``jtag_tdo`` for each.
5. Give ``jtag_tms`` 1, 0 to return through Update-DR to Run-Test/Idle.
6. Check bits 31:28 and 27:12 against the table above, bit 0 against 1,
   and bits 11:1 against the manufacturer code set at chip integration.

Steps 2 to 5 take 38 ``jtag_tck`` cycles.

Memory BIST
-----------

A run makes the 5,120 March C- operations of every memory, one in every
``clk`` cycle, on all 20 memories in parallel. The procedure below meets the
controller's rule that ``SELECT`` is honoured only after it has been seen at
0 since ``rst_n``, because ``jtag_trst_n`` clears ``SELECT`` before ``rst_n``
is released.

Procedure
~~~~~~~~~

With ``scan_mode`` and ``scan_en`` at 0, ``clk`` at 1 GHz, ``ring_clk``
running and functional traffic stopped:

1. Pulse ``jtag_trst_n`` low for at least 40 ns. ``jtag_tck`` may be
   stopped.
2. Hold ``rst_n`` low for at least 16 ``clk`` cycles, then release it.
3. Give one ``jtag_tck`` cycle with ``jtag_tms`` at 0, to Run-Test/Idle.
4. Load MBIST_CONTROL (1000). Shift-IR shifts out 0001.
5. Shift 01 into the data register (``SELECT`` = 1). It shifts out 00.
   ``s_axis_smp_tready`` and ``s_axis_path_tready`` stay low while
   ``SELECT`` is 1.
6. Shift 11 into the data register (``START`` = 1). It shifts out 01.
7. Load MBIST_STATUS (1001).
8. Poll ``DONE``: go through Select-DR-Scan and Capture-DR to Shift-DR,
   read ``jtag_tdo``, which is ``DONE``, and return through Exit1-DR and
   Update-DR to Run-Test/Idle. A poll takes 6 ``jtag_tck`` cycles. Repeat
   until ``DONE`` is 1. A tester without a polling loop instead waits 160
   ``jtag_tck`` cycles in Run-Test/Idle, then goes on to step 9.
9. Shift out the 182 bits of the status register and check them against the
   expected values below.
10. Load MBIST_CONTROL and shift in 00. It shifts out 11.
11. Pulse ``rst_n`` for at least 16 ``clk`` cycles before functional use,
    because the memories and the partitions' state are left undefined.

A register scan from Run-Test/Idle back to Run-Test/Idle takes the
register's length plus 5 ``jtag_tck`` cycles, and an instruction load 10.

.. list-table::
   :header-rows: 1

   * - Result
     - ``DONE``
     - ``FAIL``
     - Fail flags
     - Addresses
     - Status register
   * - every memory passed
     - 1
     - 0
     - all 0
     - all 0
     - 0x1
   * - memory 6 failed, first at address 90 (example)
     - 1
     - 1
     - bit 8 alone
     - 90 in bits 77:70, others 0
     - 0x16800000000000000103

Run length
~~~~~~~~~~

``DONE`` rises 5,131 ``clk`` cycles after the Update-DR that sets
``START``: 2 synchronizer stages, 1 cycle to start, the 5,120 operations and
8 cycles in which the last reads return their fail bits. That is 5.13 us at
1 GHz, or 128.3 ``jtag_tck`` cycles at 25 MHz. ``DONE`` reaches the status
register through a two-flop synchronizer on ``jtag_tck``, so a Capture-DR
sees it 2 ``jtag_tck`` cycles later. At 25 MHz and 1 GHz the capture must
therefore come at least 131 ``jtag_tck`` cycles after that Update-DR, and
step 8's wait of 160 cycles after the 10 of step 7 and the 3 of the status
scan's start gives 173.

The final-netlist MBIST simulation (``make mbist-eq_top``, on release 1.1's
netlists of the chain table) follows steps 1 to 11 with ``jtag_tck`` at
25 MHz and ``clk`` at 1 GHz, once with clean memories and polling in
step 8, and once with bit 77 of address 90 stuck at 1 in memory 6
(partition 1, band rows, entries 0 to 3) and the fixed wait. It checks every value that steps 4 to 10
give above, and the whole status word.

.. list-table::
   :header-rows: 1

   * - Figure
     - Computed
     - Clean run, polling
     - Stuck bit, fixed wait
   * - ``clk`` cycles from the Update-DR of ``START`` to ``DONE``
     - 5,131
     - between 4,960 and 5,152, bracketed by the polls
     - not measured
   * - polls until ``DONE`` reads 1
     - 26
     - 26
     - none
   * - ``jtag_tck`` cycles of steps 3 to 10
     - 395 polling, 399 with the wait
     - 395
     - 399
   * - ``clk`` cycles over steps 3 to 10
     - 32 for each ``jtag_tck`` cycle
     - 12,640
     - 12,768
   * - status register
     - 0x1 clean, 0x16800000000000000103 with the stuck bit
     - 0x1
     - 0x16800000000000000103
