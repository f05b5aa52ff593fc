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
1, and expects IDCODE 0x2EA07001. The ``ring_reset`` sequence pulses
``ring_rst_n`` alone with frames in flight and both ports open. It fails if
either port is open at the first ``clk`` edge at or after 16 ``ring_clk``
plus 16 ``clk`` cycles from the release (one cut transfer and the resend,
180 ns) or at any of the 2,000 edges that follow,
if ``CONTROL`` does not read 0x00, if ``ENABLE`` = 1 does not open both ports
within one transfer time (90 ns), or if a symbol of the four frames differs.
The verification document gives the run in full (section Revision B). It was
first added as a thirteenth run, which the sign-off's bench could not take,
and now ends the ``ring`` run, while ``+test=ring_reset`` still runs it
alone.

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

In the ring run
---------------

The sign-off runs the twelve runs of ``design.json``, so the sequence was
moved to the end of the ``ring`` run, after its last snapshot and clear, and
``tb/runs.txt`` went back to those twelve lines. The sequence loads the
workload case itself and counts its four frames from where it starts. The
``ring`` run was then taken on both RTLs::

  make bench-rtl BENCH_RUN=+test=ring BENCH_RTL_DIR=DIR/rtl
  make bench-rtl BENCH_RUN=+test=ring

For Verilator, release 1.1's bench was built with the sign-off's own build
command and the files of ``DIR/rtl``. Release 1.1 fails first on the reset
value of ``CONTROL``, and the run goes on to the ring reset, where all four of
its checks fail. In the simulator::

  ERROR at 315.300 ns: reset value: register 01 reads 01, expected 00
  ring reset: sample port last open 179075 ps and path port 179075 ps after the release, bound 180000 ps
  ERROR at 77865.300 ns: CONTROL after a ring reset alone: register 01 reads 01, expected 00
  ERROR at 80300.625 ns: sample port open at 67 of 2001 clk edges from 16 ring_clk and 16 clk cycles after the ring reset
  ERROR at 80300.625 ns: path port open at 2001 of 2001 clk edges from 16 ring_clk and 16 clk cycles after the ring reset
  ERROR at 80300.625 ns: 67 samples and 0 path beats accepted after the ring reset's resend time
  BENCH FAIL: 5 errors

Verilator reported the same five errors at the same times, with 179,000 ps
for the last open edge. On revision B the ``ring`` run passes in both, with
the same times as the run alone (30,325 ps and 21,575 ps in the simulator,
30,000 ps and 21,000 ps in Verilator).

The sign-off's Verilator bench was timed before and after the change, run by
run and one run at a time, on a machine shared with other builds (load about
17 on 15 cores). The ``ring`` run doubles, and the twelve together stay well
inside the 40 s that the sign-off allows.

.. list-table::
   :header-rows: 1

   * - Run
     - Before, s
     - After, s
   * - ``ring`` (simulated time)
     - 0.90 to 1.07 (75 us)
     - 1.93 (154 us)
   * - the other eleven
     - 14.4 to 16.2
     - 15.5
   * - all twelve
     - 15.3 to 17.2
     - 17.4
   * - all twelve, in the sign-off at ``-j 4``, summed
     - 16.8
     - 17.8

The MBIST bench of the final netlist
------------------------------------

The final-netlist MBIST bench checked that both ready outputs are low while
MBIST is selected, but it never drove the ring, so under revision B
``ENABLE`` stayed 0 and the check held whatever the MBIST gating did. The
bench now writes ``CONTROL`` with ``ENABLE`` = 1 over the ring after reset.
The sample port must open within 144 ``clk`` cycles of the write, and the
path port, which stays closed in the slot of sample 0 while no list is
offered, must take an empty one-beat list within 16 cycles. A sample and a
list are then offered from the update of ``SELECT`` until the release, and
every ``clk`` edge with either port open counts as a failure.

It was run on the RTL view only (``make mbist-eq_top eq_top_VIEW=rtl``),
because no routed netlist of revision B stands in this checkout. Revision B
passed both runs, clean and with the planted fault::

  mbist: sample port open 18 clk cycles after ENABLE = 1 was written, path port 1 after a list was offered
  mbist: done after 26 polls, all 20 memories passed
  mbist: done after a wait of 160 tck cycles, memory 6 alone failed, first at address 90

A copy of the RTL outside the checkout, with ``& ~mbist_select`` taken out of
the core's accept enable, was given to the same target through
``NETLIST_RTL``. The bench fails on it::

  ready high while MBIST is selected: 1 0
  ready high while MBIST is selected: 1 1
  ready high at 11840 clk edges while MBIST was selected with both ports offered
  ERROR: tb/netlist/mbist_tb.sv:348: mbist: 3 checks failed

The bench of the previous commit passed on the same copy (``mbist: done after
26 polls, all 20 memories passed``). With the write of 0x01 changed to 0x00
in a copy of the new bench, its three opening checks fail on revision B::

  sample tready low 144 clk cycles after ENABLE = 1 was written
  path tready low 16 clk cycles after a list was offered
  sample tready low before MBIST is selected

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 RTL (ebf6881)
     - Revision B RTL
   * - ``ring_reset`` alone, simulator and Verilator
     - FAIL, 5 errors
     - PASS
   * - ``ring`` with the sequence, simulator and Verilator
     - FAIL, 5 errors, 4 of them from the ring reset
     - PASS
   * - the other eleven runs, simulator and Verilator
     - FAIL, every run (ports open after power-on)
     - PASS
   * - sign-off ``lock,design,bench,coverage``, top
     - not run
     - PASS, 12 runs, 99.17% of lines (1,901 of 1,917), 98.21% of
       branches (1,044 of 1,063)
   * - sign-off ``lock,design,bench,coverage``, partition
     - not run
     - PASS, 10 runs, ``ring`` among them, 99.19% of lines (1,352 of
       1,363), 98.82% of branches (755 of 764)
   * - sign-off ``mutants``, top
     - not run
     - PASS, 26 of 30 and 20 of 20 caught, the four survivors of release
       1.1 (``access_write``, ``address_delay[6]``, Cholesky
       ``lane_valid``, lane 1 ``eq_saturate``)
   * - ``make probe-lists probe-gram-writes probe-tap-power-up probe-pivot``
       (12 runs in the first two)
     - not run
     - PASS
   * - MBIST bench, RTL view
     - not run
     - PASS; FAIL, 3 checks, without the MBIST gating
   * - TAP and x-check benches, RTL view
     - not run
     - PASS, IDCODE 0x2EA07001

Coverage of the top is what it was with the sequence outside the bench,
because the lines that it reaches are reached by other runs as well, and the
top's draw catches what it caught before. The partition's mutants were not
run. Nothing in this record was run on netlists. The first routed netlists of
revision B came later, in runs eq_top 24 and 25, whose sign-off ran the
extended ``ring`` run on both netlists of each level and whose netlist
simulations passed the TAP bench with IDCODE 0x2EA07001 and the MBIST
bench's new checks (``netlist_simulations.txt``).
