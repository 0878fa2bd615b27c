  // ingress driver state
  Record send_queue[$];
  Record sending;
  int beat_index = 0;
  int wait_cycles = 0;
  bit beat_taken = 0;
  int gap_percent = 0;
  int inner_gap_percent = 0;
  int ingress_hold_until = 0;
  longint beats_accepted = 0;
  longint headers_accepted = 0;

  // egress ready
  int ready_percent = 100;
  int pause_request = 0;
  int pause_left = 0;
  longint ready_low_edges = 0;

  // core reset
  int reset_request = 0;
  int reset_left = 0;
  bit reset_busy = 0;
  longint reset_fall_edge = -100;
  longint reset_rise_edge = -100;
  longint settle_edge = -1;
  bit offer_after_reset = 0;
  real core_fall_time = -1.0;
  real core_rise_time = -1.0;

  // egress hold check
  bit held = 0;
  logic [255:0] held_data = '0;
  logic [31:0] held_keep = '0;
  logic held_last = '0;

  longint watchdog_edges = 400000;

  // stall check
  // only edges with m_axis_tready high count, so that a MAC pause is not taken for a hang
  int stall_limit = 0;
  int stall_edges = 0;
  longint beats_sent = 0;
  longint beats_moved = 0;

  // outputs are judged only once the first reset has acted on every domain
  bit ports_live = 0;
  bit shadow = 0;

  function automatic bit in_core_reset_window(input longint at_edge);
    if (reset_fall_edge < 0 || at_edge < reset_fall_edge + 3) return 1'b0;
    return reset_busy || at_edge <= reset_rise_edge + 2;
  endfunction

  function automatic bit near_core_reset(input longint at_edge);
    if (reset_fall_edge < 0 || at_edge < reset_fall_edge + 1) return 1'b0;
    return reset_busy || at_edge <= reset_rise_edge + 3;
  endfunction

  function automatic void snapshot_template(input Record r);
    int number = int'(r.data[0][15:8]);
    r.code_known = template_known[number];
    r.code = template_code[number];
    r.code_open = template_open[number];
    r.code_new = template_new[number];
  endfunction

  function automatic void drop_sending();
    send_queue.delete();
    sending = null;
    s_axis_tvalid = 1'b0;
    beat_taken = 1'b0;
  endfunction

  function automatic void settle_core_reset();
    forget_messages();
    send_queue.delete();
    for (int i = 0; i < 256; i++) pool_planned[i] = 1'b0;
    held = 1'b0;
    for (int i = 0; i < 256; i++) pool_known[i] = 1'b0;
    clear_counters();
    fetched = '{default: '0};
    fetched_known = 1'b1;
  endfunction

  function automatic void ingress_step();
    longint at_edge = cycle + 1;
    if (beat_taken) begin
      s_axis_tvalid = 1'b0;
      beat_taken = 1'b0;
    end
    if (at_edge <= ingress_hold_until) return;
    if (offer_after_reset && (reset_busy || at_edge <= reset_rise_edge)) return;
    if (!s_axis_tvalid) begin
      if (sending == null && send_queue.size() > 0) begin
        sending = send_queue.pop_front();
        beat_index = 0;
        wait_cycles = sending.gap[0];
        if (chance(gap_percent)) wait_cycles += 1 + random_below(4);
      end
      if (sending != null) begin
        if (wait_cycles > 0) begin
          wait_cycles--;
        end else begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata = sending.data[beat_index];
          s_axis_tkeep = sending.keep[beat_index];
          s_axis_tlast = beat_index == sending.data.size() - 1;
        end
      end
    end
    if (s_axis_tvalid && s_axis_tready) begin
      if (in_core_reset_window(at_edge)) fail("ingress accepted a beat while the core is in reset");
      beat_taken = 1'b1;
      beats_accepted++;
      if (beat_index == 0) begin
        headers_accepted++;
        sending.header_edge = at_edge;
        sending.continuous = 1'b1;
        sending.ahead = expected.size() + (offset != 0);
        snapshot_template(sending);
      end
      if (beat_index == sending.data.size() - 1) begin
        if (!shadow) complete_record(sending);
        sending = null;
      end else begin
        beat_index++;
        wait_cycles = sending.gap[beat_index];
        if (chance(inner_gap_percent)) wait_cycles += 1 + random_below(3);
        if (wait_cycles > 0) sending.continuous = 1'b0;
      end
    end
  endfunction

  function automatic void egress_step();
    longint at_edge = cycle + 1;
    if (!ports_live) return;
    if (held && !near_core_reset(at_edge)) begin
      if (!m_axis_tvalid || m_axis_tdata != held_data || m_axis_tkeep != held_keep || m_axis_tlast != held_last) begin
        fail("egress beat changed or withdrawn while m_axis_tready was low");
      end
    end
    if (pause_request > 0) begin
      pause_left = pause_request;
      pause_request = 0;
    end
    if (pause_left > 0) begin
      m_axis_tready = 1'b0;
      pause_left--;
    end else begin
      m_axis_tready = ready_percent >= 100 ? 1'b1 : chance(ready_percent);
    end
    if (!m_axis_tready) begin
      last_ready_low_edge = at_edge;
      ready_low_edges++;
    end
    if (in_core_reset_window(at_edge) && m_axis_tvalid) fail("m_axis_tvalid high while the core is in reset");
    if (in_core_reset_window(at_edge) && s_axis_tready) fail("s_axis_tready high while the core is in reset");
    held = m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_keep = m_axis_tkeep;
    held_last = m_axis_tlast;
    if (m_axis_tvalid && m_axis_tready) begin
      beats_sent++;
      take_beat(m_axis_tdata, m_axis_tkeep, m_axis_tlast, at_edge);
    end
  endfunction

  function automatic void stall_step();
    bit pending = send_queue.size() > 0 || sending != null || expected.size() > 0 || offset != 0;
    if (beats_accepted + beats_sent != beats_moved || !pending) stall_edges = 0;
    else if (m_axis_tready) stall_edges++;
    beats_moved = beats_accepted + beats_sent;
    if (stall_limit > 0 && stall_edges > stall_limit) begin
      fail($sformatf("hang: no beat moved on either stream in %0d edges with m_axis_tready high, %0d records still to send, %0d messages expected, s_axis_tready %0d",
                     stall_edges, send_queue.size() + (sending != null), expected.size(), s_axis_tready));
    end
  endfunction

  function automatic void reset_step();
    longint at_edge = cycle + 1;
    if (reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
      reset_busy = 1'b1;
      rst_n = 1'b0;
      core_fall_time = $realtime;
      reset_fall_edge = at_edge;
      settle_edge = at_edge + 2;
      ingress_hold_until = int'(at_edge + 3);
      drop_sending();
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        core_rise_time = $realtime;
        reset_rise_edge = at_edge;
        reset_busy = 1'b0;
      end
    end
    if (cycle == settle_edge) settle_core_reset();
  endfunction

  always @(negedge clk) begin
    if (cycle > watchdog_edges) fail($sformatf("watchdog: run still going after %0d clk edges", watchdog_edges));
    reset_step();
    egress_step();
    ingress_step();
    stall_step();
  end

  // stream helpers
  task automatic send(input Record r);
    r.serial = record_serial++;
    send_queue.push_back(r);
  endtask

  task automatic wait_sent(input int limit = 20000);
    longint start = cycle;
    while (send_queue.size() > 0 || sending != null) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("ingress: %0d records still to send after %0d cycles, s_axis_tready %0d", send_queue.size(), limit, s_axis_tready));
      end
    end
  endtask

  task automatic drain(input int limit = 20000);
    int quiet = 0;
    longint start = cycle;
    wait_sent();
    while (quiet < 40) begin
      @(negedge clk);
      if (required_messages() == 0 && offset == 0 && !m_axis_tvalid) quiet++;
      else quiet = 0;
      if (cycle - start > limit) begin
        fail($sformatf("drain: %0d messages still expected after %0d cycles, offset %0d", required_messages(), limit, offset));
      end
    end
  endtask

  task automatic core_reset(input int cycles);
    reset_request = cycles;
    wait (reset_request == 0);
    while (reset_busy || cycle <= settle_edge) @(negedge clk);
  endtask

  task automatic wait_ingress_ready(input int limit = 2000);
    int waited = 0;
    while (!s_axis_tready) begin
      @(negedge clk);
      waited++;
      if (waited > limit) fail("s_axis_tready never rose");
    end
  endtask

  // register port
  bit cfg_expect_ack = 0;
  int cfg_low_count = 0;
  real cfg_raise_time = 0.0;
  real cfg_answer_time = 0.0;
  int cfg_accesses = 0;
  bit cfg_tight = 0;
  int cfg_hold = 0;
  real cfg_end_time = -1.0;

  always @(negedge cfg_clk) begin
    if (!ports_live) cfg_low_count = 0;
    else cfg_low_count = cfg_rst_n ? 0 : cfg_low_count + 1;
    // the port sees its reset two cfg_clk edges late, so an answer may still show in the third low cycle
    if (ports_live && cfg_ack && !cfg_expect_ack && (cfg_rst_n || cfg_low_count > 3)) begin
      fail($sformatf("cfg_ack with no request open (address %02x)", cfg_addr));
    end
    if (ports_live && cfg_ack && cfg_low_count > 3) fail("cfg_ack high while the register port is in reset");
  end

  // outputs idle without cfg_ack
  // sampled at the rising edge, so that the edge that takes cfg_rst_n low and the first three after it rises are left out
  int cfg_high_edges = 0;

  always @(posedge cfg_clk) begin
    cfg_high_edges = cfg_rst_n ? cfg_high_edges + 1 : 0;
    if (ports_live && cfg_high_edges > 3 && !cfg_ack && (cfg_err || cfg_rdata != '0)) begin
      fail($sformatf("cfg_err %0d, cfg_rdata %08x without cfg_ack", cfg_err, cfg_rdata));
    end
  end

  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit error, output bit abandoned,
                            input bit keep_request = 1'b0);
    int waited = 0;
    data = '0;
    error = 1'b0;
    abandoned = 1'b0;
    // with cfg_tight, a request that follows another at once has cfg_req low for a single cycle
    if (!cfg_tight || $realtime != cfg_end_time) @(negedge cfg_clk);
    while (!cfg_rst_n) @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? value : 32'(random64());
    cfg_expect_ack = 1'b1;
    cfg_raise_time = $realtime;
    if (write && address == REG_TPL_COMMIT) begin
      template_open[value[7:0]] = 1'b1;
      template_new[value[7:0]] = {staging[3], staging[2], staging[1], staging[0]};
    end
    forever begin
      @(negedge cfg_clk);
      if (!cfg_rst_n && keep_request) begin
        waited = 0;
        continue;
      end
      if (!cfg_rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (cfg_ack) break;
      waited++;
      if (waited > 400) fail($sformatf("register access to %02x never answered", address));
    end
    cfg_answer_time = $realtime;
    if (abandoned) cfg_req = 1'b0;
    cfg_accesses++;
    if (!abandoned) begin
      data = cfg_rdata;
      error = cfg_err;
      if (write && address == REG_TPL_COMMIT && error) template_open[value[7:0]] = 1'b0;
      if (!error) register_effect(write, address, value);
      // with cfg_hold, a slow requester keeps cfg_req up for that many cycles after the answer
      repeat (cfg_hold) begin
        @(negedge cfg_clk);
        if (cfg_ack) fail("cfg_ack again while cfg_req is held after the answer");
      end
      cfg_req = 1'b0;
      @(negedge cfg_clk);
      if (cfg_ack) fail("cfg_ack high for more than one cycle");
    end
    cfg_expect_ack = 1'b0;
    cfg_end_time = $realtime;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    bit abandoned;
    bit wanted_error;
    logic [31:0] wanted;
    logic [31:0] mask;
    expect_register(1'b1, address, value, wanted_error, wanted, mask);
    cfg_access(1'b1, address, value, data, error, abandoned);
    if (error != wanted_error) fail($sformatf("write %08x to %02x: cfg_err %0d, expected %0d", value, address, error, wanted_error));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit error;
    bit abandoned;
    bit wanted_error;
    logic [31:0] wanted;
    logic [31:0] mask;
    expect_register(1'b0, address, '0, wanted_error, wanted, mask);
    cfg_access(1'b0, address, '0, data, error, abandoned);
    if (error != wanted_error) fail($sformatf("read of %02x: cfg_err %0d, expected %0d", address, error, wanted_error));
    if (!error && ((data ^ wanted) & mask) != '0) fail($sformatf("read of %02x gave %08x, expected %08x", address, data, wanted));
  endtask

  task automatic reg_check(input logic [7:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  task automatic write_template(input int number, input logic [127:0] code);
    for (int w = 0; w < 4; w++) reg_write(REG_TPL_DATA + 8'(w), code[32 * w +: 32]);
    reg_write(REG_TPL_COMMIT, 32'(number));
  endtask

  task automatic check_counters();
    for (logic [7:0] address = REG_CNT_RECORDS; address <= REG_LAST_ERROR; address++) reg_check(address);
  endtask

  // fetch a template and settle the mirror after an access whose outcome was not reported
  task automatic resolve_template(input int number);
    logic [31:0] words [4];
    bit error;
    bit abandoned;
    logic [127:0] seen;
    cfg_access(1'b1, REG_TPL_FETCH, 32'(number), words[0], error, abandoned);
    if (error || abandoned) fail($sformatf("fetch of template %0d failed", number));
    for (int w = 0; w < 4; w++) begin
      cfg_access(1'b0, REG_TPL_RDATA + 8'(w), '0, words[w], error, abandoned);
      if (error || abandoned) fail("TPL_RDATA read failed");
    end
    seen = {words[3], words[2], words[1], words[0]};
    if (template_open[number] && seen == template_new[number]) begin
      template_code[number] = seen;
      template_known[number] = 1'b1;
    end else if (!template_known[number] || seen != template_code[number]) begin
      fail($sformatf("template %0d reads back %032x, neither the old %032x nor the new %032x",
                     number, seen, template_code[number], template_new[number]));
    end
    template_open[number] = 1'b0;
    fetched = '{words[0], words[1], words[2], words[3]};
    fetched_known = 1'b1;
  endtask

  // TAP
  real tap_capture_time = 0.0;

  // the bench follows the TAP states from tms, so that tdo is checked at every rising edge of tck
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;
  tap_state_t tap_state = TAP_RESET;

  function automatic tap_state_t tap_next(input tap_state_t state, input bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (ports_live && tdo && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR) begin
        fail($sformatf("tdo high in TAP state %s", tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  always @(negedge clk) begin
    if (ports_live && scan_out != '0) fail($sformatf("scan_out %04x outside scan", scan_out));
    if (ports_live && !trst_n && tdo) fail("tdo high while trst_n is low");
  end

  task automatic tap_cycle(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    bit out;
    for (int i = 0; i < 5; i++) tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    if (out) fail("tdo high outside a shift state");
  endtask

  // from Run-Test/Idle, shift count bits through IR or DR, back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int count, input logic [63:0] value, output logic [63:0] captured);
    bit out;
    captured = '0;
    tap_cycle(1'b1, 1'b0, out);
    if (instruction) tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_capture_time = $realtime;
    if (out) fail("tdo high in a capture state");
    for (int i = 0; i < count; i++) begin
      tap_cycle(i == count - 1, value[i], out);
      captured[i] = out;
    end
    tap_cycle(1'b1, 1'b0, out);
    if (out) fail("tdo high in an exit state");
    tap_cycle(1'b0, 1'b0, out);
  endtask

  // an IR or DR scan that stops in Pause after the first part bits and again before Update
  task automatic tap_shift_paused(input bit instruction, input int count, input int part, input logic [63:0] value,
                                  output logic [63:0] captured);
    bit out;
    captured = '0;
    tap_cycle(1'b1, 1'b0, out);
    if (instruction) tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < count; i++) begin
      tap_cycle(i == part - 1 || i == count - 1, value[i], out);
      captured[i] = out;
      if (i == part - 1 || i == count - 1) begin
        repeat (3) begin
          tap_cycle(1'b0, 1'b0, out);
          if (out) fail("tdo high in an exit or pause state");
        end
        tap_cycle(1'b1, 1'b0, out);
        if (out) fail("tdo high in a pause state");
        tap_cycle(i == count - 1, 1'b0, out);
        if (out) fail("tdo high in an exit state");
      end
    end
    tap_cycle(1'b0, 1'b0, out);
  endtask

  // from capture straight to exit and update, with nothing shifted
  task automatic tap_capture_only(input bit instruction);
    bit out;
    tap_cycle(1'b1, 1'b0, out);
    if (instruction) tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    if (out) fail("tdo high outside a shift state");
  endtask

  task automatic tap_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] shifted;
    tap_shift(1'b1, 4, 64'(code), shifted);
    captured = shifted[3:0];
  endtask

  task automatic tap_data(input int count, input logic [63:0] value, output logic [63:0] captured);
    tap_shift(1'b0, count, value, captured);
  endtask
