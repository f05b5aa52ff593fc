module eq_ring_registers (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         register_write,
  input  logic [7:0]   register_address,
  input  logic [7:0]   register_wdata,
  output logic [7:0]   register_rdata,
  output logic         transfer_request,
  output logic [1:0]   transfer_kind,
  output logic         transfer_enable,
  input  logic         transfer_acknowledge,
  input  logic [119:0] snapshot_data
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_CLEAR = 2'd1;
  localparam logic [1:0] KIND_SNAPSHOT = 2'd2;

  logic         control_enable;
  logic         config_pending;
  logic         clear_pending;
  logic         snapshot_pending;
  logic         acknowledge_sync;
  logic         transfer_active;
  logic         transfer_idle;
  logic         config_busy;
  logic         clear_busy;
  logic         snapshot_busy;
  logic         write_control;
  logic         write_command;
  logic [119:0] snapshot_registers;

  eq_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .async_in (transfer_acknowledge),
    .sync_out (acknowledge_sync)
  );

  assign write_control = register_write & (register_address == 8'h01);
  assign write_command = register_write & (register_address == 8'h02);

  // four-phase transfers, configuration then clear then snapshot
  assign transfer_active = transfer_request | acknowledge_sync;
  assign transfer_idle = ~transfer_active;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      config_pending <= 1'b1;
      clear_pending <= 1'b0;
      snapshot_pending <= 1'b0;
      transfer_request <= 1'b0;
      transfer_kind <= KIND_CONFIG;
      transfer_enable <= 1'b1;
    end else begin
      if (transfer_idle) begin
        if (config_pending) begin
          transfer_request <= 1'b1;
          transfer_kind <= KIND_CONFIG;
          transfer_enable <= control_enable;
          config_pending <= 1'b0;
        end else if (clear_pending) begin
          transfer_request <= 1'b1;
          transfer_kind <= KIND_CLEAR;
          clear_pending <= 1'b0;
        end else if (snapshot_pending) begin
          transfer_request <= 1'b1;
          transfer_kind <= KIND_SNAPSHOT;
          snapshot_pending <= 1'b0;
        end
      end else if (transfer_request & acknowledge_sync) begin
        transfer_request <= 1'b0;
      end
      if (write_control) begin
        control_enable <= register_wdata[0];
        config_pending <= 1'b1;
      end
      if (write_command & register_wdata[1]) begin
        clear_pending <= 1'b1;
      end
      if (write_command & register_wdata[0]) begin
        snapshot_pending <= 1'b1;
      end
    end
  end

  // the core holds the counters stable while it acknowledges
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      snapshot_registers <= '0;
    end else if (transfer_request & acknowledge_sync & (transfer_kind == KIND_SNAPSHOT)) begin
      snapshot_registers <= snapshot_data;
    end
  end

  // register read
  assign config_busy = config_pending | (transfer_active & (transfer_kind == KIND_CONFIG));
  assign clear_busy = clear_pending | (transfer_active & (transfer_kind == KIND_CLEAR));
  assign snapshot_busy = snapshot_pending | (transfer_active & (transfer_kind == KIND_SNAPSHOT));

  always_comb begin
    register_rdata = 8'h00;
    if (register_address == 8'h00) begin
      register_rdata = 8'hE7;
    end else if (register_address == 8'h01) begin
      register_rdata = {7'd0, control_enable};
    end else if (register_address == 8'h02) begin
      register_rdata = {5'd0, config_busy, clear_busy, snapshot_busy};
    end else if ((register_address >= 8'h03) && (register_address <= 8'h11)) begin
      register_rdata = snapshot_registers[8 * (register_address - 8'h03) +: 8];
    end
  end

endmodule
