module eq_step_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] step,
  input  logic       setup_start,
  input  logic       gram_start,
  input  logic       cholesky_start,
  input  logic       substitution_start,
  input  logic       substitution_done
);

  longint cycle = 0;
  longint setup_at = -1;
  longint gram_at = -1;
  longint cholesky_at = -1;
  longint substitution_at = -1;
  int     solves = 0;
  int     setup_cycles [$];
  int     gram_cycles [$];
  int     cholesky_cycles [$];
  int     substitution_cycles [$];
  int     solve_cycles [$];
  int     between [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (setup_start) begin
        if (setup_at >= 0) between.push_back(int'(cycle - setup_at));
        setup_at <= cycle;
      end
      if (gram_start && setup_at >= 0) begin
        setup_cycles.push_back(int'(cycle - setup_at));
        gram_at <= cycle;
      end
      if (cholesky_start && gram_at >= 0) begin
        gram_cycles.push_back(int'(cycle - gram_at));
        cholesky_at <= cycle;
      end
      if (substitution_start && cholesky_at >= 0) begin
        cholesky_cycles.push_back(int'(cycle - cholesky_at));
        substitution_at <= cycle;
      end
      if (substitution_done && substitution_at >= 0) begin
        substitution_cycles.push_back(int'(cycle + 1 - substitution_at));
        solve_cycles.push_back(int'(cycle + 1 - setup_at));
        solves <= solves + 1;
      end
    end
  end

  function automatic string range(int values [$]);
    int low;
    int high;
    if (values.size() == 0) return "none";
    low = values.min()[0];
    high = values.max()[0];
    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  final begin
    if (solves == 0) begin
      $error("%m: no solve was measured");
    end else begin
      $display("STEPS %m: %0d solves, setup %s, taps and Gram %s, Cholesky %s, substitution %s, solve %s, solve start to solve start %s cycles",
               solves, range(setup_cycles), range(gram_cycles), range(cholesky_cycles), range(substitution_cycles),
               range(solve_cycles), range(between));
    end
  end

endmodule

bind eq_partition_control eq_step_monitor u_step_monitor (
  .clk                (clk),
  .rst_n              (rst_n),
  .step               (step),
  .setup_start        (setup_start),
  .gram_start         (gram_start),
  .cholesky_start     (cholesky_start),
  .substitution_start (substitution_start),
  .substitution_done  (substitution_done)
);
