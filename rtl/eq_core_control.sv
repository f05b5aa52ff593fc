module eq_core_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       transfer_request,
  input  logic [1:0] transfer_kind,
  input  logic       transfer_enable,
  output logic       transfer_acknowledge,
  input  logic       mbist_select,
  output logic       accept_enable,
  output logic       clear,
  output logic       snapshot
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_SNAPSHOT = 2'd2;

  logic       request_sync;
  logic       action;
  logic       control_enable;
  logic [3:0] startup_count;
  logic       started;

  eq_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (transfer_request),
    .sync_out (request_sync)
  );

  // kind and enable are held by the ring side while the request is high
  assign action = request_sync & ~transfer_acknowledge;
  assign clear = action & (transfer_kind == KIND_CLEAR);
  assign snapshot = action & (transfer_kind == KIND_SNAPSHOT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_acknowledge <= 1'b0;
      control_enable <= 1'b1;
    end else begin
      transfer_acknowledge <= request_sync;
      if (action & (transfer_kind == KIND_CONFIG)) begin
        control_enable <= transfer_enable;
      end
    end
  end

  // ports stay closed for 8 cycles after reset
  assign started = startup_count[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      startup_count <= 4'd0;
      accept_enable <= 1'b0;
    end else begin
      if (~started) begin
        startup_count <= startup_count + 4'd1;
      end
      accept_enable <= started & control_enable & ~mbist_select;
    end
  end

endmodule
