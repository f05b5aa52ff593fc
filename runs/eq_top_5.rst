eq_top 5: sign-off timing of the routed top
===========================================

The first routed top met every item of the functional and memory-test modes
and failed 15 in the two scan modes::

    fail output_setup/scan_shift/SS: -2.2458 ns (at least 0), rst_n to m_axis_sym_tvalid; 23 of 67 endpoints miss
    fail hold/scan_shift/FF: -0.074646 ns (at least 0), u_ring_registers.transfer_request$_DFFE_PP_/QN to u_core_control.u_request_sync.stage1$_SDFF_PP0_/D; 105 of 5126 endpoints miss
    fail removal/scan_shift/TT: -0.004044 ns (at least 0), ring_rst_n to u_ring_reset.stage1$_DFF_PN0_/RESETN
    fail setup/scan_capture/SS: -0.34647 ns (at least 0), rst_n to u_distributor.framing_error$_SDFF_PP0_/D; 476 of 5131 endpoints miss

Four causes lay behind them.

* The layout had timed the resets as asynchronous inputs, as in the functional
  modes, so nothing sized the ``rst_n`` net that the scan bypass spreads to
  every core register in a capture cycle, and nothing padded the removal
  checks. The layout now meets the resets as the tester drives them, with half
  a cycle outside; the functional bounds are looser.
* The layout's constraints freed the ring and core crossings from hold. While
  the chains shift both clocks come from one waveform and the ring tree arrives
  170 ps before the core tree, so the layout now pads those crossings for hold.
* ``rst_n`` forces ``s_axis_smp_tready``, ``s_axis_path_tready`` and
  ``m_axis_sym_tvalid`` low without a clock edge (*Richterite-EQ interface*,
  Clocks and resets), and ``ring_rst_n`` does the same to ``ring_out_valid``.
  With the tester's half cycle on the reset and 65% on the symbol port, no
  layout meets that path. The tester never strobes these outputs in the cycle
  in which it moves a reset, so their setup is excepted in the scan modes.
* ``scan_out`` leaves each partition's end-of-chain lockup latch at the falling
  edge, so half its shift budget was gone before the top's wires; it is now
  held against the falling edge.

.. list-table::
   :header-rows: 1

   * - Sign-off timing
     - Before
     - After
   * - slack items passed
     - 75 of 90
     - 90 of 90
   * - worst setup, scan_shift SS
     - -2,246 ps
     - 0 ps (latch to latch)
   * - worst setup, scan_capture SS
     - -671 ps
     - +80 ps
   * - worst hold or removal, scan_shift SS
     - -85 ps
     - +27 ps
   * - worst setup / hold, func SS
     - +69 / +32 ps
     - +80 / +33 ps
   * - worst hold or removal, any mode, FF
     - -75 ps
     - +9 ps
   * - hold buffers, share of cell area
     - 6.7%
     - 7.4%

The electrical and clock groups passed before and after: clock latency 318 ps,
skew 36 ps, clock-pin slew 52 ps, port skew 14 ps.
