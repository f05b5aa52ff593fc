module eq_gram_write_monitor (
  input logic             clk,
  input logic [1:0]       back_valid,
  input logic [1:0]       back_final,
  input logic [1:0][5:0]  back_index,
  input logic [1:0][3:0]  back_shift,
  input logic [1:0][79:0] lane_out_acc
);

  localparam int FILTER_BASE = 36;

  longint writes = 0;
  longint clipped = 0;
  longint largest = 0;
  longint filter_writes = 0;
  longint filter_clipped = 0;
  longint filter_largest = 0;

  function automatic longint magnitude(logic signed [39:0] value, logic [3:0] shift);
    logic signed [41:0] scaled;
    longint rounded;
    scaled = $signed({value, 2'b0}) >>> shift;
    rounded = longint'((scaled + 42'sd16384) >>> 15);
    return rounded < 0 ? -rounded : rounded;
  endfunction

  // write-backs before a row is complete: how close they come to the 16-bit clip at the band
  // scale, with band entries and matched-filter sums counted apart
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (back_valid[lane] && !back_final[lane]) begin
        longint re;
        longint im;
        longint part;
        re = magnitude(lane_out_acc[lane][39:0], back_shift[lane]);
        im = magnitude(lane_out_acc[lane][79:40], back_shift[lane]);
        part = re > im ? re : im;
        if (back_index[lane] >= 6'(FILTER_BASE)) begin
          filter_writes++;
          if (part > filter_largest) filter_largest = part;
          if (part > 32767) filter_clipped++;
        end else begin
          writes++;
          if (part > largest) largest = part;
          if (part > 32767) clipped++;
        end
      end
    end
  end

  final begin
    $display("GRAM %m: %0d write-backs before the last, %0d beyond 16 bits, largest %0d (clip above 32767)",
             writes, clipped, largest);
    $display("FILTER %m: %0d sums before the last delay, %0d beyond 16 bits at the band scale, largest %0d",
             filter_writes, filter_clipped, filter_largest);
  end

endmodule

bind eq_gram eq_gram_write_monitor u_write_monitor (
  .clk          (clk),
  .back_valid   (back_valid),
  .back_final   (back_final),
  .back_index   (back_index),
  .back_shift   (back_shift),
  .lane_out_acc (lane_out_acc)
);
