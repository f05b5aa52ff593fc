`timescale 1ns/1ps

module eq_stream_checker (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_tvalid,
  input logic        smp_tready,
  input logic        smp_tlast,
  input logic        path_tvalid,
  input logic        path_tready,
  input logic        path_tlast,
  input logic [31:0] sym_tdata,
  input logic        sym_tvalid,
  input logic        sym_tready,
  input logic        sym_tlast,
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic [7:0]  ring_in_data,
  input logic        ring_in_valid,
  input logic [7:0]  ring_out_data,
  input logic        ring_out_valid,
  input logic        jtag_tck,
  input logic        jtag_trst_n,
  input logic        jtag_tms,
  input logic        jtag_tdi,
  input logic        scan_en,
  input logic        scan_mode
);

  localparam int FRAME = 1024;
  localparam int SUBBLOCK = 256;
  localparam int WINDOW_SAMPLE = 768;
  localparam int LIST_BEATS = 9;
  // a list in progress ends once sample 0 has been offered in this many cycles of its slot since
  // the source last offered a path beat
  localparam int LIST_END_CYCLES = 1024;
  localparam int RELEASE_CYCLES = 8;
  localparam int RESET_ACTED_CYCLES = 4;
  localparam int MAX_REPORTED = 10;
  localparam int EVENT_SLOTS = 16;
  localparam int FRAME_SLOTS = 64;

  // the document gives no latency for the SELECT synchronizers, so a change of SELECT is
  // judged only one jtag_tck period (25 MHz against 1 GHz) after the TAP has made it
  localparam int SELECT_SETTLE = 40;

  localparam logic [7:0] RING_WRITE_HEADER = 8'h80;
  localparam logic [7:0] RING_DONE_HEADER = 8'hC0;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_COMMAND = 8'h02;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;

  localparam int TLR = 0, RTI = 1, SELECT_DR = 2, CAPTURE_DR = 3, SHIFT_DR = 4, EXIT1_DR = 5,
                 PAUSE_DR = 6, EXIT2_DR = 7, UPDATE_DR = 8, SELECT_IR = 9, CAPTURE_IR = 10,
                 SHIFT_IR = 11, EXIT1_IR = 12, PAUSE_IR = 13, EXIT2_IR = 14, UPDATE_IR = 15;

  // what the model knows of a bit, as the set of values it may have; the sign-off's simulator
  // has two states, so X is never used for this
  localparam logic [1:0] ZERO = 2'b01;
  localparam logic [1:0] ONE = 2'b10;
  localparam logic [1:0] EITHER = 2'b11;

  localparam int EVENT_CONFIG = 0, EVENT_COMMAND = 1, EVENT_RING_RESET = 2, EVENT_RING_RELEASE = 3,
                 EVENT_UNKNOWN = 4;

  // clocks
  longint cycle = 0;
  real clk_period = 0.0;
  real clk_last = 0.0;
  real ring_period = 0.0;
  real ring_last = 0.0;
  real rst_rise_time = 0.0;
  real ring_rise_time = 0.0;

  always @(posedge rst_n) rst_rise_time = $realtime;
  always @(posedge ring_rst_n) ring_rise_time = $realtime;

  // ring side: this node's CONTROL.ENABLE and the transfers that its writes start
  int ring_events = 0;
  int ring_event_kind [EVENT_SLOTS] = '{default: 0};
  logic [1:0] ring_event_value [EVENT_SLOTS] = '{default: ZERO};
  real ring_event_time [EVENT_SLOTS] = '{default: 0.0};
  bit ring_in_reset = 1'b0;
  int ring_position = -1;
  logic [7:0] ring_header = 8'h00;
  logic [7:0] ring_address = 8'h00;

  function automatic void ring_event(int kind, logic [1:0] value, real time_ns);
    ring_event_kind[ring_events % EVENT_SLOTS] = kind;
    ring_event_value[ring_events % EVENT_SLOTS] = value;
    ring_event_time[ring_events % EVENT_SLOTS] = time_ns;
    ring_events++;
  endfunction

  // a write counts only when this node forwards its header as done, two ring_clk cycles on,
  // so that a write the node did not see (in its reset release, say) is never taken for one
  always @(posedge ring_clk) begin
    if (ring_last > 0.0) ring_period = $realtime - ring_last;
    ring_last = $realtime;

    if (ring_rst_n === 1'b0) begin
      if (!ring_in_reset) ring_event(EVENT_RING_RESET, ZERO, $realtime);
      ring_in_reset = 1'b1;
      ring_position = -1;
    end else if (ring_rst_n !== 1'b1) begin
      ring_event(EVENT_UNKNOWN, EITHER, $realtime);
      ring_position = -1;
    end else begin
      if (ring_in_reset) ring_event(EVENT_RING_RELEASE, ZERO, ring_rise_time);
      ring_in_reset = 1'b0;

      if (ring_in_valid === 1'b1) begin
        ring_position = ring_position < 0 ? 0 : ring_position + 1;
        case (ring_position)
          0: ring_header = ring_in_data;
          1: ring_address = ring_in_data;
          2: begin
            if (ring_header === RING_WRITE_HEADER && (ring_address === REG_CONTROL || ring_address === REG_COMMAND)) begin
              if (ring_out_valid !== 1'b1 || ring_out_data !== RING_DONE_HEADER || $isunknown(ring_in_data))
                ring_event(EVENT_UNKNOWN, EITHER, $realtime);
              else if (ring_address === REG_CONTROL)
                ring_event(EVENT_CONFIG, ring_in_data[0] ? ONE : ZERO, $realtime);
              else if (ring_in_data[1:0] != 2'b00)
                ring_event(EVENT_COMMAND, ZERO, $realtime);
            end
          end
          // packets must be separated by an idle cycle; the document does not say what a fourth byte does
          3: ring_event(EVENT_UNKNOWN, EITHER, $realtime);
          default: ;
        endcase
      end else if (ring_in_valid === 1'b0) begin
        ring_position = -1;
      end else begin
        ring_event(EVENT_UNKNOWN, EITHER, $realtime);
        ring_position = -1;
      end
    end
  end

  // TAP: the MBIST control register's SELECT, unsure from the edge that enters Update-DR or
  // Test-Logic-Reset until the next edge, by which any implementation has loaded it
  int tap_state = TLR;
  bit tap_known = 1'b0;
  int tms_ones = 0;
  logic [3:0] ir = IR_IDCODE;
  logic [3:0] ir_shift = 4'b0000;
  logic [1:0] dr_shift = 2'b00;
  logic [1:0] mbist_control = 2'b00;
  bit select_unsure = 1'b1;

  function automatic int tap_next(int state, logic tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SELECT_DR : RTI;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RTI;
      SELECT_IR: return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (jtag_trst_n === 1'b0) begin
      tap_known = 1'b1;
      tap_state = TLR;
      ir = IR_IDCODE;
      mbist_control = 2'b00;
      select_unsure = 1'b0;
      tms_ones = 0;
    end else if (jtag_trst_n !== 1'b1 || $isunknown(jtag_tms)) begin
      tap_known = 1'b0;
      tms_ones = 0;
    end else begin
      int next;
      tms_ones = jtag_tms ? tms_ones + 1 : 0;
      if (tap_known) begin
        case (tap_state)
          TLR: begin
            ir = IR_IDCODE;
            mbist_control = 2'b00;
            select_unsure = 1'b0;
          end
          CAPTURE_IR: ir_shift = IR_IDCODE;
          SHIFT_IR: ir_shift = {jtag_tdi, ir_shift[3:1]};
          UPDATE_IR: ir = ir_shift;
          CAPTURE_DR: if (ir === IR_MBIST_CONTROL) dr_shift = mbist_control;
          SHIFT_DR: if (ir === IR_MBIST_CONTROL) dr_shift = {jtag_tdi, dr_shift[1]};
          UPDATE_DR: if (ir === IR_MBIST_CONTROL) begin
            mbist_control = dr_shift;
            select_unsure = 1'b0;
          end
          default: ;
        endcase
        if ($isunknown(ir) || $isunknown(mbist_control)) tap_known = 1'b0;
        next = tap_next(tap_state, jtag_tms);
        if (next == UPDATE_DR && ir === IR_MBIST_CONTROL && dr_shift[0] !== mbist_control[0]) select_unsure = 1'b1;
        if (next == TLR && mbist_control[0] !== 1'b0) select_unsure = 1'b1;
        tap_state = next;
      end else if (tms_ones >= 5) begin
        tap_known = 1'b1;
        tap_state = TLR;
        select_unsure = 1'b1;
      end
    end
  end

  // reporting
  int violations = 0;
  int reset_fall_violations = 0;

  function automatic void violation(string rule);
    violations++;
    if (violations <= MAX_REPORTED)
      $error("stream check: %s, clk cycle %0d at %0.3f ns", rule, cycle, $realtime);
  endfunction

  // core state as the ports show it
  int low_edges = 0;
  bit reset_acted = 1'b0;
  int since_release = 0;
  bit defined = 1'b0;

  logic [1:0] ring_enable = EITHER;
  logic [1:0] enable_set = EITHER;
  logic [1:0] pending_set = 2'b00;
  logic [1:0] transfer_set = EITHER;
  bit transfer_dropped = 1'b0;
  // a transfer in flight when rst_n fell may or may not land once the core leaves reset
  bit transfer_reset = 1'b0;
  bit settle_pending = 1'b0;
  real settle_time = 0.0;
  int ring_events_taken = 0;

  int select_zero_run = 0;
  int select_one_run = 0;
  int select_zero_released = 0;
  bit seen_zero_sure = 1'b0;
  bit seen_zero_possible = 1'b1;

  int position = 0;
  bit discarding = 1'b0;
  bit filling = 1'b0;
  longint fill_last_cycle = 0;
  logic [1:0] window_open = ONE;
  longint window_earliest = 0;
  bit window_pending = 1'b0;
  longint window_first_cycle = -1;
  int list_beats = 0;
  int since_path_tlast = 3;
  bit list_ended = 1'b0;
  bit list_end_before = 1'b0;
  bit path_holds_slot = 1'b0;
  bit slot_rule_known = 1'b0;
  // the cycles counted toward a list's end: surely, and possibly where the end of a fill is not
  // seen at the ports; from the last counted cycle to sample 0 the path-list port is low
  int list_wait_sure = 0;
  int list_wait_possible = 0;
  bit list_cut = 1'b0;
  bit list_cut_unsure = 1'b0;
  longint list_cut_end = 0;
  bit bank_seen_free = 1'b0;

  int frames_started = 0;
  int frames_ended = 0;
  longint frame_end_cycle [FRAME_SLOTS] = '{default: 0};
  longint symbols_out = 0;
  bit sym_stalled = 1'b0;
  logic [31:0] sym_held_data = '0;
  logic sym_held_last = 1'b0;

  // counts
  longint samples_taken = 0;
  longint beats_taken = 0;
  longint symbols_taken = 0;
  longint smp_high_checks = 0;
  longint smp_low_checks = 0;
  longint path_high_checks = 0;
  longint path_low_checks = 0;
  longint slot_checks = 0;
  longint slot_path_checks = 0;
  int lists_cut = 0;
  longint sym_low_checks = 0;
  longint stall_checks = 0;
  longint symbols_checked = 0;
  int windows_opened = 0;
  int windows_as_specified = 0;
  int windows_unoffered = 0;
  int frames_checked = 0;
  int fills = 0;
  int discards = 0;

  // each transfer waits for the one before it, so deadlines add up
  function automatic void transfer(real start, real length);
    settle_time = (settle_pending && settle_time > start ? settle_time : start) + length;
    settle_pending = 1'b1;
    transfer_set = ring_enable;
    transfer_dropped = 1'b0;
    if (rst_n === 1'b1) transfer_reset = 1'b0;
    pending_set |= transfer_set;
  endfunction

  function automatic void take_ring_events();
    while (ring_events_taken < ring_events) begin
      int slot;
      slot = ring_events_taken % EVENT_SLOTS;
      case (ring_event_kind[slot])
        EVENT_CONFIG: begin
          ring_enable = ring_event_value[slot];
          transfer(ring_event_time[slot], 8.0 * ring_period + 8.0 * clk_period);
        end
        EVENT_COMMAND: transfer(ring_event_time[slot], 8.0 * ring_period + 8.0 * clk_period);
        // the ring side drops its request, and the core may or may not take the value in flight
        EVENT_RING_RESET: begin
          ring_enable = ZERO;
          if (settle_pending) transfer_dropped = 1'b1;
        end
        EVENT_RING_RELEASE: transfer(ring_event_time[slot], 16.0 * ring_period + 16.0 * clk_period);
        default: begin
          ring_enable = EITHER;
          transfer(ring_event_time[slot], 16.0 * ring_period + 16.0 * clk_period);
        end
      endcase
      ring_events_taken++;
    end
  endfunction

  function automatic void reset_state();
    since_release = 0;
    defined = scan_en === 1'b0 && scan_mode === 1'b0;
    position = 0;
    discarding = 1'b0;
    filling = 1'b0;
    window_open = ONE;
    window_pending = 1'b0;
    window_first_cycle = -1;
    list_beats = 0;
    since_path_tlast = 3;
    list_ended = 1'b0;
    list_end_before = 1'b0;
    path_holds_slot = 1'b0;
    slot_rule_known = 1'b0;
    list_wait_sure = 0;
    list_wait_possible = 0;
    list_cut = 1'b0;
    list_cut_unsure = 1'b0;
    bank_seen_free = 1'b0;
    frames_started = 0;
    frames_ended = 0;
    symbols_out = 0;
    sym_stalled = 1'b0;
    seen_zero_sure = 1'b0;
    select_zero_released = 0;
    enable_set = ZERO;
  endfunction

  // a port that must be low, or high, in this cycle
  function automatic bit low(logic value, inout longint count);
    count++;
    return value === 1'b0;
  endfunction

  function automatic bit high(logic value, inout longint count);
    count++;
    return value === 1'b1;
  endfunction

  always @(posedge clk) begin
    logic [1:0] select_tap;
    logic [1:0] select_core;
    logic [1:0] enable_core;
    bit released;
    bit smp_take;
    bit path_take;
    bit sym_take;
    bit list_open;
    bit subblock_start;
    bit slot;
    bit judged;
    bit list_end;
    bit bank_free;

    cycle++;
    if (clk_last > 0.0) clk_period = $realtime - clk_last;
    clk_last = $realtime;

    // TAP select as this cycle sees it, and how long it has stood
    select_tap = (!tap_known || select_unsure) ? EITHER : mbist_control[0] ? ONE : ZERO;
    select_zero_run = select_tap == ZERO ? select_zero_run + 1 : 0;
    select_one_run = select_tap == ONE ? select_one_run + 1 : 0;

    // the deadlines bound the core's copy of CONTROL, and the ports may follow it a cycle later
    take_ring_events();
    if (settle_pending && $realtime >= settle_time + clk_period) begin
      enable_set = (transfer_dropped || transfer_reset) ? enable_set | pending_set : transfer_set;
      transfer_reset = 1'b0;
      pending_set = 2'b00;
      settle_pending = 1'b0;
    end

    if (rst_n === 1'b0) begin
      low_edges++;
      if (low_edges >= RESET_ACTED_CYCLES) reset_acted = 1'b1;
      if (settle_pending) transfer_reset = 1'b1;
      if (reset_acted) begin
        if (!low(smp_tready, smp_low_checks)) violation($sformatf("s_axis_smp_tready %b in reset", smp_tready));
        if (!low(path_tready, path_low_checks)) violation($sformatf("s_axis_path_tready %b in reset", path_tready));
        if (!low(sym_tvalid, sym_low_checks)) violation($sformatf("m_axis_sym_tvalid %b in reset", sym_tvalid));
      end
      reset_state();
    end else if (rst_n !== 1'b1) begin
      low_edges = 0;
      reset_acted = 1'b0;
    end else if (reset_acted) begin
      low_edges = 0;
      if (since_release < 1000000) since_release++;

      // the ring sends CONTROL again once it sees the core leave reset
      if (since_release == 1) begin
        transfer(rst_rise_time, 16.0 * ring_period + 16.0 * clk_period);
        seen_zero_possible = select_one_run < SELECT_SETTLE;
      end
      released = since_release > RELEASE_CYCLES;
      enable_core = enable_set | (settle_pending ? pending_set | ring_enable : 2'b00);

      // the controller ignores SELECT after rst_n until it has seen it at 0
      select_zero_released = select_tap == ZERO ? select_zero_released + 1 : 0;
      if (select_tap != ONE) seen_zero_possible = 1'b1;
      if (select_zero_released >= SELECT_SETTLE) seen_zero_sure = 1'b1;
      if (seen_zero_sure && select_one_run >= SELECT_SETTLE) select_core = ONE;
      else if (select_zero_run >= SELECT_SETTLE || !seen_zero_possible) select_core = ZERO;
      else select_core = EITHER;

      // after SELECT or scan the partitions' state is undefined until the next rst_n
      if (select_core != ZERO || scan_en !== 1'b0 || scan_mode !== 1'b0) defined = 1'b0;

      smp_take = smp_tvalid === 1'b1 && smp_tready === 1'b1;
      path_take = path_tvalid === 1'b1 && path_tready === 1'b1;
      sym_take = sym_tvalid === 1'b1 && sym_tready === 1'b1;
      if (smp_take) samples_taken++;
      if (path_take) beats_taken++;
      if (sym_take) symbols_taken++;

      // reset release, ENABLE and SELECT
      if (!released) begin
        if (!low(smp_tready, smp_low_checks))
          violation($sformatf("s_axis_smp_tready %b in cycle %0d after rst_n rose", smp_tready, since_release));
        if (!low(path_tready, path_low_checks))
          violation($sformatf("s_axis_path_tready %b in cycle %0d after rst_n rose", path_tready, since_release));
        if (!low(sym_tvalid, sym_low_checks))
          violation($sformatf("m_axis_sym_tvalid %b in cycle %0d after rst_n rose", sym_tvalid, since_release));
      end else begin
        if (select_core == ONE) begin
          if (!low(smp_tready, smp_low_checks)) violation($sformatf("s_axis_smp_tready %b while MBIST SELECT is 1", smp_tready));
          if (!low(path_tready, path_low_checks)) violation($sformatf("s_axis_path_tready %b while MBIST SELECT is 1", path_tready));
          if (!low(sym_tvalid, sym_low_checks)) violation($sformatf("m_axis_sym_tvalid %b while MBIST SELECT is 1", sym_tvalid));
        end
        if (enable_core == ZERO) begin
          if (!low(smp_tready, smp_low_checks)) violation($sformatf("s_axis_smp_tready %b while CONTROL.ENABLE is 0", smp_tready));
          if (!low(path_tready, path_low_checks)) violation($sformatf("s_axis_path_tready %b while CONTROL.ENABLE is 0", path_tready));
        end
      end

      // symbol port: a beat held while stalled, in any state but reset
      if (sym_stalled && select_core == ZERO) begin
        stall_checks++;
        if (sym_tvalid !== 1'b1 || sym_tdata !== sym_held_data || sym_tlast !== sym_held_last)
          violation($sformatf("symbol beat %08h tlast %b changed to %08h tlast %b valid %b while stalled",
                              sym_held_data, sym_held_last, sym_tdata, sym_tlast, sym_tvalid));
      end
      sym_stalled = sym_tvalid === 1'b1 && sym_tready === 1'b0;
      sym_held_data = sym_tdata;
      sym_held_last = sym_tlast;

      if (defined) begin
        // a fill stores one sample a cycle at most, so sample 768 and the fill's end come no earlier
        if (window_pending && cycle >= window_earliest) begin
          window_open = EITHER;
          window_pending = 1'b0;
        end
        if (filling && smp_tready === 1'b1 && cycle > fill_last_cycle) begin
          filling = 1'b0;
          window_open = ONE;
        end
        if (window_open == EITHER && path_tready === 1'b1) window_open = ONE;
        list_open = list_beats != 0;
        subblock_start = !discarding && position % SUBBLOCK == 0;

        // the slot of sample 0: the next sample starts a frame, with no fill or discard under way;
        // the window is open there, and exactly one port holds the slot
        slot = !discarding && !filling && position == 0;
        judged = released && enable_core == ONE && select_core == ZERO && !list_cut_unsure;

        // path-list window
        if (window_open == ZERO) begin
          if (!low(path_tready, path_low_checks))
            violation($sformatf("s_axis_path_tready %b outside the path-list window, at sample %0d of frame %0d",
                                path_tready, position, frames_started - 1));
        end else if (list_cut) begin
          if (!low(path_tready, path_low_checks))
            violation($sformatf("s_axis_path_tready %b after the block ended a path list, before sample 0 is accepted",
                                path_tready));
        end else if (slot) begin
          if (judged && slot_rule_known) begin
            slot_checks++;
            if (path_holds_slot) begin
              slot_path_checks++;
              if (!high(path_tready, path_high_checks))
                violation($sformatf("s_axis_path_tready %b in the slot of sample 0, which the path-list port holds after the cycle before it",
                                    path_tready));
              if (!low(smp_tready, smp_low_checks))
                violation($sformatf("s_axis_smp_tready %b in the slot of sample 0, which the path-list port holds after the cycle before it",
                                    smp_tready));
            end else if ($isunknown(path_tready) || $isunknown(smp_tready) || path_tready === smp_tready) begin
              violation($sformatf("s_axis_path_tready %b and s_axis_smp_tready %b in the slot of sample 0, where exactly one is high",
                                  path_tready, smp_tready));
            end
          end
        end else if (window_open == ONE && judged) begin
          if (!high(path_tready, path_high_checks)) begin
            if (cycle == window_first_cycle)
              violation($sformatf("s_axis_path_tready %b in the cycle after sample 768 of frame %0d was accepted",
                                  path_tready, frames_started - 1));
            else
              violation($sformatf("s_axis_path_tready %b in the path-list window, at sample %0d", path_tready, position));
          end
        end
        if (cycle == window_first_cycle) begin
          if (judged) begin
            if (path_tready === 1'b1) windows_as_specified++;
          end else begin
            windows_unoffered++;
          end
        end

        // sample port
        if (filling && cycle <= fill_last_cycle) begin
          if (!low(smp_tready, smp_low_checks))
            violation($sformatf("s_axis_smp_tready %b while filling after an early tlast, %0d cycles before the fill can end",
                                smp_tready, fill_last_cycle - cycle + 1));
        end
        if (!discarding && position == 0 && list_open && !list_cut_unsure) begin
          if (!low(smp_tready, smp_low_checks))
            violation($sformatf("s_axis_smp_tready %b at sample 0 while a path list is partly received (%0d beats)",
                                smp_tready, list_beats));
        end
        if (smp_tready === 1'b1 && subblock_start) bank_seen_free = 1'b1;
        bank_free = bank_seen_free || (position == 0 ? frames_started < 2 : frames_started <= 2);
        if (released && enable_core == ONE && select_core == ZERO && !filling && !list_cut_unsure && smp_tvalid === 1'b1
            && (!subblock_start || (bank_free && (position != 0
                                                     || (!list_open && !path_take && since_path_tlast >= 2
                                                         && (!path_holds_slot || list_cut)))))) begin
          if (!high(smp_tready, smp_high_checks)) begin
            if (discarding)
              violation($sformatf("s_axis_smp_tready %b while discarding with a sample offered", smp_tready));
            else
              violation($sformatf("s_axis_smp_tready %b at sample %0d of frame %0d, offered with its bank free",
                                  smp_tready, position, position == 0 ? frames_started : frames_started - 1));
          end
        end

        // sample 0 of a frame against the path list
        if (smp_take && !discarding && position == 0) begin
          if (path_take) violation("sample 0 accepted in a cycle in which a path beat is accepted");
          if (since_path_tlast < 2 && !list_cut_unsure) violation($sformatf("sample 0 accepted %0d cycles after a path tlast", since_path_tlast + 1));
        end

        // symbols leave in frame order, 1,024 a frame with tlast on the last, after the frame's samples
        if (sym_take) begin
          int frame;
          int index;
          frame = int'(symbols_out / FRAME);
          index = int'(symbols_out % FRAME);
          symbols_checked++;
          if (frame >= frames_started) begin
            violation($sformatf("symbol %0d of frame %0d sent, but only %0d frames started since rst_n", index, frame, frames_started));
          end else if (index == 0 && (frame >= frames_ended || cycle <= frame_end_cycle[frame % FRAME_SLOTS])) begin
            violation($sformatf("symbol 0 of frame %0d sent before the frame's last sample", frame));
          end
          if (sym_tlast !== (index == FRAME - 1))
            violation($sformatf("m_axis_sym_tlast %b on symbol %0d of frame %0d", sym_tlast, index, frame));
          symbols_out++;
          if (index == FRAME - 1) frames_checked++;
        end

        // who holds the next cycle's slot of sample 0, from this cycle: the path-list port after a
        // beat accepted, inside a list, in the cycle after a list's last beat, and for a list offered
        // while no list has ended since the last sample 0 or while no sample is offered
        if ($isunknown(path_tvalid) || $isunknown(smp_tvalid)) defined = 1'b0;
        list_end = path_take && (path_tlast === 1'b1 || list_beats == LIST_BEATS - 1);
        path_holds_slot = path_take || list_open || list_end_before
                          || (path_tvalid === 1'b1 && (!list_ended || smp_tvalid !== 1'b1));
        slot_rule_known = 1'b1;
        list_end_before = list_end;
        if (list_end) list_ended = 1'b1;

        // path list progress; a list ends at its tlast or its ninth beat
        since_path_tlast = since_path_tlast < 3 ? since_path_tlast + 1 : 3;
        if (path_take) begin
          list_beats++;
          if (path_tlast === 1'b1) since_path_tlast = 0;
          if (path_tlast === 1'b1 || list_beats == LIST_BEATS) list_beats = 0;
          if ($isunknown(path_tlast)) defined = 1'b0;
        end

        // a list whose source has stopped: the cycles of the slot of sample 0 with sample 0 offered
        // count from the last path beat offered, and at the last of them the block ends the list,
        // with beats of its own up to the ninth, in the cycles after it; the end counts as a tlast
        if (list_cut && cycle == list_cut_end) begin
          list_beats = 0;
          since_path_tlast = 0;
          list_ended = 1'b1;
          list_end_before = 1'b1;
        end
        if (!list_open || list_cut || path_tvalid === 1'b1) begin
          list_wait_sure = 0;
          list_wait_possible = 0;
        end else if (smp_tvalid === 1'b1 && !discarding && position == 0) begin
          if (!filling) list_wait_sure++;
          if (!filling || cycle > fill_last_cycle) list_wait_possible++;
          if (list_wait_sure == LIST_END_CYCLES) begin
            list_cut = 1'b1;
            lists_cut++;
            list_cut_end = cycle + LIST_BEATS - list_beats;
          end else if (list_wait_possible >= LIST_END_CYCLES) begin
            list_cut_unsure = 1'b1;
          end
        end

        // sample position
        if (smp_take) begin
          if ($isunknown(smp_tlast)) defined = 1'b0;
          bank_seen_free = 1'b0;
          if (discarding) begin
            if (smp_tlast === 1'b1) discarding = 1'b0;
          end else begin
            if (position == 0) begin
              frames_started++;
              window_open = ZERO;
              window_pending = 1'b0;
              list_ended = 1'b0;
              // no list is in progress when sample 0 is accepted
              list_cut = 1'b0;
              list_cut_unsure = 1'b0;
              list_beats = 0;
            end
            if (position == WINDOW_SAMPLE) begin
              window_open = ONE;
              window_first_cycle = cycle + 1;
              windows_opened++;
            end
            if (position == FRAME - 1) begin
              frame_end_cycle[frames_ended % FRAME_SLOTS] = cycle;
              frames_ended++;
              if (smp_tlast !== 1'b1) begin
                discarding = 1'b1;
                discards++;
              end
              position = 0;
            end else if (smp_tlast === 1'b1) begin
              fill_last_cycle = cycle + FRAME - 1 - position;
              frame_end_cycle[frames_ended % FRAME_SLOTS] = fill_last_cycle;
              frames_ended++;
              filling = 1'b1;
              fills++;
              if (position < WINDOW_SAMPLE) begin
                window_earliest = cycle + WINDOW_SAMPLE + 1 - position;
                window_pending = 1'b1;
              end
              position = 0;
            end else begin
              position++;
            end
          end
        end
      end
    end
  end

  // ready and valid fall with rst_n, before any clock edge
  always @(negedge rst_n) begin
    if (reset_acted && clk_period > 0.0) begin
      #(clk_period / 8.0);
      if (rst_n === 1'b0 && (smp_tready !== 1'b0 || path_tready !== 1'b0 || sym_tvalid !== 1'b0)) begin
        reset_fall_violations++;
        if (reset_fall_violations <= MAX_REPORTED)
          $error("stream check: smp tready %b, path tready %b, sym tvalid %b an eighth of a cycle after rst_n fell, clk cycle %0d at %0.3f ns",
                 smp_tready, path_tready, sym_tvalid, cycle, $realtime);
      end
    end
  end

  final begin
    $display("STREAM CHECK: %0d windows opened as specified and %0d unjudged, of %0d; %0d slot cycles of sample 0 judged, %0d held by the path-list port; %0d lists ended by the block; sample tready judged high %0d and low %0d times; path tready judged high %0d and low %0d times; %0d symbols in %0d whole frames checked, %0d stalled beats held; %0d fills, %0d discards; %0d violations",
             windows_as_specified, windows_unoffered, windows_opened, slot_checks, slot_path_checks, lists_cut,
             smp_high_checks, smp_low_checks, path_high_checks, path_low_checks, symbols_checked, frames_checked,
             stall_checks, fills, discards, violations + reset_fall_violations);
    if (samples_taken > 0 && smp_high_checks == 0)
      $error("stream check: %0d samples accepted, but no cycle in which sample tready had to be high was judged", samples_taken);
    if (samples_taken > 0 && slot_checks == 0)
      $error("stream check: %0d samples accepted, but no slot of sample 0 was judged", samples_taken);
    if (beats_taken > 0 && path_high_checks == 0)
      $error("stream check: %0d path beats accepted, but no cycle in which path tready had to be high was judged", beats_taken);
    if (symbols_taken > 0 && symbols_checked == 0)
      $error("stream check: %0d symbols sent, but none was checked", symbols_taken);
  end

endmodule
