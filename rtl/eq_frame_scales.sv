module eq_frame_scales (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0]       list_count,
  input  logic [15:0]      list_s2,
  input  logic [7:0][31:0] list_gain,
  input  logic [7:0][2:0]  list_delay,
  output logic             done,
  output logic [3:0]       scale_gain,
  output logic [3:0]       scale_band,
  output logic [4:0]       scale_z,
  output logic [37:0]      s2_term
);

  // two scans over delay and path, the peak first and then the energy
  logic       scanning;
  logic       second_pass;
  logic [5:0] scan_index;
  logic [2:0] scan_delay;
  logic [2:0] scan_path;
  logic       restart;

  assign scan_delay = scan_index[5:3];
  assign scan_path = scan_index[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      second_pass <= 1'b0;
      scan_index <= '0;
    end else if (start || restart) begin
      scanning <= 1'b1;
      second_pass <= restart;
      scan_index <= '0;
    end else if (scanning) begin
      scanning <= scan_index != 6'd63;
      scan_index <= scan_index + 6'd1;
    end
  end

  // selected gain
  logic        select_valid;
  logic        select_match;
  logic        select_group_start;
  logic        select_group_end;
  logic [31:0] select_gain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= scanning;
    end
  end

  always_ff @(posedge clk) begin
    select_match <= (list_delay[scan_path] == scan_delay) && ({1'b0, scan_path} < list_count);
    select_group_start <= scan_path == 3'd0;
    select_group_end <= scan_path == 3'd7;
    select_gain <= list_gain[scan_path];
  end

  // magnitude |re| + |im|
  logic [15:0] gain_re_abs;
  logic [15:0] gain_im_abs;

  assign gain_re_abs = select_gain[15] ? 16'(-select_gain[15:0]) : select_gain[15:0];
  assign gain_im_abs = select_gain[31] ? 16'(-select_gain[31:16]) : select_gain[31:16];

  logic        magnitude_valid;
  logic        magnitude_group_start;
  logic        magnitude_group_end;
  logic        magnitude_last;
  logic [16:0] magnitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_last <= 1'b0;
    end else begin
      magnitude_valid <= select_valid;
      magnitude_last <= select_valid & ~scanning;
    end
  end

  always_ff @(posedge clk) begin
    magnitude_group_start <= select_group_start;
    magnitude_group_end <= select_group_end;
    if (select_match) begin
      magnitude <= {1'b0, gain_re_abs} + {1'b0, gain_im_abs};
    end else begin
      magnitude <= '0;
    end
  end

  // per-delay sum A_d
  logic        group_done;
  logic        group_last;
  logic [19:0] group_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_done <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_done <= magnitude_valid & magnitude_group_end;
      group_last <= magnitude_last;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      group_sum <= (magnitude_group_start ? 20'd0 : group_sum) + 20'(magnitude);
    end
  end

  // first pass: peak and gain scale
  logic [19:0] peak;
  logic        peak_done;
  logic [3:0]  gain_shift;

  always_ff @(posedge clk) begin
    if (start) begin
      peak <= '0;
    end else if (group_done && !second_pass && (group_sum > peak)) begin
      peak <= group_sum;
    end
  end

  always_comb begin
    gain_shift = 4'd12;
    for (int b = 11; b <= 19; b++) begin
      if (peak[b]) begin
        gain_shift = 4'(b - 14);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peak_done <= 1'b0;
      restart <= 1'b0;
    end else begin
      peak_done <= group_last & ~second_pass;
      restart <= peak_done;
    end
  end

  // scale_gain is signed, -4 to 5
  logic [4:0] gain_bias;

  assign gain_bias = 5'(signed'(scale_gain)) + 5'd4;

  always_ff @(posedge clk) begin
    if (peak_done) begin
      scale_gain <= gain_shift;
    end
    if (restart) begin
      s2_term <= 38'({list_s2, 22'b0} >> {gain_bias, 1'b0});
    end
  end

  // second pass: a_d = A_d >> sg, squared and summed
  logic        amplitude_valid;
  logic        amplitude_last;
  logic [14:0] amplitude;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      amplitude_valid <= 1'b0;
      amplitude_last <= 1'b0;
    end else begin
      amplitude_valid <= group_done & second_pass;
      amplitude_last <= group_last & second_pass;
    end
  end

  always_ff @(posedge clk) begin
    amplitude <= 15'({group_sum, 4'b0} >> gain_bias);
  end

  logic        square_valid;
  logic        square_last;
  logic [22:0] square_low;
  logic [21:0] square_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= amplitude_valid;
      square_last <= amplitude_last;
    end
  end

  always_ff @(posedge clk) begin
    square_low <= amplitude * amplitude[7:0];
    square_high <= amplitude * amplitude[14:8];
  end

  logic [38:0] energy;
  logic        noise_step;
  logic        energy_done;

  always_ff @(posedge clk) begin
    if (start) begin
      energy <= '0;
    end else if (square_valid) begin
      energy <= energy + 39'(square_low) + {9'd0, square_high, 8'd0};
    end else if (noise_step) begin
      energy <= energy + 39'(s2_term);
    end
  end

  // band and z scales
  logic [3:0] band_shift;

  always_comb begin
    band_shift = 4'd0;
    for (int b = 29; b <= 38; b++) begin
      if (energy[b]) begin
        band_shift = 4'(b - 28);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_step <= 1'b0;
      energy_done <= 1'b0;
      done <= 1'b0;
    end else begin
      noise_step <= square_last;
      energy_done <= noise_step;
      done <= energy_done;
    end
  end

  always_ff @(posedge clk) begin
    if (energy_done) begin
      scale_band <= band_shift;
      scale_z <= 5'(band_shift) + (scale_gain[3] ? {scale_gain[3], scale_gain} : 5'd0) + 5'd2;
    end
  end

endmodule
