module eq_tap #(
  parameter int REVISION = 2
) (
  input  logic              jtag_tck,
  input  logic              jtag_trst_n,
  input  logic              jtag_tms,
  input  logic              jtag_tdi,
  output logic              jtag_tdo,
  output logic              jtag_tdo_en,
  output logic              mbist_select,
  output logic              mbist_start,
  input  logic              status_done,
  input  logic              status_fail,
  input  logic [19:0]       status_memory_fail,
  input  logic [159:0]      status_first_address
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  // the version field is the revision: 1 for the base, 2 for revision B
  localparam logic [3:0] VERSION = REVISION[3:0];
  localparam logic [31:0] IDCODE_VALUE = {VERSION, 28'hEA07001};

  logic [3:0]   state;
  logic [3:0]   state_next;
  logic [3:0]   instruction;
  logic [3:0]   ir_shift;
  logic [3:0]   ir_shift_next;
  logic [181:0] dr_shift;
  logic [181:0] dr_shift_next;
  logic         bypass;
  logic         bypass_next;
  logic         select_idcode;
  logic         select_control;
  logic         select_status;
  logic         select_bypass;
  logic         done_meta;
  logic         done_sync;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // instruction decode
  assign select_idcode = (instruction == IDCODE);
  assign select_control = (instruction == MBIST_CONTROL);
  assign select_status = (instruction == MBIST_STATUS);
  assign select_bypass = ~select_idcode & ~select_control & ~select_status;

  // shift registers
  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {jtag_tdi, ir_shift[3:1]};
    end
  end

  always_comb begin
    bypass_next = bypass;
    if (state == CAPTURE_DR) begin
      bypass_next = 1'b0;
    end else if (state == SHIFT_DR) begin
      bypass_next = jtag_tdi;
    end
  end

  // one register for the three data registers, entered at the length's top bit
  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift_next[31:0] = IDCODE_VALUE;
      end else if (select_control) begin
        dr_shift_next[1:0] = {mbist_start, mbist_select};
      end else if (select_status) begin
        dr_shift_next = {status_first_address, status_memory_fail, status_fail, done_sync};
      end
    end else if ((state == SHIFT_DR) & ~select_bypass) begin
      dr_shift_next[0] = dr_shift[1];
      dr_shift_next[1] = select_control ? jtag_tdi : dr_shift[2];
      dr_shift_next[30:2] = dr_shift[31:3];
      dr_shift_next[31] = select_status ? dr_shift[32] : jtag_tdi;
      if (select_status) begin
        dr_shift_next[180:32] = dr_shift[181:33];
        dr_shift_next[181] = jtag_tdi;
      end
    end
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TEST_LOGIC_RESET;
      instruction <= IDCODE;
      ir_shift <= 4'd0;
      dr_shift <= '0;
      bypass <= 1'b0;
      mbist_select <= 1'b0;
      mbist_start <= 1'b0;
      jtag_tdo <= 1'b0;
      jtag_tdo_en <= 1'b0;
    end else begin
      state <= state_next;
      ir_shift <= ir_shift_next;
      dr_shift <= dr_shift_next;
      bypass <= bypass_next;
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IDCODE;
        mbist_select <= 1'b0;
        mbist_start <= 1'b0;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end else if ((state == UPDATE_DR) & select_control) begin
        mbist_select <= dr_shift[0];
        mbist_start <= dr_shift[1];
      end

      // the pad stage retimes these to the falling edge
      if (state_next == SHIFT_IR) begin
        jtag_tdo <= ir_shift_next[0];
      end else if (select_bypass) begin
        jtag_tdo <= bypass_next;
      end else begin
        jtag_tdo <= dr_shift_next[0];
      end
      jtag_tdo_en <= (state_next == SHIFT_DR) | (state_next == SHIFT_IR);
    end
  end

  // mbist done crosses here, the rest is held stable while done is high
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      done_meta <= 1'b0;
      done_sync <= 1'b0;
    end else begin
      done_meta <= status_done;
      done_sync <= done_meta;
    end
  end

endmodule
