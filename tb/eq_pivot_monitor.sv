module eq_pivot_monitor #(
  parameter int LOOP_LIMIT = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              busy,
  input  logic              start,
  input  logic              done,
  input  logic [3:0]        phase,
  input  logic signed [9:0] row,
  input  logic [37:0]       pivot
);

  localparam logic [3:0] PIVOT_PHASE = 4'd13;
  localparam logic [3:0] SCALE_PHASE = 4'd8;

  longint cycle = 0;
  longint pivot_cycle = -1;
  longint scale_cycle = -1;
  longint start_cycle = -1;
  int     loops = 0;
  int     loop_min = 1 << 30;
  int     loop_max = 0;
  int     to_scale_max = 0;
  int     from_scale_max = 0;
  int     factor_cycles = 0;
  int     over = 0;
  logic [37:0] pivot_seen;
  bit     loaded = 1'b0;

  // the pivot register takes the next row's pivot at the end of phase 13; U[j][1] is scaled
  // at the end of phase 8 and feeds the square that the next pivot subtracts
  // the pivot register changes only at the edges counted as loads
  always @(posedge clk) begin
    if (rst_n && busy && pivot !== pivot_seen && !loaded)
      $error("%m: pivot changed at cycle %0d outside a counted load", cycle);
    pivot_seen <= pivot;
    loaded <= busy && phase == PIVOT_PHASE;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      pivot_cycle <= -1;
      scale_cycle <= -1;
    end else begin
      if (start) begin
        start_cycle <= cycle;
        pivot_cycle <= -1;
      end
      if (done && start_cycle >= 0) factor_cycles <= int'(cycle - start_cycle);
      if (busy && phase == SCALE_PHASE && row >= 0 && row <= 255) begin
        scale_cycle <= cycle;
        if (pivot_cycle >= 0 && cycle - pivot_cycle > to_scale_max) to_scale_max <= int'(cycle - pivot_cycle);
      end
      if (busy && phase == PIVOT_PHASE && row >= -1 && row <= 254) begin
        if (pivot_cycle >= 0) begin
          int loop;
          loop = int'(cycle - pivot_cycle);
          loops <= loops + 1;
          if (loop < loop_min) loop_min <= loop;
          if (loop > loop_max) loop_max <= loop;
          if (scale_cycle > pivot_cycle && cycle - scale_cycle > from_scale_max)
            from_scale_max <= int'(cycle - scale_cycle);
          if (loop > LOOP_LIMIT) begin
            over <= over + 1;
            $error("%m: pivot of row %0d %0d cycles after the previous one, limit %0d", row + 1, loop, LOOP_LIMIT);
          end
        end
        pivot_cycle <= cycle;
      end
    end
  end

  final begin
    if (loops == 0) begin
      $error("%m: no pivot loop was measured");
    end else begin
      $display("PIVOT %m: %0d loops, %0d to %0d cycles pivot to pivot (limit %0d), pivot to U[j][1] %0d, U[j][1] to pivot %0d, factor %0d cycles start to done",
               loops, loop_min, loop_max, LOOP_LIMIT, to_scale_max, from_scale_max, factor_cycles);
    end
  end

endmodule

bind eq_cholesky eq_pivot_monitor u_pivot_monitor (
  .clk   (clk),
  .rst_n (rst_n),
  .busy  (busy),
  .start (start),
  .done  (done),
  .phase (phase),
  .row   (row),
  .pivot (pivot)
);
