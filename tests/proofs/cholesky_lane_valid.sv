module cholesky_copy #(
  parameter bit MUTANT = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [255:0]      band_rdata,
  input  logic              load,
  input  logic [43:0][79:0] load_value
);

  logic                done;
  logic                band_req;
  logic                band_we;
  logic [7:0]          band_addr;
  logic [255:0]        band_wdata;
  logic [1:0]          lane_valid;
  logic [1:0][31:0]    lane_a;
  logic [1:0][31:0]    lane_b;
  logic [1:0]          lane_conj;
  logic [1:0]          lane_sub;
  logic [1:0][79:0]    lane_acc;
  logic [1:0][7:0]     lane_tag;
  logic [1:0]          lane_out_valid;
  logic [1:0][79:0]    lane_out_acc;
  logic [1:0][7:0]     lane_out_tag;
  logic [43:0]         store_write;
  logic [43:0][79:0]   store_value;
  logic [43:0][79:0]   window;
  logic                clamp;
  logic                saturated;

  if (MUTANT) begin : g_engine
    eq_cholesky_mutant u_engine (.*, .stored (window));
  end else begin : g_engine
    eq_cholesky u_engine (.*, .stored (window));
  end

  eq_lane_bank u_lanes (
    .clk       (clk),
    .in_valid  (lane_valid),
    .in_a      (lane_a),
    .in_b      (lane_b),
    .in_conj   (lane_conj),
    .in_sub    (lane_sub),
    .in_acc    (lane_acc),
    .in_tag    (lane_tag),
    .out_valid (lane_out_valid),
    .out_acc   (lane_out_acc),
    .out_tag   (lane_out_tag)
  );

  // the Gram builder's window while it is idle: the gate of an entry opens only on a store,
  // and entries of column 0 keep 40 bits. load gives both copies the same contents to start from.
  for (genvar e = 0; e < 44; e++) begin : g_window
    localparam bit NARROW = (e == 0) || (e == 1) || (e == 3) || (e == 6) || (e == 10) || (e == 15) || (e == 21) || (e == 28);

    logic [79:0] value;

    always_ff @(posedge clk) begin
      if (load) begin
        value <= load_value[e];
      end else if (store_write[e]) begin
        value <= NARROW ? {40'd0, store_value[e][39:0]} : store_value[e];
      end
    end

    assign window[e] = NARROW ? {40'd0, value[39:0]} : value;
  end

endmodule

// design and mutant side by side on the same band data; the lanes and the window are their own
module cholesky_pair (
  input logic              clk,
  input logic              rst_n,
  input logic              start,
  input logic [255:0]      band_rdata,
  input logic              load,
  input logic [43:0][79:0] load_value
);

  cholesky_copy #(.MUTANT (1'b0)) u_design (.*);
  cholesky_copy #(.MUTANT (1'b1)) u_mutant (.*);

  `define SAME(name) (u_design.name == u_mutant.name)
  `define ENGINE(name) `SAME(g_engine.u_engine.name)
  `define LANE(l, name) `SAME(u_lanes.g_lane[l].u_lane.name)

  logic        same_control;
  logic        same_pivot;
  logic [1:0]  same_lane;
  logic [43:0] same_entry;
  logic        same_ports;
  logic        same_band_write;

  assign same_control = `ENGINE(busy) && `ENGINE(done) && `ENGINE(phase) && `ENGINE(row) &&
                        `ENGINE(band_req) && `ENGINE(band_we) && `ENGINE(rdata_valid) && `ENGINE(band_addr) &&
                        `ENGINE(clamp) && `ENGINE(saturated);

  assign same_pivot = `ENGINE(pivot) && `ENGINE(square_re_high) && `ENGINE(square_re_low) &&
                      `ENGINE(square_im_high) && `ENGINE(square_im_low) && `ENGINE(square_re) && `ENGINE(square_im) &&
                      `ENGINE(square_sum);

  for (genvar l = 0; l < 2; l++) begin : g_same_lane
    assign same_lane[l] = `LANE(l, input_valid) && `LANE(l, input_a) && `LANE(l, input_b) && `LANE(l, input_conj) &&
                          `LANE(l, input_sub) && `LANE(l, input_tag) && `LANE(l, half_valid) &&
                          `LANE(l, half_sub) && `LANE(l, half_tag) && `LANE(l, re_low) && `LANE(l, re_high) &&
                          `LANE(l, im_low) && `LANE(l, im_high) && `LANE(l, product_valid) && `LANE(l, product_sub) &&
                          `LANE(l, product_tag) && `LANE(l, product_re) && `LANE(l, product_im) &&
                          `LANE(l, out_valid) && `LANE(l, out_tag) && `LANE(l, out_acc);
  end

  for (genvar e = 0; e < 44; e++) begin : g_same_entry
    assign same_entry[e] = `SAME(window[e]);
  end

  assign same_ports = `SAME(done) && `SAME(band_req) && `SAME(band_we) && `SAME(band_addr) && `SAME(clamp) &&
                      `SAME(saturated);

  assign same_band_write = !u_design.band_req || !u_design.band_we || `SAME(band_wdata);

  logic              busy;
  logic [3:0]        phase;
  logic signed [9:0] row;

  assign busy = u_design.g_engine.u_engine.busy;
  assign phase = u_design.g_engine.u_engine.phase;
  assign row = u_design.g_engine.u_engine.row;

endmodule

// rows -7 to -1: from any window contents, both copies hold the same state at row 0
module cholesky_lead_in (
  input logic              clk,
  input logic              rst_n,
  input logic              start,
  input logic [255:0]      band_rdata,
  input logic              load,
  input logic [43:0][79:0] load_value
);

  cholesky_pair u_pair (.*);

  logic [3:0] step = 4'd0;

  always @(posedge clk) step <= (step == 4'd15) ? step : step + 4'd1;

  // reset and the window loaded in the first cycle, four idle cycles to empty the lanes,
  // then the only start
  always @* begin
    assume (rst_n == (step != 4'd0));
    assume (load == (step == 4'd0));
    assume (start == (step == 4'd5));
  end

  always @* begin
    // band_addr has no reset, so the copies agree from the second cycle after it
    if (step >= 4'd2) begin
      assert (u_pair.same_control);
      assert (u_pair.same_ports);
      assert (u_pair.same_band_write);
    end

    // at row 0 the window, the lanes and the pivot agree; the reciprocal square root still holds
    // row -1's pivot until phase 6, and the scaler's results reach no store before phase 8
    if (step != 4'd0 && u_pair.busy && u_pair.row == 10'sd0 && u_pair.phase == 4'd0) begin
      assert ((&u_pair.same_entry) && (&u_pair.same_lane) && u_pair.same_pivot);
    end
  end

endmodule

// line 211 as drawn and as written, on the same inputs: where their updates differ
module cholesky_issue (
  input logic              clk,
  input logic              rst_n,
  input logic              start,
  input logic [255:0]      band_rdata,
  input logic [1:0]        lane_out_valid,
  input logic [1:0][79:0]  lane_out_acc,
  input logic [1:0][7:0]   lane_out_tag,
  input logic [43:0][79:0] stored
);

  logic [1:0] design_valid;
  logic [1:0] mutant_valid;

  eq_cholesky u_design (
    .clk, .rst_n, .start, .band_rdata, .lane_out_valid, .lane_out_acc, .lane_out_tag, .stored,
    .done (), .band_req (), .band_we (), .band_addr (), .band_wdata (), .lane_valid (design_valid),
    .lane_a (), .lane_b (), .lane_conj (), .lane_sub (), .lane_acc (), .lane_tag (), .store_write (),
    .store_value (), .clamp (), .saturated ()
  );

  eq_cholesky_mutant u_mutant (
    .clk, .rst_n, .start, .band_rdata, .lane_out_valid, .lane_out_acc, .lane_out_tag, .stored,
    .done (), .band_req (), .band_we (), .band_addr (), .band_wdata (), .lane_valid (mutant_valid),
    .lane_a (), .lane_b (), .lane_conj (), .lane_sub (), .lane_acc (), .lane_tag (), .store_write (),
    .store_value (), .clamp (), .saturated ()
  );

  logic              first = 1'b1;
  logic              busy;
  logic [3:0]        phase;
  logic signed [9:0] row;
  logic [1:0]        scheduled;

  always @(posedge clk) first <= 1'b0;
  always @* if (first) assume (!rst_n);

  assign busy = u_design.busy;
  assign phase = u_design.phase;
  assign row = u_design.row;

  // every phase has an update on both lanes but phase 9 on lane 1
  assign scheduled = (phase == 4'd9) ? 2'b01 : 2'b11;

  always @(posedge clk) begin
    if (!first) begin
      assert (u_mutant.busy == busy && u_mutant.phase == phase && u_mutant.row == row);

      // row sequence
      assert (!busy || (row >= -10'sd7 && row <= 10'sd256 && phase <= 4'd13));
      assert (!busy || row != 10'sd256 || phase <= 4'd1);

      // the two forms agree but in phases 0 to 9 of rows -7 and 255
      if (!(busy && phase <= 4'd9 && (row == -10'sd7 || row == 10'sd255))) assert (mutant_valid == design_valid);

      // row -7: the mutant adds the whole schedule of phases 0 to 9
      if (busy && phase <= 4'd9 && row == -10'sd7) assert (design_valid == 2'b00 && mutant_valid == scheduled);

      // row 255: the mutant drops the updates of row 254 and then issues nothing, as the design does
      if (busy && phase <= 4'd9 && row == 10'sd255) assert (design_valid == scheduled && mutant_valid == 2'b00);
      if (busy && row >= 10'sd255 && !(row == 10'sd255 && phase <= 4'd9)) assert (design_valid == 2'b00);
    end
  end

endmodule
