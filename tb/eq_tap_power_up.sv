module eq_tap_power_up;

  int cycles = 0;

  // TRST held high and jtag_tck stopped from power-up, so the TAP is never reset; its MBIST
  // select and start registers power up at 1
  initial begin
    force eq_top_tb.jtag_trst_n = 1'b1;
    force eq_top_tb.dut.u_tap.mbist_select = 1'b1;
    force eq_top_tb.dut.u_tap.mbist_start = 1'b1;
    #0.1;
    release eq_top_tb.dut.u_tap.mbist_select;
    release eq_top_tb.dut.u_tap.mbist_start;
  end

  // after rst_n the memories stay in mission mode and the ports stay open
  always @(posedge eq_top_tb.clk) begin
    if (eq_top_tb.rst_n && eq_top_tb.checks_on) begin
      cycles++;
      if (eq_top_tb.dut.u_tap.mbist_select !== 1'b1 || eq_top_tb.dut.u_tap.mbist_start !== 1'b1)
        eq_top_tb.fail("TAP select or start register left 1 without a TCK edge");
      if (eq_top_tb.dut.mbist_select !== 1'b0 || eq_top_tb.dut.bist_enable !== 1'b0
          || eq_top_tb.dut.partition_bist_enable !== 4'd0)
        eq_top_tb.fail($sformatf("MBIST select %b, reorder enable %b, partition enables %b after rst_n with an unreset TAP",
                                 eq_top_tb.dut.mbist_select, eq_top_tb.dut.bist_enable, eq_top_tb.dut.partition_bist_enable));
    end
  end

  final begin
    if (cycles == 0) $error("no cycle after rst_n was checked");
    else $display("TAP power-up: %0d cycles checked after rst_n", cycles);
  end

endmodule
