module eq_partition_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sample_valid,
  input  logic       sample_last,
  input  logic       symbol_ready,
  input  logic       scales_done,
  input  logic       taps_ready,
  input  logic       gram_done,
  input  logic       cholesky_done,
  input  logic       substitution_done,
  input  logic       output_idle,
  input  logic       output_done,
  output logic       awake,
  output logic       sample_ready,
  output logic       fill_bank,
  output logic [7:0] fill_address,
  output logic       list_copy,
  output logic       compute_bank,
  output logic       setup_start,
  output logic       gram_start,
  output logic       cholesky_start,
  output logic       substitution_start,
  output logic       phase_setup,
  output logic       phase_gram,
  output logic       phase_cholesky,
  output logic       phase_substitution,
  output logic       output_bank,
  output logic       output_start,
  output logic [1:0] bank_fill,
  output logic [1:0] bank_compute,
  output logic [1:0] bank_output
);

  localparam logic [2:0] BANK_EMPTY = 3'd0;
  localparam logic [2:0] BANK_FILLING = 3'd1;
  localparam logic [2:0] BANK_FULL = 3'd2;
  localparam logic [2:0] BANK_SOLVING = 3'd3;
  localparam logic [2:0] BANK_SOLVED = 3'd4;
  localparam logic [2:0] BANK_SENDING = 3'd5;

  localparam logic [2:0] STEP_IDLE = 3'd0;
  localparam logic [2:0] STEP_SETUP = 3'd1;
  localparam logic [2:0] STEP_GRAM = 3'd2;
  localparam logic [2:0] STEP_CHOLESKY = 3'd3;
  localparam logic [2:0] STEP_SUBSTITUTION = 3'd4;

  // ports stay closed for eight cycles after reset
  logic [3:0] wake_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_count <= '0;
      awake <= 1'b0;
    end else if (!awake) begin
      wake_count <= wake_count + 4'd1;
      awake <= wake_count == 4'd7;
    end
  end

  // fill
  logic [1:0][2:0] bank_state;
  logic            filling;
  logic            fill_first;
  logic            fill_end;

  assign fill_first = sample_valid && !filling;
  assign fill_end = sample_valid && sample_last;
  assign list_copy = fill_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling <= 1'b0;
      fill_bank <= 1'b0;
      fill_address <= '0;
    end else if (sample_valid) begin
      if (sample_last) begin
        filling <= 1'b0;
        fill_bank <= !fill_bank;
        fill_address <= '0;
      end else begin
        filling <= 1'b1;
        fill_address <= fill_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_ready <= 1'b0;
    end else begin
      sample_ready <= awake && ((filling || fill_first) ? (bank_state[!fill_bank] == BANK_EMPTY) : (bank_state[fill_bank] == BANK_EMPTY));
    end
  end

  // solve sequence
  logic [2:0] step;
  logic       scales_seen;
  logic       compute_begin;
  logic       compute_end;

  assign compute_begin = (step == STEP_IDLE) && (bank_state[compute_bank] == BANK_FULL);
  assign compute_end = (step == STEP_SUBSTITUTION) && substitution_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      compute_bank <= 1'b0;
      scales_seen <= 1'b0;
      setup_start <= 1'b0;
      gram_start <= 1'b0;
      cholesky_start <= 1'b0;
      substitution_start <= 1'b0;
    end else begin
      setup_start <= 1'b0;
      gram_start <= 1'b0;
      cholesky_start <= 1'b0;
      substitution_start <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (compute_begin) begin
            step <= STEP_SETUP;
            setup_start <= 1'b1;
            scales_seen <= 1'b0;
          end
        end
        STEP_SETUP: begin
          if (scales_done) begin
            scales_seen <= 1'b1;
          end
          if ((scales_seen || scales_done) && taps_ready && !setup_start) begin
            step <= STEP_GRAM;
            gram_start <= 1'b1;
          end
        end
        STEP_GRAM: begin
          if (gram_done) begin
            step <= STEP_CHOLESKY;
            cholesky_start <= 1'b1;
          end
        end
        STEP_CHOLESKY: begin
          if (cholesky_done) begin
            step <= STEP_SUBSTITUTION;
            substitution_start <= 1'b1;
          end
        end
        STEP_SUBSTITUTION: begin
          if (substitution_done) begin
            step <= STEP_IDLE;
            compute_bank <= !compute_bank;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  assign phase_setup = step == STEP_SETUP;
  assign phase_gram = step == STEP_GRAM;
  assign phase_cholesky = step == STEP_CHOLESKY;
  assign phase_substitution = step == STEP_SUBSTITUTION;

  // output
  logic output_begin;

  assign output_begin = (bank_state[output_bank] == BANK_SOLVED) && symbol_ready && output_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_bank <= 1'b0;
      output_start <= 1'b0;
    end else begin
      output_start <= output_begin;
      if (output_done) begin
        output_bank <= !output_bank;
      end
    end
  end

  // bank states
  for (genvar j = 0; j < 2; j++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_state[j] <= BANK_EMPTY;
      end else begin
        if (fill_first && (fill_bank == j)) begin
          bank_state[j] <= BANK_FILLING;
        end
        if (fill_end && (fill_bank == j)) begin
          bank_state[j] <= BANK_FULL;
        end
        if (compute_begin && (compute_bank == j)) begin
          bank_state[j] <= BANK_SOLVING;
        end
        if (compute_end && (compute_bank == j)) begin
          bank_state[j] <= BANK_SOLVED;
        end
        if (output_begin && (output_bank == j)) begin
          bank_state[j] <= BANK_SENDING;
        end
        if (output_done && (output_bank == j)) begin
          bank_state[j] <= BANK_EMPTY;
        end
      end
    end

    assign bank_fill[j] = (fill_bank == j) && ((bank_state[j] == BANK_EMPTY) || (bank_state[j] == BANK_FILLING));
    assign bank_compute[j] = (compute_bank == j) && (bank_state[j] == BANK_SOLVING);
    assign bank_output[j] = (output_bank == j) && (bank_state[j] == BANK_SENDING);
  end

endmodule
