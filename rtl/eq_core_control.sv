module eq_core_control (
  input  logic clk,
  input  logic rst_n,
  input  logic transfer_request,
  input  logic transfer_config,
  input  logic transfer_enable,
  input  logic transfer_snapshot,
  input  logic transfer_clear,
  output logic transfer_acknowledge,
  output logic core_reset_active,
  input  logic mbist_select,
  output logic accept_enable,
  output logic partition_clear,
  output logic snapshot,
  output logic clear
);

  logic       request_sync;
  logic       start;
  logic       command_start;
  logic [1:0] command_step;
  logic       command_apply;
  logic       control_enable;
  logic [3:0] startup_count;
  logic       started;

  eq_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (transfer_request),
    .sync_out (request_sync)
  );

  // reset indication for the ring side, which resends CONTROL when it falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_active <= 1'b1;
    end else begin
      core_reset_active <= 1'b0;
    end
  end

  // transfer data is held by the ring side until the acknowledge is seen
  assign start = request_sync & ~transfer_acknowledge & ~(|command_step);
  assign command_start = start & ~transfer_config;

  // a partition clears its counters at the second edge after cfg_clear rises
  // (input register, then the counter), so the snapshot and the clear of the
  // top's counters wait for that edge to take the partitions' last counts
  assign command_apply = command_step[1];
  assign partition_clear = command_start & transfer_clear;
  assign snapshot = command_apply & transfer_snapshot;
  assign clear = command_apply & transfer_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_step <= 2'd0;
      transfer_acknowledge <= 1'b0;
      control_enable <= 1'b0;
    end else begin
      command_step <= {command_step[0], command_start};
      if ((start & transfer_config) | command_apply) begin
        transfer_acknowledge <= 1'b1;
      end else if (~request_sync) begin
        transfer_acknowledge <= 1'b0;
      end
      if (start & transfer_config) begin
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
