module eq_gram_write_monitor (
  input logic             clk,
  input logic [1:0]       back_valid,
  input logic [1:0]       back_final,
  input logic [1:0][3:0]  back_shift,
  input logic [1:0][79:0] lane_out_acc
);

  longint writes = 0;
  longint clipped = 0;
  longint largest = 0;

  function automatic longint magnitude(logic signed [39:0] value, logic [3:0] shift);
    logic signed [41:0] scaled;
    longint rounded;
    scaled = $signed({value, 2'b0}) >>> shift;
    rounded = longint'((scaled + 42'sd16384) >>> 15);
    return rounded < 0 ? -rounded : rounded;
  endfunction

  // write-backs before a row is complete: how close they come to the 16-bit clip
  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (back_valid[lane] && !back_final[lane]) begin
        longint re;
        longint im;
        re = magnitude(lane_out_acc[lane][39:0], back_shift[lane]);
        im = magnitude(lane_out_acc[lane][79:40], back_shift[lane]);
        writes++;
        if (re > largest) largest = re;
        if (im > largest) largest = im;
        if (re > 32767 || im > 32767) clipped++;
      end
    end
  end

  final begin
    $display("GRAM %m: %0d write-backs before the last, %0d beyond 16 bits, largest %0d (clip above 32767)",
             writes, clipped, largest);
  end

endmodule

bind eq_gram eq_gram_write_monitor u_write_monitor (
  .clk          (clk),
  .back_valid   (back_valid),
  .back_final   (back_final),
  .back_shift   (back_shift),
  .lane_out_acc (lane_out_acc)
);
