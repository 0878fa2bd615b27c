  localparam int LATENCY_LIMIT = 13;
  localparam int BEAT_BYTES = 32;
  localparam logic [31:0] FULL_KEEP = 32'hFFFF_FFFF;
  localparam logic [7:0] KIND_ORDER = 8'h01;
  localparam logic [7:0] KIND_LOAD = 8'h02;

  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_KIND = 1;
  localparam int CAUSE_FRAME = 2;
  localparam int CAUSE_KEEP = 3;
  localparam int CAUSE_FIELD = 4;
  localparam int CAUSE_STRING = 5;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_TPL_DATA = 8'h04;
  localparam logic [7:0] REG_TPL_COMMIT = 8'h08;
  localparam logic [7:0] REG_TPL_FETCH = 8'h09;
  localparam logic [7:0] REG_TPL_RDATA = 8'h0C;
  localparam logic [7:0] REG_CNT_RECORDS = 8'h10;
  localparam logic [7:0] REG_CNT_MESSAGES = 8'h11;
  localparam logic [7:0] REG_CNT_LOADS = 8'h12;
  localparam logic [7:0] REG_CNT_DROP = 8'h13;
  localparam logic [7:0] REG_LAST_ERROR = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h4F45_4E01;
  localparam logic [31:0] IDCODE_VALUE = 32'h10E4_E001;

  string test_name;

  bit failed = 0;

  function automatic void fail(input string reason);
    if (!failed) $display("BENCH FAIL %s: %s (clk edge %0d, %0t)", test_name, reason, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // random numbers
  // the bench keeps its own generator so that a run repeats exactly, whatever the simulator does with $urandom
  longint unsigned random_state = 0;

  function automatic longint unsigned random64();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return int'((random64() >> 32) % longint'(limit));
  endfunction

  function automatic logic [255:0] random_beat();
    return {random64(), random64(), random64(), random64()};
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // records and expected messages
  class Record;
    logic [255:0] data[$];
    logic [31:0] keep[$];
    int gap[$];
    int serial;
    bit probe;
    bit model_known;
    int model_cause;
    int model_length;
    bit model_load;
    byte unsigned model_message[$];
    longint header_edge;
    bit continuous;
    int ahead;
    bit code_known;
    logic [127:0] code;
    bit code_open;
    logic [127:0] code_new;
  endclass

  class Expectation;
    byte unsigned first[$];
    byte unsigned second[$];
    bit alternative;
    longint header_edge;
    bit continuous;
    bit probe;
    int serial;
    int beats;
    int ahead;
    logic [127:0] shape;
    bit optional;
  endclass

  // model state
  logic [127:0] template_code [256];
  bit template_known [256];
  bit template_open [256];
  logic [127:0] template_new [256];
  logic [255:0] pool_data [256];
  bit pool_known [256];
  bit pool_planned [256];
  logic [31:0] staging [4];
  logic [31:0] fetched [4];
  bit fetched_known = 0;
  int unsigned count_records = 0;
  int unsigned count_messages = 0;
  int unsigned count_loads = 0;
  int unsigned count_drop [1:5];
  logic [31:0] last_error = '0;
  int record_serial = 0;
  // a record met by a commit may be dropped under one template and not the other
  bit either_outcome = 0;

  function automatic int unsigned width_of(input logic [127:0] code, input int field);
    return int'(code[4 * field +: 4]);
  endfunction

  function automatic int unsigned body_bytes(input logic [127:0] code);
    int unsigned total = 0;
    for (int i = 0; i < 32; i++) total += width_of(code, i);
    return total;
  endfunction

  function automatic logic [31:0] defined_fields(input logic [127:0] code);
    logic [31:0] defined = '0;
    for (int i = 0; i < 32; i++) defined[i] = width_of(code, i) != 0;
    return defined;
  endfunction

  function automatic logic [31:0] last_keep(input logic [127:0] code);
    int unsigned remainder = body_bytes(code) % BEAT_BYTES;
    if (remainder == 0) return FULL_KEEP;
    return (32'h1 << remainder) - 1;
  endfunction

  function automatic int record_cause(input Record r, input logic [127:0] code);
    logic [255:0] head = r.data[0];
    int expected_beats;
    int unsigned total;
    logic [31:0] bitmap;
    logic [3:0] mask;
    if (head[7:0] != KIND_ORDER && head[7:0] != KIND_LOAD) return CAUSE_KIND;

    total = body_bytes(code);
    expected_beats = head[7:0] == KIND_ORDER ? 1 + int'((total + 31) / 32) : 2;
    if (r.data.size() != expected_beats) return CAUSE_FRAME;

    for (int j = 0; j < expected_beats; j++) begin
      logic [31:0] wanted = FULL_KEEP;
      if (head[7:0] == KIND_ORDER && j == expected_beats - 1 && j > 0) wanted = last_keep(code);
      if (r.keep[j] != wanted) return CAUSE_KEEP;
    end
    if (head[7:0] == KIND_LOAD) return CAUSE_NONE;

    bitmap = head[47:16];
    if ((bitmap & ~defined_fields(code)) != 0) return CAUSE_FIELD;
    mask = head[51:48];
    for (int k = 0; k < 4; k++) begin
      if (mask[k] && head[72 + 16 * k +: 8] > 8'd32) return CAUSE_STRING;
    end
    return CAUSE_NONE;
  endfunction

  function automatic byte unsigned body_byte(input Record r, input int unsigned index);
    return r.data[1 + index / BEAT_BYTES][8 * (index % BEAT_BYTES) +: 8];
  endfunction

  function automatic void build_message(input Record r, input logic [127:0] code, input Expectation e, input bit second);
    byte unsigned message[$];
    logic [255:0] head = r.data[0];
    logic [31:0] bitmap = head[47:16];
    logic [3:0] mask = head[51:48];
    int unsigned offset = 0;
    int unsigned length;
    for (int k = 0; k < 7; k++) message.push_back(8'h00);
    for (int i = 0; i < 32; i++) begin
      int unsigned width = width_of(code, i);
      if (bitmap[i]) begin
        for (int b = 0; b < width; b++) message.push_back(body_byte(r, offset + b));
      end
      offset += width;
    end
    for (int k = 0; k < 4; k++) begin
      if (mask[k]) begin
        int index = int'(head[64 + 16 * k +: 8]);
        int count = int'(head[72 + 16 * k +: 8]);
        if (!pool_known[index] && count > 0) fail($sformatf("bench error: record %0d reads string %0d, never loaded", r.serial, index));
        message.push_back(byte'(count));
        for (int b = 0; b < count; b++) message.push_back(pool_data[index][8 * b +: 8]);
      end
    end
    length = message.size();
    message[0] = length[15:8];
    message[1] = length[7:0];
    message[2] = head[15:8];
    message[3] = bitmap[31:24];
    message[4] = bitmap[23:16];
    message[5] = bitmap[15:8];
    message[6] = bitmap[7:0];
    if (second) e.second = message;
    else e.first = message;
  endfunction

  Expectation expected[$];

  // a record whose last beat has been accepted, in stream order
  function automatic void complete_record(input Record r);
    logic [255:0] head = r.data[0];
    int cause;
    int number = int'(head[15:8]);
    Expectation e;
    cause = CAUSE_NONE;
    if (head[7:0] == KIND_ORDER && !r.code_known && !r.code_open) begin
      if (record_cause(r, '0) != CAUSE_KIND) fail($sformatf("bench error: record %0d uses template %0d, never written", r.serial, number));
    end
    cause = record_cause(r, r.code);
    if (r.code_open && record_cause(r, r.code_new) != cause) begin
      if (!either_outcome) fail($sformatf("bench error: record %0d has a different drop outcome under the old and new template", r.serial));
      if (head[7:0] == KIND_ORDER && (cause == CAUSE_NONE || record_cause(r, r.code_new) == CAUSE_NONE)) begin
        e = new;
        build_message(r, cause == CAUSE_NONE ? r.code : r.code_new, e, 1'b0);
        e.optional = 1'b1;
        e.header_edge = r.header_edge;
        e.serial = r.serial;
        e.beats = r.data.size();
        e.shape = head[127:0];
        expected.push_back(e);
      end
      return;
    end
    if (r.model_known && r.model_cause != cause) begin
      fail($sformatf("model and bench disagree on record %0d: cause %0d against %0d", r.serial, r.model_cause, cause));
    end

    if (cause != CAUSE_NONE) begin
      count_drop[cause]++;
      last_error = {16'h0, head[15:8], 5'h0, 3'(cause)};
      return;
    end
    if (head[7:0] == KIND_LOAD) begin
      pool_data[number] = r.data[1];
      pool_known[number] = 1'b1;
      count_loads++;
      if (r.model_known && !r.model_load) fail($sformatf("model and bench disagree on record %0d: load", r.serial));
      return;
    end

    e = new;
    build_message(r, r.code, e, 1'b0);
    if (r.code_open) begin
      build_message(r, r.code_new, e, 1'b1);
      e.alternative = e.second != e.first;
    end
    if (r.model_known && (r.model_message != e.first || e.alternative)) begin
      fail($sformatf("model and bench disagree on the message of record %0d", r.serial));
    end
    e.header_edge = r.header_edge;
    e.continuous = r.continuous;
    e.probe = r.probe;
    e.serial = r.serial;
    e.beats = r.data.size();
    e.ahead = r.ahead;
    e.shape = head[127:0];
    expected.push_back(e);
    count_records++;
    count_messages++;
  endfunction

  // egress checker
  Expectation current;
  int offset = 0;
  bit match_first = 0;
  bit match_second = 0;
  byte unsigned received[$];
  int messages_seen = 0;
  int bursts_seen = 0;
  longint last_ready_low_edge = -100;
  int latency_max = 0;
  int latency_checked = 0;
  int latency_exempt = 0;
  int latency_last = -1;
  int latency_of [int];
  bit latency_held = 1;
  string latency_note = "";
  int old_taken = 0;
  int new_taken = 0;
  bit pointer_seen [32];
  bit measuring = 0;
  longint measure_first_edge = 0;
  longint measure_last_edge = 0;
  longint measure_bytes = 0;

  function automatic string dump(input byte unsigned values[$], input int from, input int count);
    string text = "";
    for (int i = from; i < from + count && i < values.size(); i++) text = {text, $sformatf(" %02x", values[i])};
    return text;
  endfunction

  string history[$];

  function automatic void start_message(input longint at_edge, input int position);
    int latency;
    bit subject;
    if (expected.size() == 0) fail("a message starts on the egress while none is expected");
    current = expected.pop_front();
    history.push_back($sformatf("record %0d: %0d beats, template %0d, bitmap %08x, mask %x, strings %016x, %0d bytes, header at edge %0d, first byte at edge %0d in lane %0d",
                                current.serial, current.beats, current.shape[15:8], current.shape[47:16], current.shape[51:48],
                                current.shape[127:64], current.first.size(), current.header_edge, at_edge, position));
    if (history.size() > 4) void'(history.pop_front());
    match_first = 1'b1;
    match_second = current.alternative;
    received.delete();
    latency = int'(at_edge - current.header_edge);
    latency_last = latency;
    latency_of[current.serial] = latency;
    subject = latency_held && current.continuous && last_ready_low_edge < current.header_edge - 1;
    if (subject) begin
      latency_checked++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT) begin
        foreach (history[i]) $display("  %s", history[i]);
        $display("record %0d had %0d messages ahead at its header", current.serial, current.ahead);
        fail($sformatf("record %0d: first byte sampled %0d edges after its header (limit %0d), header at edge %0d, m_axis_tready last low at edge %0d%s",
                       current.serial, latency, LATENCY_LIMIT, current.header_edge, last_ready_low_edge, latency_note));
      end
    end else begin
      latency_exempt++;
    end
    if (current.probe) pointer_seen[position] = 1'b1;
  endfunction

  function automatic void take_byte(input byte unsigned value, input longint at_edge, input int position);
    bit same_first;
    bit same_second;
    int length;
    if (offset == 0) begin
      // an optional message whose first byte differs was dropped
      while (expected.size() > 1 && expected[0].optional && expected[0].first[0] != value) void'(expected.pop_front());
      start_message(at_edge, position);
    end
    received.push_back(value);
    same_first = match_first && offset < current.first.size() && current.first[offset] == value;
    same_second = match_second && offset < current.second.size() && current.second[offset] == value;
    if (!same_first && !same_second) begin
      $display("record %0d, message byte %0d, beat lane %0d: got %02x", current.serial, offset, position, value);
      $display("  expected:%s", dump(current.first, 0, offset + 8));
      if (current.alternative) $display("  or:      %s", dump(current.second, 0, offset + 8));
      $display("  received:%s", dump(received, 0, offset + 1));
      fail($sformatf("message byte mismatch in record %0d at byte %0d", current.serial, offset));
    end
    match_first = same_first;
    match_second = same_second;
    offset++;
    length = match_first ? current.first.size() : current.second.size();
    if (offset == length) begin
      if (current.alternative && match_first != match_second) begin
        if (match_first) old_taken++;
        else new_taken++;
      end
      offset = 0;
      messages_seen++;
      current = null;
    end
  endfunction

  function automatic void take_beat(input logic [255:0] data, input logic [31:0] keep, input logic last, input longint at_edge);
    if (failed) return;
    if (!last && keep != FULL_KEEP) fail($sformatf("egress beat without tlast has keep %08x", keep));
    if (last && (keep == '0 || (keep & (keep + 32'h1)) != '0)) fail($sformatf("egress tlast beat has keep %08x", keep));
    for (int k = 0; k < BEAT_BYTES; k++) begin
      if (keep[k]) take_byte(data[8 * k +: 8], at_edge, k);
    end
    if (last) begin
      if (offset != 0) fail($sformatf("tlast at byte %0d inside the message of record %0d", offset, current.serial));
      bursts_seen++;
    end
    if (measuring) begin
      if (measure_bytes == 0) measure_first_edge = at_edge;
      measure_last_edge = at_edge;
      measure_bytes += $countones(keep);
    end
  endfunction

  function automatic int required_messages();
    int count = 0;
    foreach (expected[i]) count += !expected[i].optional;
    return count;
  endfunction

  function automatic void forget_messages();
    expected.delete();
    current = null;
    offset = 0;
    received.delete();
  endfunction

  // register map as the port shows it
  function automatic void expect_register(input bit write, input logic [7:0] address, input logic [31:0] value,
                                          output bit error, output logic [31:0] data, output logic [31:0] mask);
    bit readable;
    bit writable;
    error = 1'b0;
    data = '0;
    mask = '0;
    readable = 1'b1;
    writable = 1'b0;
    case (address) inside
      REG_ID, REG_STATUS, [8'h0C:8'h18]: ;
      REG_CONTROL, REG_TPL_COMMIT, REG_TPL_FETCH: begin
        readable = 1'b0;
        writable = 1'b1;
      end
      [8'h04:8'h07]: writable = 1'b1;
      default: readable = 1'b0;
    endcase
    if (write ? !writable : !readable) begin
      error = 1'b1;
      return;
    end
    if (write) begin
      if (address inside {[8'h04:8'h07]}) begin
        for (int j = 0; j < 8; j++) begin
          if (value[4 * j +: 4] > 4'd8) error = 1'b1;
        end
      end
      return;
    end
    mask = FULL_KEEP;
    case (address) inside
      REG_ID: data = ID_VALUE;
      REG_STATUS: data = 32'h0001_0000;
      [8'h04:8'h07]: data = staging[address - 8'h04];
      [8'h0C:8'h0F]: begin
        data = fetched[address - 8'h0C];
        if (!fetched_known) mask = '0;
      end
      REG_CNT_RECORDS: data = count_records;
      REG_CNT_MESSAGES: data = count_messages;
      REG_CNT_LOADS: data = count_loads;
      [8'h13:8'h17]: data = count_drop[address - 8'h12];
      REG_LAST_ERROR: data = last_error;
      default: ;
    endcase
  endfunction

  // effect of an answered access on the mirror
  function automatic void register_effect(input bit write, input logic [7:0] address, input logic [31:0] value);
    int number = int'(value[7:0]);
    if (!write) return;
    case (address) inside
      [8'h04:8'h07]: staging[address - 8'h04] = value;
      REG_TPL_COMMIT: begin
        template_code[number] = template_new[number];
        template_known[number] = 1'b1;
        template_open[number] = 1'b0;
      end
      REG_TPL_FETCH: begin
        fetched_known = template_known[number] && !template_open[number];
        {fetched[3], fetched[2], fetched[1], fetched[0]} = template_code[number];
      end
      REG_CONTROL: begin
        if (value[0]) clear_counters();
      end
      default: ;
    endcase
  endfunction

  function automatic void clear_counters();
    count_records = 0;
    count_messages = 0;
    count_loads = 0;
    for (int c = 1; c <= 5; c++) count_drop[c] = 0;
    last_error = '0;
  endfunction
