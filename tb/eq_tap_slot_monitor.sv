module eq_tap_slot_monitor (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        phase_gram,
  input  logic        tap_request_valid,
  input  logic        gram_lane_valid,
  input  logic [79:0] gram_lane_acc
);

  // a tap request takes lane 0 with the Gram builder's operand, three cycles later, as its accumulator
  logic [2:0] tap_issued;
  int         requests = 0;
  int         errors = 0;

  always @(posedge clk) begin
    tap_issued <= {tap_issued[1:0], reset_n && phase_gram && tap_request_valid};
    if (reset_n && phase_gram && tap_request_valid && gram_lane_valid) begin
      $error("%m: a tap request and a Gram operation on lane 0 in one cycle");
      errors <= errors + 1;
    end
    if (tap_issued[2]) begin
      requests <= requests + 1;
      if (gram_lane_acc != '0) begin
        $error("%m: tap request with the Gram operand %h", gram_lane_acc);
        errors <= errors + 1;
      end
    end
  end

  final begin
    if (requests == 0) begin
      $error("%m: no tap request was seen");
    end else begin
      $display("TAP SLOTS %m: %0d requests on lane 0, %0d with a Gram operation or operand", requests, errors);
    end
  end

endmodule

bind eq_partition eq_tap_slot_monitor u_tap_slot_monitor (
  .clk               (clk),
  .reset_n           (reset_n),
  .phase_gram        (phase_gram),
  .tap_request_valid (tap_request_valid),
  .gram_lane_valid   (gram_lane_valid[0]),
  .gram_lane_acc     (gram_lane_acc[0])
);
