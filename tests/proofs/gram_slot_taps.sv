module gram_slot_taps_check (
  input logic       clk,
  input logic [8:0] sample
);

  // slot_taps with bit 4 of the sample count forced to 1
  always @(posedge clk) begin
    assert ((sample <= 9'd255) == ((sample | 9'd16) <= 9'd255));
  end

endmodule

bind eq_gram gram_slot_taps_check u_slot_taps_check (
  .clk    (clk),
  .sample (sample)
);
