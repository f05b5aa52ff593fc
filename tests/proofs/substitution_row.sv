module substitution_row_check (
  input logic              clk,
  input logic              rst_n,
  input logic              busy,
  input logic              backward,
  input logic [2:0]        phase,
  input logic signed [9:0] row
);

  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
    if (reset_seen) begin
      // row sequence
      assert (!backward || (row >= -10'sd1 && row <= 10'sd257));
      assert (!(backward && busy && row == -10'sd1) || phase <= 3'd1);

      // the back band read with its limit at 257 and at 259
      assert ((backward && phase == 3'd5 && row >= 10'sd2 && row <= 10'sd257)
              == (backward && phase == 3'd5 && row >= 10'sd2 && row <= 10'sd259));
    end
  end

endmodule

bind eq_substitution substitution_row_check u_row_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .busy     (busy),
  .backward (backward),
  .phase    (phase),
  .row      (row)
);
