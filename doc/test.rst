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

Each change of ``scan_en`` must come between 0 and 2.0 ns after a rising edge
of ``clk``, and at least 8.0 ns before the next one, which is then the first
edge to see it at every scan flip-flop and clock gate. The first capture
pulse therefore follows the fall of ``scan_en`` by at least 8.0 ns.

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
table's last paragraph gives their count.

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
   * - revision B (every release from 1.2 on)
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

The final-netlist MBIST simulation (``make mbist-eq_top``) follows steps 1
to 11 with ``jtag_tck`` at 25 MHz and ``clk`` at 1 GHz, once with clean
memories and polling in step 8, and once with bit 77 of address 90 stuck at
1 in memory 6 (partition 1, band rows, entries 0 to 3) and the fixed wait.
It checks every value that steps 4 to 10 give above, and the whole status
word. The table gives run eq_top 40, on the netlists of the chain table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Computed
     - Clean run, polling
     - Stuck bit, fixed wait
   * - ``clk`` cycles from the Update-DR of ``START`` to ``DONE``
     - 5,131
     - between 5,000 and 5,240, bracketed by the polls
     - not measured
   * - polls until ``DONE`` reads 1
     - 21
     - 21
     - none
   * - ``jtag_tck`` cycles of steps 3 to 10
     - 365 polling, 399 with the wait
     - 365
     - 399
   * - ``clk`` cycles over steps 3 to 10
     - 40 for each ``jtag_tck`` cycle
     - 14,600
     - 15,960
   * - status register
     - 0x1 clean, 0x16800000000000000103 with the stuck bit
     - 0x1
     - 0x16800000000000000103

Stream-port checker
-------------------

``tb/eq_stream_checker.sv`` watches the stream ports of ``eq_top`` in every
run of the testbench. ``eq_top_tb`` instantiates it beside ``dut``, wired to
the nets that it drives into and reads from the ports of ``dut``, and the
checker's file is among the bench's files in ``design.json``. It therefore
counts in the sign-off command's bench, gate simulations, coverage and
mutant draws like the rest of the bench. It was written from
*Richterite-EQ interface*, not from the RTL. Each violation is reported with
``$error``, naming the rule and the ``clk`` cycle, which fails the run; a
line beginning ``STREAM CHECK:`` gives the counts at the end of the run.

Until release 1.5 a ``bind`` statement placed the checker in ``eq_top_tb``,
and the sign-off command's design check counted it as the bench reaching
inside the design (item ``bench/inside``), so the checker ran only in the
project's own targets. The instance replaces the ``bind``; no other line of
the bench changed.

Rules
~~~~~

.. list-table::
   :header-rows: 1

   * - Rule
     - Interface section
   * - both ready outputs and ``m_axis_sym_tvalid`` low at every ``clk``
       edge in reset and at the 8 edges after its release, and an eighth
       of a cycle after ``rst_n`` falls
     - Clocks and resets
   * - both ready outputs low while ``CONTROL.ENABLE`` is 0, and all three
       low while ``SELECT`` is in effect
     - Clocks and resets, Registers, MBIST control register
   * - ``s_axis_path_tready`` low outside the path-list window, and high in
       the window, whether or not a list is offered, from the cycle after
       sample 768 is accepted, except in the slot of sample 0
     - Binding to frames
   * - in the slot of sample 0, exactly one ready output high; the path-list
       port's when, in the cycle before, a beat was accepted, a list was
       partly received, a list had ended the cycle before that, or a list
       was offered while no list had ended since the last sample 0 or while
       no sample was offered
     - Binding to frames
   * - a list in progress ended at the 1,024th slot cycle of sample 0 with
       sample 0 offered, counted from the last path beat offered; from the
       next cycle until sample 0 is accepted ``s_axis_path_tready`` low,
       and the list's ninth beat, 9 - ``b`` cycles after the 1,024th for
       ``b`` beats received, taken as a path ``tlast`` by the two rules on
       sample 0 below
     - Binding to frames
   * - ``s_axis_smp_tready`` low while a frame is filled after an early
       ``tlast``, and at sample 0 while a list is partly received
     - Samples in
   * - sample 0 never accepted with a path beat, nor in the two cycles
       after a path ``tlast``
     - Binding to frames
   * - ``s_axis_smp_tready`` high for an offered sample while the block
       discards, inside a subblock, and at a subblock start whose bank is
       free
     - Samples in
   * - a stalled symbol beat keeps ``tvalid``, ``tdata`` and ``tlast``
     - Symbols out
   * - symbols only for started frames, the first of a frame only after
       its last sample, and ``tlast`` on every 1,024th
     - Symbols out

The checker follows ``CONTROL.ENABLE`` from the ring ports. A write to
``CONTROL`` counts only when the node returns its header with ``DONE`` set,
and its value is taken as uncertain until the transfer's bound has passed
(8 ``ring_clk`` plus 8 ``clk`` cycles, or 16 plus 16 after a reset, added
up when transfers queue), plus one ``clk`` cycle for the port. A transfer
that is in flight while ``rst_n`` is low counts as uncertain when it ends,
since the interface lets a reset repeat or drop it. It follows ``SELECT``
through a model of the TAP, and honours the rule that the controller ignores
``SELECT`` after ``rst_n`` until it has seen it at 0. The interface gives no
latency for the ``SELECT`` synchronizers, so a change is judged 40 ``clk``
cycles after the TAP has made it, one ``jtag_tck`` period at 25 MHz against
``clk`` at 1 GHz. After ``SELECT`` or scan the frame state counts as
undefined until the next ``rst_n``, and only the reset, ``ENABLE``,
``SELECT`` and stall rules apply. The checker fails at the end of a run in
which samples, path beats or symbols were transferred but no cycle of that
stream was judged, or samples were accepted but no slot of sample 0 was
judged.

Left unchecked
~~~~~~~~~~~~~~

Where the interface leaves a time open, the checker judges only what the
ports decide:

* Bank occupancy is known only for the first two frames after ``rst_n``,
  whose banks the reset frees. At a subblock start of a later frame the port
  is judged only after it has been seen open there, and must then stay
  open until the sample is taken. In the slot of sample 0 with an unknown
  bank, only the rule of exactly one ready output is judged.
* A fill stores at most one sample a cycle, so the earliest end of a fill
  and the earliest opening of a window during it are checked, but not the
  actual times. The slot of sample 0 after a fill is judged from the cycle
  in which the sample port is first seen open.
* The sample port is not required high while no sample is offered, except
  as the holder of the slot of sample 0.
* The count toward the end of a stopped list is not known where a fill's
  end is not seen at the ports. From the cycle in which it may have reached
  1,024 until sample 0 is accepted, the slot and the path-list port are not
  judged.
* No port is judged in a cycle in which ``ENABLE`` or ``SELECT`` is
  uncertain, so the first cycle after ``ENABLE`` rises is not judged.
* The throughput bound of 25,600 cycles is not checked, because no run
  offers lists in every cycle. The workload run's ``FIGURE frame_cycles``
  measures it.
* Frames still inside the block when a run ends are counted but not
  flagged, and symbol values, counters, the ring and the TAP are left to
  the testbench.

Targets and results
~~~~~~~~~~~~~~~~~~~

``make bench-rtl`` takes the bench's files from ``design.json``, which
include the checker, and fails on the checker's errors or a missing
summary. ``make bench-rtl-runs`` does the same for every run of
``tb/runs.txt``. On commit 145d57a all 12 runs passed in the simulator with
no violation, as the table below gives, the ``lists`` run with the three
frames of its ``list_tlast_lost`` sequence. The sign-off command's design and
bench checks passed on the same commit (14 of 14 and 17 of 17 items).

.. list-table::
   :header-rows: 1

   * - Run
     - Windows opened as specified, of all
     - Slot cycles of sample 0 judged, held by the path-list port
     - Lists ended by the block
     - Sample ready judged high, low
     - Path ready judged high, low
     - Symbols checked
   * - ``workload``
     - 4 of 4
     - 58,819, 0
     - 0
     - 4,076, 363
     - 1,020, 3,433
     - 4,096
   * - ``stalls``, seed 1
     - 3 of 3
     - 44,264, 0
     - 0
     - 3,065, 371
     - 1,116, 3,593
     - 3,072 (460 stalled beats)
   * - ``lists``
     - 11 of 11
     - 159,790, 1,973
     - 1
     - 11,264, 4,330
     - 4,778, 8,818
     - 11,264
   * - ``channels``
     - 5 of 5
     - 86,987, 37
     - 0
     - 5,120, 420
     - 1,312, 4,201
     - 5,120
   * - ``resets``
     - 5 of 5
     - 70,676, 3,004
     - 0
     - 4,977, 39,767
     - 4,279, 50,266
     - 3,533
   * - ``ring``
     - 7 of 7
     - 108,866, 13
     - 0
     - 6,906, 8,342
     - 1,709, 15,913
     - 7,168
   * - ``tap``
     - 1 of 1
     - 59,906, 9
     - 0
     - 1,024, 25,542
     - 264, 26,295
     - 1,024
   * - ``random``, seed 2
     - 3 of 3
     - 45,805, 0
     - 0
     - 3,056, 366
     - 826, 2,878
     - 3,072 (2,295 stalled beats)
   * - ``random``, seed 3
     - 3 of 3
     - 44,754, 0
     - 0
     - 3,051, 361
     - 1,364, 3,396
     - 3,072 (811 stalled beats)
   * - ``framing``
     - 11 of 11
     - 92,352, 0
     - 0
     - 12,887, 1,069
     - 19,671, 69,948
     - 12,288 (2 fills, 2 discards)
   * - ``realign``
     - 6 of 6
     - 85,991, 0
     - 0
     - 6,891, 1,723
     - 18,733, 8,010
     - 7,168 (2 fills)
   * - ``headroom``
     - 3 of 3
     - 44,983, 0
     - 0
     - 3,051, 362
     - 765, 2,665
     - 3,072

The slot of sample 0 lasts while the partition of sample 0 has no free
bank, so most of its cycles are judged only by the rule of exactly one
ready output. In Verilator from all-ones and random starts of the
testbench's variables (``+verilator+rand+reset+1`` and ``+2``) every run
also passed on the RTL, on commit 59b497a, before the rules of the slot.

``make stream-checker-mutants`` shows the checker failing where the bench
alone passes:

.. list-table::
   :header-rows: 1

   * - Target
     - Change
     - Result on the workload run unless named
   * - ``checker-window-late``
     - the window's opening waits one register
       (``tests/path_window_late.patch``)
     - ``BENCH PASS``, and the checker reports ``s_axis_path_tready`` low
       in the cycle after sample 768
   * - ``checker-window-slot``
     - on the registered form of the ports (see Registered ports), the
       window entry of the ready table for a sample offered with ``tlast``
       stuck at 0 (``tests/window_open_slot.patch``)
     - the checker reports neither ready output high in the slot of sample
       0; the bench with an empty module in the checker's place
       (``tests/stream_checker_absent.sv``) passes on the same copy
   * - ``checker-enable-reset``
     - the core's copy of ``CONTROL`` resets to ``ENABLE`` = 1
       (``tests/control_copy_set.patch``)
     - ``BENCH PASS``, and the checker reports both ports open after the
       power-on ``rst_n`` while ``ENABLE`` is 0
   * - ``checker-blind``
     - a second checker instance, bound to ``eq_top_tb``, that sees
       ``scan_mode`` at 1
     - that instance fails, having judged no cycle of any stream
   * - ``checker-list-cut``
     - the path-list port left open after the block has ended a stopped list
       (``tests/list_cut_port_open.patch``), in the ``lists`` run
     - the checker reports ``s_axis_path_tready`` high after the block
       ended the list, before sample 0 is accepted (the bench's own check
       fails there too)

The first five targets passed on commit e769aa9, and ``checker-list-cut`` on
commit 145d57a. ``checker-faults`` binds five
more instances into the ``stalls`` run, each seeing one port changed
(``tests/stream_checker_faults.sv``). These extra instances are project
tests only; the sign-off's bench holds only the instance in ``eq_top_tb``.
The bench and that instance pass, and each extra instance reports the rule
that its change breaks:

.. list-table::
   :header-rows: 1

   * - Instance
     - Port as the instance sees it
     - First report of the rule
   * - ``u_fault_reset``
     - ``s_axis_smp_tready`` forced high while ``rst_n`` is low
     - sample ready 1 in reset, cycle 5
   * - ``u_fault_release``
     - ``s_axis_smp_tready`` equal to ``rst_n``
     - sample ready 1 in the first cycle after ``rst_n`` rose
   * - ``u_fault_window``
     - ``s_axis_path_tready`` also high with ``s_axis_smp_tready``
     - path ready 1 outside the window, at sample 1 of frame 0
   * - ``u_fault_tlast``
     - ``m_axis_sym_tlast`` inverted
     - ``tlast`` 1 on symbol 0 of frame 0
   * - ``u_fault_hold``
     - bit 0 of ``m_axis_sym_tdata`` toggled with ``ring_clk``
     - a stalled beat changed, cycle 17,111

The rules for ``SELECT``, the fall with ``rst_n`` between clock edges, the
fill, the discard and sample 0 against the path list are not yet shown
failing by such a change.

Registered ports
~~~~~~~~~~~~~~~~

A form of the sample and path-list ports in which every ``tvalid``,
``tdata`` and ``tlast`` bit enters a register at the pin, and each
``tready`` is chosen among registers by the registered offers, stands at
commit 3bb8124 (taken from commit 5a79131 and its branch). It is not in
the release. ``make probe-registered-ports`` shows its port timing equal to
release 1.5's in all 12 runs, and the checker catches its window mutant
(``checker-window-slot``). The sign-off command's bench on that form with
the mutant failed 10 of 12 runs on the rule of the slot of sample 0, from
``clk`` cycle 2,551 of ``workload`` on; ``channels`` and ``tap`` passed.

The sign-off command's mutant draw on that form drew another survivor in
its place: in ``eq_path_broadcast`` line 98, the path port's ``tready``
stuck at 1 in the busy flag for a beat offered in the cycle,
``list_busy_next[1]``. The top's draw was 25 of 30, against the bar of 26.
``make probe-registered-survivor`` shows that this mutant leaves the port
trace of every run equal to release 1.5's. Read from the RTL, and not
proved, it can change the ports only in the first cycle after the ports
open again in the slot of sample 0 while a second list and sample 0 are
both offered: no run of the bench reaches that case, and the checker does
not judge that cycle. The form therefore stays out until a bench run
reaches it.
