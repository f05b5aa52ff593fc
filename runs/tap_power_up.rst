TAP power-up with MBIST select at 1
===================================

A TAP that is never reset and whose ``jtag_tck`` is stopped keeps whatever
its flip-flops powered up with. With its MBIST select register at 1, the
MBIST controller took the select through its synchronizer as soon as
``rst_n`` was released, closed the sample and path ports and handed every
memory to the BIST (design review, fault 24).

The controller now honours select only after it has seen it at 0 since
``rst_n``. The select bit's synchronizer resets to 1, so that its own reset
value never counts as that 0, and an armed flag on ``clk`` gates select,
run requests and the memory enables. Nothing crosses into ``jtag_tck``, and
the TAP still clears select with ``jtag_trst_n`` and Test-Logic-Reset as
before, which arms the controller.

Two runs check it, each with the TAP's select and start flip-flops loaded
with 1 while TRST stays high and TCK stays stopped. ``probe-tap-power-up``
runs the RTL through the workload and compares every symbol.
``xcheck-tap-eq_top`` is the four-state netlist run, which finds the
flip-flops by their RTL names, loads them with one clock edge of their own,
and checks MBIST select and the reorder memories' enable.

.. list-table::
   :header-rows: 1

   * - Run
     - Before the fix
     - After the fix
   * - ``xcheck-tap-eq_top``
     - routed top: MBIST select and enable 1 in 711 of 716 cycles
     - synthesized top: 0 in all 716 cycles; RTL view: 0 in all 716
   * - ``probe-tap-power-up``
     - RTL: ``BENCH FAIL``, select and all enables 1 from 98 ns
     - RTL: ``BENCH PASS``, 62,790 cycles checked, four exact frames

Lines from the logs::

  cycle 10 after reset: MBIST select 1, enable 1
  tap power-up: MBIST select or enable not 0 in 711 of 716 cycles after rst_n
  tap power-up: MBIST select and enable 0 in 716 cycles after rst_n, TAP select register at 1
  TAP power-up: 62790 cycles checked after rst_n

The routed top with the fix was not run, because its layout is rebuilt from
this RTL later. The sign-off bench and coverage of both levels passed on the
fixed RTL, and the ``tap`` run still completes an MBIST run after TRST.
