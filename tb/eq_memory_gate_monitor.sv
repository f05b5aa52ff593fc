module eq_memory_gate_monitor (
  input  logic clk,
  input  logic macro_clk,
  input  logic macro_enable
);

  longint edges = 0;
  longint enabled = 0;
  longint gated = 0;
  longint stopped = 0;
  logic   taken = 1'b0;
  logic   expected = 1'b0;

  // ce_in as the macro samples it, against the gated edge that the macro sees
  always @(posedge clk) begin
    expected <= macro_enable;
    edges <= edges + 1;
    if (macro_enable) enabled <= enabled + 1;
  end

  always @(posedge macro_clk) begin
    taken = 1'b1;
    gated <= gated + 1;
  end

  // checked half a cycle later, once the gated edge of the same clk edge has passed
  always @(negedge clk) begin
    if (expected && !taken) begin
      stopped <= stopped + 1;
      if (stopped < 5) $error("%m: ce_in high on a clk edge that the clock gate stopped, at %0t", $time);
    end
    taken = 1'b0;
  end

  final begin
    if (enabled == 0) begin
      $error("%m: ce_in was never high");
    end else begin
      $display("MEMORY GATE %m: %0d clk edges, %0d with ce_in high, %0d gated edges, %0d stopped with ce_in high",
               edges, enabled, gated, stopped);
    end
  end

endmodule

bind eq_sram_256x32 eq_memory_gate_monitor u_gate_monitor (
  .clk          (clk),
  .macro_clk    (macro_clk),
  .macro_enable (macro_enable)
);

bind eq_sram_256x128 eq_memory_gate_monitor u_gate_monitor (
  .clk          (clk),
  .macro_clk    (macro_clk),
  .macro_enable (macro_enable)
);

bind eq_sram_256x64 eq_memory_gate_monitor u_gate_monitor (
  .clk          (clk),
  .macro_clk    (macro_clk),
  .macro_enable (macro_enable)
);
