module eq_status (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             frame_sent,
  input  logic             framing_error,
  input  logic             list_missing,
  input  logic             list_replaced,
  input  logic             list_malformed,
  input  logic [3:0][15:0] stat_clamps,
  input  logic [3:0]       stat_saturated,
  input  logic             mbist_select,
  input  logic             partition_clear,
  input  logic             snapshot,
  input  logic             clear,
  output logic [3:0]       cfg_clear,
  output logic [119:0]     snapshot_data
);

  logic [15:0] frames;
  logic [7:0]  framing_errors;
  logic [7:0]  lists_missing;
  logic [7:0]  lists_replaced;
  logic [7:0]  lists_malformed;

  // partition clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_clear <= 4'd0;
    end else begin
      cfg_clear <= {4{partition_clear}};
    end
  end

  // counters
  // a clear keeps the event of its own cycle, so with a snapshot in the same
  // cycle every event lands in exactly one of the two
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frames <= 16'd0;
      framing_errors <= 8'd0;
      lists_missing <= 8'd0;
      lists_replaced <= 8'd0;
      lists_malformed <= 8'd0;
    end else if (clear) begin
      frames <= {15'd0, frame_sent};
      framing_errors <= {7'd0, framing_error};
      lists_missing <= {7'd0, list_missing};
      lists_replaced <= {7'd0, list_replaced};
      lists_malformed <= {7'd0, list_malformed};
    end else begin
      if (frame_sent) begin
        frames <= frames + 16'd1;
      end
      if (framing_error & (framing_errors != 8'hFF)) begin
        framing_errors <= framing_errors + 8'd1;
      end
      if (list_missing & (lists_missing != 8'hFF)) begin
        lists_missing <= lists_missing + 8'd1;
      end
      if (list_replaced & (lists_replaced != 8'hFF)) begin
        lists_replaced <= lists_replaced + 8'd1;
      end
      if (list_malformed & (lists_malformed != 8'hFF)) begin
        lists_malformed <= lists_malformed + 8'd1;
      end
    end
  end

  // snapshot in one cycle
  // the partition outputs leave flip-flops and load only this register, so
  // it is their register at this end and lines up with their clear
  // no reset here: the ring side may be sampling these when a core reset
  // arrives, and only a snapshot loads them
  always_ff @(posedge clk) begin
    if (snapshot) begin
      snapshot_data <= {stat_clamps, lists_malformed, lists_replaced, lists_missing, framing_errors, frames,
                        3'd0, mbist_select, stat_saturated};
    end
  end

endmodule
