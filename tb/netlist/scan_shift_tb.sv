`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 5;
`endif
  localparam int MAX_CYCLES = 1 << 16;
  localparam int MATCH_BITS = 64;

  logic              clk = 1'b0;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [31:0]       description [2*CHAINS];
  int                length [CHAINS];
  logic              inverted [CHAINS];
  logic [15:0]       lfsr [CHAINS];
  logic              history [CHAINS][MAX_CYCLES];
  logic              observed [CHAINS][MAX_CYCLES];
  int                measured [CHAINS];
  logic              measured_inverted [CHAINS];
  int                check_bits;
  int                cycles;
  int                longest;
  int                shortest;
  int                checked;
  int                errors;
  int                length_errors;
  string             file;
  string             measured_file;

`ifdef TOP_LEVEL
  wire [31:0] m_axis_sym_tdata;
  wire [7:0]  ring_out_data;

  eq_top dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .s_axis_smp_tdata   (32'd0),
    .s_axis_smp_tvalid  (1'b0),
    .s_axis_smp_tready  (),
    .s_axis_smp_tlast   (1'b0),
    .s_axis_path_tdata  (64'd0),
    .s_axis_path_tvalid (1'b0),
    .s_axis_path_tready (),
    .s_axis_path_tlast  (1'b0),
    .m_axis_sym_tdata   (m_axis_sym_tdata),
    .m_axis_sym_tvalid  (),
    .m_axis_sym_tready  (1'b0),
    .m_axis_sym_tlast   (),
    .ring_clk           (clk),
    .ring_rst_n         (1'b1),
    .ring_in_data       (8'd0),
    .ring_in_valid      (1'b0),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (),
    .jtag_tck           (1'b0),
    .jtag_trst_n        (1'b0),
    .jtag_tms           (1'b1),
    .jtag_tdi           (1'b0),
    .jtag_tdo           (),
    .jtag_tdo_en        (),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`else
  wire [31:0] sym_data;
  wire [15:0] stat_clamps;
  wire [3:0]  bist_fail;

  eq_partition dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .partition_index (2'd0),
    .smp_valid       (1'b0),
    .smp_ready       (),
    .smp_data        (32'd0),
    .smp_last        (1'b0),
    .path_valid      (1'b0),
    .path_ready      (),
    .path_data       (64'd0),
    .path_last       (1'b0),
    .sym_valid       (),
    .sym_ready       (1'b0),
    .sym_data        (sym_data),
    .sym_last        (),
    .bist_enable     (1'b0),
    .bist_read       (1'b0),
    .bist_write      (1'b0),
    .bist_address    (8'd0),
    .bist_pattern    (2'd0),
    .bist_fail       (bist_fail),
    .cfg_clear       (1'b0),
    .stat_clamps     (stat_clamps),
    .stat_saturated  (),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // chain description
  initial begin
    if (!$value$plusargs("chains=%s", file)) begin
      $fatal(1, "no chain description: +chains=FILE");
    end
    if (!$value$plusargs("check_bits=%d", check_bits)) begin
      check_bits = 512;
    end
    for (int i = 0; i < 2 * CHAINS; i++) begin
      description[i] = 'x;
    end
    $readmemh(file, description);
    longest = 0;
    shortest = MAX_CYCLES;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(description[2*c]) || $isunknown(description[2*c+1]) || description[2*c] == 0) begin
        $fatal(1, "chain %0d: no length in %s", c, file);
      end
      length[c] = description[2*c];
      inverted[c] = description[2*c+1][0];
      if (length[c] > longest) begin
        longest = length[c];
      end
      if (length[c] < shortest) begin
        shortest = length[c];
      end
    end
    cycles = longest + check_bits;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flip-flops are longer than the bench holds", longest);
    end
  end

  // shift, each chain with its own sequence so that a swapped chain shows
  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    checked = 0;
    errors = 0;
    #1;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hACE1 ^ (16'(c) * 16'h3B07);
    end
    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        history[c][n] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
        lfsr[c] = {lfsr[c][0] ^ lfsr[c][2] ^ lfsr[c][3] ^ lfsr[c][5], lfsr[c][15:1]};
      end
      #4;
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][n] = scan_out[c];
        if (n >= length[c] && n < length[c] + check_bits) begin
          checked++;
          if (scan_out[c] !== (history[c][n - length[c]] ^ inverted[c])) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d: bit %0d out as %b, expected %b", c, n - length[c], scan_out[c],
                       history[c][n - length[c]] ^ inverted[c]);
            end
          end
        end
      end
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    // lengths from the shifted data alone, for the chain description to compare with
    length_errors = 0;
    for (int c = 0; c < CHAINS; c++) begin
      measured[c] = 0;
      for (int delay = 1; delay + MATCH_BITS <= cycles && measured[c] == 0; delay++) begin
        for (int polarity = 0; polarity < 2 && measured[c] == 0; polarity++) begin
          bit matched;
          matched = 1'b1;
          for (int n = delay; n < cycles && matched; n++) begin
            matched = observed[c][n] === (history[c][n - delay] ^ polarity[0]);
          end
          if (matched) begin
            measured[c] = delay;
            measured_inverted[c] = polarity[0];
          end
        end
      end
      if (measured[c] == 0) begin
        length_errors++;
        $display("chain %0d: scan_out matches no delay of scan_in", c);
      end else if (measured[c] != length[c] || measured_inverted[c] != inverted[c]) begin
        length_errors++;
        $display("chain %0d: measured %0d flip-flops, inverted %b; described %0d, inverted %b", c,
                 measured[c], measured_inverted[c], length[c], inverted[c]);
      end
    end
    if ($value$plusargs("measured=%s", measured_file)) begin
      int handle;
      handle = $fopen(measured_file, "w");
      if (handle == 0) begin
        $fatal(1, "cannot write %s", measured_file);
      end
      for (int c = 0; c < CHAINS; c++) begin
        if (measured[c] != 0) begin
          $fdisplay(handle, "%0d %0d %0d", c, measured[c], measured_inverted[c]);
        end
      end
      $fclose(handle);
    end

    if (checked != CHAINS * check_bits) begin
      $error("checked %0d bits, expected %0d", checked, CHAINS * check_bits);
    end else if (errors != 0 || length_errors != 0) begin
      $error("scan shift: %0d of %0d bits wrong, %0d chains measured otherwise than described", errors,
             checked, length_errors);
    end else begin
      $display("scan shift: %0d chains, %0d bits each after %0d to %0d flip-flops, all right and measured as described",
               CHAINS, check_bits, shortest, longest);
    end
    $finish;
  end

endmodule
