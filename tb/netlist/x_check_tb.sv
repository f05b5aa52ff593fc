`timescale 1ns/1ps

module x_check_tb;

  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  bit   checking = 1'b0;
`ifdef TAP_UNRESET
  `include "registers.svh"
  int   select_cycles = 0;
  int   select_errors = 0;
`endif

  always #0.5 clk = ~clk;

`ifdef TOP_LEVEL
  logic       ring_clk = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       jtag_tck = 1'b0;
`ifdef TAP_UNRESET
  logic       jtag_trst_n = 1'b1;
`else
  logic       jtag_trst_n = 1'b0;
`endif
  wire        s_axis_smp_tready;
  wire        s_axis_path_tready;
  wire [31:0] m_axis_sym_tdata;
  wire        m_axis_sym_tvalid;
  wire        m_axis_sym_tlast;
  wire [7:0]  ring_out_data;
  wire        ring_out_valid;
  wire        jtag_tdo;
  wire        jtag_tdo_en;
  wire [19:0] scan_out;

  always #5 ring_clk = ~ring_clk;
`ifndef TAP_UNRESET
  always #20 jtag_tck = ~jtag_tck;
`endif

  eq_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axis_smp_tdata   (32'd0),
    .s_axis_smp_tvalid  (1'b0),
    .s_axis_smp_tready  (s_axis_smp_tready),
    .s_axis_smp_tlast   (1'b0),
    .s_axis_path_tdata  (64'd0),
    .s_axis_path_tvalid (1'b0),
    .s_axis_path_tready (s_axis_path_tready),
    .s_axis_path_tlast  (1'b0),
    .m_axis_sym_tdata   (m_axis_sym_tdata),
    .m_axis_sym_tvalid  (m_axis_sym_tvalid),
    .m_axis_sym_tready  (1'b1),
    .m_axis_sym_tlast   (m_axis_sym_tlast),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_data       (8'd0),
    .ring_in_valid      (1'b0),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .jtag_tck           (jtag_tck),
    .jtag_trst_n        (jtag_trst_n),
    .jtag_tms           (1'b1),
    .jtag_tdi           (1'b0),
    .jtag_tdo           (jtag_tdo),
    .jtag_tdo_en        (jtag_tdo_en),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (20'd0),
    .scan_out           (scan_out)
  );

`ifdef TAP_UNRESET
  // an unreset TAP drives jtag_tdo_en from an unknown state
  wire [4:0] control = {s_axis_smp_tready, s_axis_path_tready, m_axis_sym_tvalid, m_axis_sym_tlast,
                        ring_out_valid};
  localparam string NAMES = "s_axis_smp_tready s_axis_path_tready m_axis_sym_tvalid m_axis_sym_tlast ring_out_valid";
`else
  wire [5:0] control = {s_axis_smp_tready, s_axis_path_tready, m_axis_sym_tvalid, m_axis_sym_tlast,
                        ring_out_valid, jtag_tdo_en};
  localparam string NAMES = "s_axis_smp_tready s_axis_path_tready m_axis_sym_tvalid m_axis_sym_tlast ring_out_valid jtag_tdo_en";
`endif
`else
  wire        smp_ready;
  wire        path_ready;
  wire        sym_valid;
  wire [31:0] sym_data;
  wire        sym_last;
  wire [3:0]  bist_fail;
  wire [15:0] stat_clamps;
  wire        stat_saturated;
  wire [4:0]  scan_out;

  eq_partition dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .partition_index (2'd1),
    .smp_valid       (1'b0),
    .smp_ready       (smp_ready),
    .smp_data        (32'd0),
    .smp_last        (1'b0),
    .path_valid      (1'b0),
    .path_ready      (path_ready),
    .path_data       (64'd0),
    .path_last       (1'b0),
    .sym_valid       (sym_valid),
    .sym_ready       (1'b1),
    .sym_data        (sym_data),
    .sym_last        (sym_last),
    .bist_enable     (1'b0),
    .bist_read       (1'b0),
    .bist_write      (1'b0),
    .bist_address    (8'd0),
    .bist_pattern    (2'd0),
    .bist_fail       (bist_fail),
    .cfg_clear       (1'b0),
    .stat_clamps     (stat_clamps),
    .stat_saturated  (stat_saturated),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (5'd0),
    .scan_out        (scan_out)
  );

  wire [7:0] control = {smp_ready, path_ready, sym_valid, sym_last, bist_fail};
  localparam string NAMES = "smp_ready path_ready sym_valid sym_last bist_fail[3:0]";
`endif

  // resets held with every clock running, then released
  initial begin
`ifdef TOP_LEVEL
`ifndef TAP_UNRESET
    #100 jtag_trst_n = 1'b1;
`endif
`endif
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
`ifdef TOP_LEVEL
    ring_rst_n = 1'b1;
`endif
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
`ifdef TOP_LEVEL
    // let the ring send CONTROL to the core
    repeat (40) @(posedge ring_clk);
`endif
    if (cycle == 0) begin
      $error("no cycle was checked");
    end else if (errors != 0) begin
      $error("x check: %0d of %0d cycles with an unknown control output", errors, cycle);
    end else begin
      $display("x check: %0d cycles after reset, no unknown control output (%s)", cycle, NAMES);
    end
`ifdef TAP_UNRESET
    if (select_cycles == 0) begin
      $error("no cycle of MBIST select was checked");
    end else if (select_errors != 0) begin
      $error("tap power-up: MBIST select or enable not 0 in %0d of %0d cycles after rst_n", select_errors, select_cycles);
    end else begin
      $display("tap power-up: MBIST select and enable 0 in %0d cycles after rst_n, TAP select register at 1",
               select_cycles);
    end
`endif
    $finish;
  end

`ifdef TAP_UNRESET
  // TAP select and start registers powered up at 1, with TRST high and jtag_tck stopped;
  // a clock edge on the flip-flop alone loads them, so the netlist needs no state deposit
  initial begin
`ifdef TAP_SELECT_VARIABLE
    force `TAP_SELECT_VARIABLE = 1'b1;
    force `TAP_START_VARIABLE = 1'b1;
    #1;
    release `TAP_SELECT_VARIABLE;
    release `TAP_START_VARIABLE;
`else
    force `TAP_SELECT_D = 1'b1;
    force `TAP_START_D = 1'b1;
    force `TAP_SELECT_CLK = 1'b0;
    force `TAP_START_CLK = 1'b0;
    #1;
    force `TAP_SELECT_CLK = 1'b1;
    force `TAP_START_CLK = 1'b1;
    #1;
    release `TAP_SELECT_D;
    release `TAP_START_D;
    release `TAP_SELECT_CLK;
    release `TAP_START_CLK;
`endif
    #1;
    if (`TAP_SELECT_VALUE !== 1'b1 || `TAP_START_VALUE !== 1'b1)
      $error("TAP select and start registers read %b %b after loading 1", `TAP_SELECT_VALUE, `TAP_START_VALUE);
  end

  always @(negedge clk) begin
    if (checking) begin
      select_cycles++;
      if (`TAP_SELECT_VALUE !== 1'b1) begin
        select_errors++;
        if (select_errors <= 5) $display("cycle %0d after reset: TAP select register %b", select_cycles, `TAP_SELECT_VALUE);
      end
      if (`MBIST_SELECT_VALUE !== 1'b0 || `MBIST_ENABLE_VALUE !== 1'b0) begin
        select_errors++;
        if (select_errors <= 5)
          $display("cycle %0d after reset: MBIST select %b, enable %b", select_cycles, `MBIST_SELECT_VALUE, `MBIST_ENABLE_VALUE);
      end
    end
  end
`endif

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(control)) begin
        errors++;
        if (errors <= 5) begin
          $display("cycle %0d after reset: control outputs %b (%s)", cycle, control, NAMES);
        end
      end
    end
  end

endmodule
