module eq_ring_registers #(
  parameter int REVISION = 2
) (
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         register_write,
  input  logic [7:0]   register_address,
  input  logic [7:0]   register_wdata,
  output logic [7:0]   register_rdata,
  output logic         transfer_request,
  output logic         transfer_config,
  output logic         transfer_enable,
  output logic         transfer_snapshot,
  output logic         transfer_clear,
  input  logic         transfer_acknowledge,
  input  logic         core_reset_active,
  input  logic [119:0] snapshot_data
);

  // revision B comes out of a ring reset with the ports closed; the base opened them
  localparam logic CONTROL_RESET = (REVISION == 1) ? 1'b1 : 1'b0;

  logic         control_enable;
  logic         config_pending;
  logic         snapshot_pending;
  logic         clear_pending;
  logic         acknowledge_sync;
  logic         core_reset_sync;
  logic         core_reset_sync_q;
  logic         core_reset_left;
  logic         transfer_active;
  logic         transfer_idle;
  logic         config_busy;
  logic         snapshot_busy;
  logic         clear_busy;
  logic         write_control;
  logic         write_command;
  logic [119:0] snapshot_registers;

  eq_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .async_in (transfer_acknowledge),
    .sync_out (acknowledge_sync)
  );

  eq_sync u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .async_in (core_reset_active),
    .sync_out (core_reset_sync)
  );

  assign write_control = register_write & (register_address == 8'h01);
  assign write_command = register_write & (register_address == 8'h02);

  // core leaving reset
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      core_reset_sync_q <= 1'b0;
    end else begin
      core_reset_sync_q <= core_reset_sync;
    end
  end

  assign core_reset_left = core_reset_sync_q & ~core_reset_sync;

  // four-phase transfers, configuration before command
  assign transfer_active = transfer_request | acknowledge_sync;
  assign transfer_idle = ~transfer_active;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      control_enable <= CONTROL_RESET;
      config_pending <= 1'b1;
      snapshot_pending <= 1'b0;
      clear_pending <= 1'b0;
      transfer_request <= 1'b0;
    end else begin
      if (transfer_idle & config_pending) begin
        transfer_request <= 1'b1;
        config_pending <= 1'b0;
      end else if (transfer_idle & (snapshot_pending | clear_pending)) begin
        transfer_request <= 1'b1;
        snapshot_pending <= 1'b0;
        clear_pending <= 1'b0;
      end else if (transfer_request & acknowledge_sync) begin
        transfer_request <= 1'b0;
      end
      if (write_control) begin
        control_enable <= register_wdata[0];
      end
      if (write_control | core_reset_left) begin
        config_pending <= 1'b1;
      end
      if (write_command & register_wdata[0]) begin
        snapshot_pending <= 1'b1;
      end
      if (write_command & register_wdata[1]) begin
        clear_pending <= 1'b1;
      end
    end
  end

  // transfer data, held while a transfer is active
  // no reset: after a ring reset the core may still be completing its half
  // of a dropped transfer with these values
  always_ff @(posedge ring_clk) begin
    if (transfer_idle & config_pending) begin
      transfer_config <= 1'b1;
      transfer_enable <= control_enable;
    end else if (transfer_idle & (snapshot_pending | clear_pending)) begin
      transfer_config <= 1'b0;
      transfer_snapshot <= snapshot_pending;
      transfer_clear <= clear_pending;
    end
  end

  // the core holds the snapshot stable while it acknowledges
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      snapshot_registers <= '0;
    end else if (transfer_request & acknowledge_sync & ~transfer_config & transfer_snapshot) begin
      snapshot_registers <= snapshot_data;
    end
  end

  // register read
  assign config_busy = config_pending | (transfer_active & transfer_config);
  assign snapshot_busy = snapshot_pending | (transfer_active & ~transfer_config & transfer_snapshot);
  assign clear_busy = clear_pending | (transfer_active & ~transfer_config & transfer_clear);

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
