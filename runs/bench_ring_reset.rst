Ring reset bench for revision B
===============================

Under releases 1.0 and 1.1 ``CONTROL`` reset to 0x01 on the ring side, so a
ring reset alone sent ``ENABLE`` = 1 to the core and opened the sample and
path-list ports again, even where software had stopped the core. Revision B
resets it to 0x00. The ring still sends ``CONTROL`` to the core after
``ring_rst_n`` rises, so a ring reset alone now closes both ports until
software writes ``CONTROL``.

The testbench now expects 0x00 wherever it reads ``CONTROL`` after a ring
reset, checks the ports closed after power-on before it writes ``ENABLE`` =
1, and expects IDCODE 0x2EA07001. The new ``ring_reset`` run pulses
``ring_rst_n`` alone with frames in flight and both ports open. It fails if
either port is open at the first ``clk`` edge at or after 16 ``ring_clk``
plus 16 ``clk`` cycles from the release (one cut transfer and the resend,
180 ns) or at any of the 2,000 edges that follow,
if ``CONTROL`` does not read 0x00, if ``ENABLE`` = 1 does not open both ports
within one transfer time (90 ns), or if a symbol of the four frames differs.
The verification document gives the run in full (section Revision B).

Release 1.1's RTL was taken from commit ebf6881 into a folder outside the
checkout and run with the bench of this commit, in the simulator and in
Verilator::

  git archive ebf6881 rtl | tar -x -C DIR
  make bench-rtl BENCH_RUN=+test=ring_reset BENCH_RTL_DIR=DIR/rtl
  make bench-rtl BENCH_RUN=+test=ring_reset

For Verilator the bench was built from ``tb/models/ICGx1_ASAP7_75t_R.v``,
the three memory models, the files of ``design.json`` (from ``DIR/rtl`` for
release 1.1) and ``tb/eq_top_tb.sv``, with the sign-off's options, and run
as ``bench +test=ring_reset +period_ns=1.25``::

  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique
    --x-assign unique --top-module eq_top_tb -o bench FILES

Both builds compiled without error. The two simulators reported the same
errors on each RTL, and the times that the run prints from the release
differ between them by under 0.4 ns. Release 1.1, in the simulator::

  ERROR at 360.625 ns: after power-on: sample port open at 133 and path port at 0 of 133 clk edges before ENABLE was written
  ring reset: sample port last open 179075 ps and path port 179075 ps after the release, bound 180000 ps
  ERROR at 3075.300 ns: CONTROL after a ring reset alone: register 01 reads 01, expected 00
  ERROR at 5510.625 ns: sample port open at 67 of 2001 clk edges from 16 ring_clk and 16 clk cycles after the ring reset
  ERROR at 5510.625 ns: path port open at 2001 of 2001 clk edges from 16 ring_clk and 16 clk cycles after the ring reset
  ERROR at 5510.625 ns: 67 samples and 0 path beats accepted after the ring reset's resend time
  BENCH FAIL: 5 errors

The sample port was open for only 67 edges because frame 1 ended and the
next frame waited for a free bank. Revision B::

  ring reset: sample port last open 30325 ps and path port 30325 ps after the release, bound 180000 ps
  ENABLE = 1: sample port open 21575 ps and path port 21575 ps after the write, bound 90000 ps
  BENCH PASS

Verilator gave 30,000 ps and 21,000 ps for the same two times, and 179,000 ps
for the last open edge on release 1.1.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 RTL (ebf6881)
     - Revision B RTL (a83d08d)
   * - ``ring_reset``, simulator and Verilator
     - FAIL, 5 errors
     - PASS
   * - the other twelve runs, simulator and Verilator
     - FAIL, every run (ports open after power-on, and in ``ring``
       ``CONTROL`` at 0x01)
     - PASS
   * - sign-off ``lock,design,bench,coverage``, top
     - not run
     - PASS, 12 runs, 99.17% of lines, 98.21% of branches
   * - sign-off ``lock,design,bench,coverage``, partition
     - not run
     - PASS, 10 runs, 99.19% of lines, 98.82% of branches
   * - ``make probes`` (13 runs in ``probe-lists`` and ``probe-gram-writes``)
     - not run
     - PASS
   * - TAP, MBIST and x-check benches, RTL view
     - not run
     - PASS, IDCODE 0x2EA07001

The sign-off's bench takes twelve runs at most, so ``ring_reset`` is not
among its runs and is left out of its coverage and mutants. Nothing was run
on netlists. The routed netlists of revision B have not been built, so the
TAP bench's new IDCODE and the gate-level runs of the changed bench are
unchecked there.
