  // record builders
  function automatic logic [127:0] uniform_code(input int width, input int fields);
    logic [127:0] code = '0;
    for (int i = 0; i < fields; i++) code[4 * i +: 4] = 4'(width);
    return code;
  endfunction

  function automatic logic [127:0] random_code(input int percent);
    logic [127:0] code = '0;
    for (int i = 0; i < 32; i++) begin
      if (chance(percent)) code[4 * i +: 4] = 4'(1 + random_below(8));
    end
    return code;
  endfunction

  function automatic logic [63:0] strings4(input int index0, input int length0, input int index1, input int length1,
                                           input int index2, input int length2, input int index3, input int length3);
    return {8'(length3), 8'(index3), 8'(length2), 8'(index2), 8'(length1), 8'(index1), 8'(length0), 8'(index0)};
  endfunction

  function automatic Record header_only(input logic [7:0] kind, input logic [7:0] number);
    Record r = new;
    logic [255:0] head = random_beat();
    head[7:0] = kind;
    head[15:8] = number;
    r.data.push_back(head);
    r.keep.push_back(FULL_KEEP);
    r.gap.push_back(0);
    return r;
  endfunction

  function automatic Record order_record(input int number, input logic [31:0] bitmap, input logic [3:0] mask,
                                         input logic [63:0] references);
    Record r = header_only(KIND_ORDER, 8'(number));
    logic [127:0] code = template_code[number];
    int beats;
    if (!template_known[number]) fail($sformatf("bench error: order on template %0d, never written", number));
    r.data[0][47:16] = bitmap;
    r.data[0][51:48] = mask;
    r.data[0][127:64] = references;
    beats = int'((body_bytes(code) + 31) / 32);
    for (int j = 0; j < beats; j++) begin
      r.data.push_back(random_beat());
      r.keep.push_back(j == beats - 1 ? last_keep(code) : FULL_KEEP);
      r.gap.push_back(0);
    end
    return r;
  endfunction

  function automatic Record load_record(input int index, input logic [255:0] value);
    Record r = header_only(KIND_LOAD, 8'(index));
    r.data.push_back(value);
    r.keep.push_back(FULL_KEEP);
    r.gap.push_back(0);
    return r;
  endfunction

  function automatic Record random_order(input int templates[$], input int first_string, input int strings);
    int number = templates[random_below(templates.size())];
    logic [31:0] bitmap = 32'(random64()) & defined_fields(template_code[number]);
    logic [63:0] references = '0;
    for (int k = 0; k < 4; k++) begin
      references[16 * k +: 8] = 8'(first_string + random_below(strings));
      references[16 * k + 8 +: 8] = 8'(chance(25) ? 32 : random_below(33));
    end
    return order_record(number, bitmap, 4'(random_below(16)), references);
  endfunction

  // one record broken in one way; the driver sets tlast on the record's final beat
  function automatic Record broken_record(input Record r, input int cause);
    int number = int'(r.data[0][15:8]);
    logic [31:0] undefined = ~defined_fields(template_code[number]);
    case (cause)
      CAUSE_KIND: r.data[0][7:0] = chance(50) ? 8'h00 : 8'(3 + random_below(250));
      CAUSE_FRAME: begin
        if (r.data.size() > 1 && chance(50)) begin
          void'(r.data.pop_back());
          void'(r.keep.pop_back());
          void'(r.gap.pop_back());
        end else begin
          r.keep[r.keep.size() - 1] = FULL_KEEP;
          repeat (1 + random_below(3)) begin
            r.data.push_back(random_beat());
            r.keep.push_back(FULL_KEEP);
            r.gap.push_back(0);
          end
        end
      end
      CAUSE_KEEP: begin
        int j = random_below(r.keep.size());
        r.keep[j] = r.keep[j] ^ (32'h1 << random_below(32));
      end
      CAUSE_FIELD: begin
        if (undefined == '0) r.data[0][7:0] = 8'h7F;
        else begin
          int i;
          do i = random_below(32); while (!undefined[i]);
          r.data[0][16 + i] = 1'b1;
        end
      end
      default: begin
        int k = random_below(4);
        r.data[0][48 + k] = 1'b1;
        r.data[0][72 + 16 * k +: 8] = 8'(33 + random_below(223));
      end
    endcase
    return r;
  endfunction

  // common steps
  task automatic start_run();
    for (int i = 0; i < 256; i++) begin
      template_known[i] = 1'b0;
      template_open[i] = 1'b0;
      pool_known[i] = 1'b0;
      pool_planned[i] = 1'b0;
    end
    for (int p = 0; p < 32; p++) pointer_seen[p] = 1'b0;
    staging = '{default: '0};
    fetched = '{default: '0};
    fetched_known = 1'b1;
    clear_counters();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    #40.0;
    ports_live = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    wait_ingress_ready();
  endtask

  task automatic load_strings(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      send(load_record(i, random_beat()));
      pool_planned[i] = 1'b1;
    end
  endtask

  task automatic finish_run();
    ready_percent = 100;
    drain();
    if (expected.size() != 0) fail("messages still expected at the end");
    if (failed) $finish;
    $display("messages %0d, bursts %0d, headers %0d, beats in %0d, latency checked %0d (largest %0d), exempt %0d, clk edges %0d",
             messages_seen, bursts_seen, headers_accepted, beats_accepted, latency_checked, latency_max, latency_exempt, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void require(input bit condition, input string reason);
    if (!condition) fail(reason);
  endfunction

  // workload: 9-beat records, 395-byte messages
  task automatic run_workload();
    real rate;
    start_run();
    write_template(0, uniform_code(8, 32));
    load_strings(0, 4);
    drain();
    measuring = 1'b1;
    for (int n = 0; n < 120; n++) send(order_record(0, FULL_KEEP, 4'hF, strings4(0, 32, 1, 32, 2, 32, 3, 32)));
    drain();
    measuring = 1'b0;
    require(messages_seen >= 100, "fewer than 100 workload messages");
    require(latency_checked >= 100, "fewer than 100 workload records under the latency limit");
    rate = real'(measure_bytes) / real'(measure_last_edge - measure_first_edge + 1);
    $display("FIGURE egress_bytes_per_cycle %0.2f", rate);
    $display("FIGURE first_byte_latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // latency: sparse records, every running pointer, flush against release
  task automatic run_latency();
    int missing = 0;
    int bursts_before;
    int checked_before;
    int templates[$];
    start_run();
    write_template(0, uniform_code(8, 32));
    write_template(5, 128'h654321);
    load_strings(0, 8);
    drain();

    for (int n = 0; n < 25; n++) begin
      Record r = order_record(0, 32'h8000_0000, 4'hF, strings4(n % 8, 1 + n % 3, 1, 2, 2, 3, (n + 3) % 8, 4));
      r.gap[0] = n % 5;
      send(r);
    end
    drain();
    require(latency_checked >= 25, "field 31 records were not all under the latency limit");

    // 385-byte messages advance the pointer by one byte each, and output-bound records keep one burst
    for (int n = 0; n < 40; n++) begin
      Record r = order_record(0, FULL_KEEP, 4'hF, strings4(n % 8, 32, (n + 1) % 8, 32, 2, 32, 3, 22));
      r.probe = 1'b1;
      send(r);
    end
    drain();
    for (int p = 0; p < 32; p++) begin
      if (!pointer_seen[p]) missing++;
    end
    $display("running pointer values reached with a full first beat: %0d of 32", 32 - missing);
    require(missing == 0, "not every running pointer value was reached");

    bursts_before = bursts_seen;
    for (int gap = 0; gap <= 4; gap++) begin
      for (int n = 0; n < 14; n++) begin
        Record r = order_record(5, 32'(random64()) & 32'h3F, 4'(random_below(16)),
                                strings4(random_below(8), random_below(13), random_below(8), random_below(13),
                                         random_below(8), random_below(13), random_below(8), random_below(13)));
        r.gap[0] = gap;
        send(r);
      end
      wait_sent();
    end
    drain();
    require(bursts_seen - bursts_before >= 10, "sparse records gave too few flushes");

    // nine-beat records with at most one field in each body beat, among full ones
    for (int n = 0; n < 120; n++) begin
      logic [31:0] bitmap = '0;
      Record r;
      for (int beat = 0; beat < 8; beat++) begin
        if (chance(70)) bitmap[4 * beat + random_below(4)] = 1'b1;
      end
      if (n % 7 == 3) bitmap = FULL_KEEP;
      r = order_record(0, bitmap, 4'(random_below(16)),
                       strings4(random_below(8), random_below(33), random_below(8), random_below(33),
                                random_below(8), random_below(33), random_below(8), random_below(33)));
      r.gap[0] = chance(50) ? 0 : random_below(5);
      send(r);
    end
    drain();

    // every field present: seven-beat records with four long strings, then widths 1 to 6 mixed,
    // so the egress sets the pace and each header waits for its turn
    for (int width = 1; width <= 6; width++) write_template(10 + width, uniform_code(width, 32));
    checked_before = latency_checked;
    for (int n = 0; n < 200; n++) begin
      int number = n < 40 ? 16 : 11 + random_below(6);
      logic [31:0] bitmap = n < 120 || chance(50) ? FULL_KEEP : FULL_KEEP ^ (32'h1 << random_below(32));
      logic [63:0] references = '0;
      for (int k = 0; k < 4; k++) begin
        references[16 * k +: 8] = 8'(random_below(8));
        references[16 * k + 8 +: 8] = 8'(n < 40 ? 32 : 16 + random_below(17));
      end
      send(order_record(number, bitmap, n < 40 ? 4'hF : 4'(random_below(16)), references));
    end
    drain();
    require(latency_checked - checked_before == 200, "records with every field present were not all held to the latency limit");

    // random templates with sparse fields over several body beats
    for (int number = 30; number < 36; number++) begin
      write_template(number, random_code(40 + 10 * (number - 30)));
      templates.push_back(number);
    end
    for (int n = 0; n < 600; n++) begin
      Record r = random_order(templates, 0, 8);
      r.gap[0] = chance(60) ? 0 : random_below(4);
      send(r);
    end
    drain();
  endtask

  // power: back-to-back 43-byte messages, every field and string present
  task automatic run_power();
    real from_ns;
    real to_ns;
    start_run();
    write_template(1, uniform_code(1, 32));
    load_strings(0, 4);
    drain();
    for (int n = 0; n < 600; n++) send(order_record(1, FULL_KEEP, 4'hF, strings4(0, 0, 1, 0, 2, 0, 3, 0)));
    wait (messages_seen >= 50);
    from_ns = $realtime;
    wait (messages_seen >= 550);
    to_ns = $realtime;
    drain();
    $display("FIGURE power_from_ns %0.1f", from_ns);
    $display("FIGURE power_to_ns %0.1f", to_ns);
  endtask

  // random traffic and backpressure on both streams
  task automatic run_random();
    int templates[$];
    start_run();
    for (int number = 20; number < 26; number++) begin
      write_template(number, random_code(number == 20 ? 100 : 70));
      templates.push_back(number);
    end
    write_template(26, '0);
    templates.push_back(26);
    load_strings(100, 16);
    gap_percent = 30;
    inner_gap_percent = 10;
    ready_percent = 65;
    for (int n = 0; n < 450; n++) begin
      int roll = random_below(100);
      if (roll < 10) begin
        send(load_record(100 + random_below(16), random_beat()));
      end else if (roll < 17) begin
        send(broken_record(random_order(templates, 100, 16), 1 + random_below(5)));
      end else begin
        send(random_order(templates, 100, 16));
      end
      if (n % 100 == 50) pause_request = 20 + random_below(120);
    end
    drain();

    // the same traffic at full rate, where every record meets the latency limit
    ready_percent = 100;
    inner_gap_percent = 0;
    gap_percent = 20;
    for (int n = 0; n < 600; n++) begin
      if (random_below(100) < 8) send(load_record(100 + random_below(16), random_beat()));
      else send(random_order(templates, 100, 16));
    end
    drain();
    require(latency_checked > 500, "too few random records under the latency limit");
    check_counters();
  endtask

  // one-beat records with four strings at full input rate
  task automatic run_strings();
    start_run();
    write_template(2, '0);
    load_strings(0, 32);
    drain();
    for (int n = 0; n < 360; n++) begin
      int length = n < 120 ? -1 : (n < 240 ? 32 : 6);
      logic [63:0] references = '0;
      for (int k = 0; k < 4; k++) begin
        references[16 * k +: 8] = 8'(random_below(32));
        references[16 * k + 8 +: 8] = 8'(length < 0 ? random_below(33) : length);
      end
      send(order_record(2, '0, 4'hF, references));
    end
    drain();

    // pairs of one-beat records after an idle pipeline
    for (int n = 0; n < 120; n++) begin
      for (int pair = 0; pair < 2; pair++) begin
        logic [63:0] references = '0;
        Record r;
        for (int k = 0; k < 4; k++) begin
          references[16 * k +: 8] = 8'(random_below(32));
          references[16 * k + 8 +: 8] = 8'(pair == 0 ? 8 + random_below(25) : random_below(33));
        end
        r = order_record(2, '0, 4'hF, references);
        if (pair == 0) r.gap[0] = 24;
        send(r);
      end
    end
    drain();
    require(latency_checked == 600, "not every one-beat record was under the latency limit");

    // one-beat records and string loads arriving through a long MAC pause
    pause_request = 300;
    for (int n = 0; n < 200; n++) begin
      logic [63:0] references = '0;
      if (chance(30)) send(load_record(random_below(32), random_beat()));
      for (int k = 0; k < 4; k++) begin
        references[16 * k +: 8] = 8'(random_below(32));
        references[16 * k + 8 +: 8] = 8'd32;
      end
      send(order_record(2, '0, 4'hF, references));
    end
    drain();
  endtask

  // MAC pauses
  bit traffic_on = 0;
  int traffic_templates[$];
  int traffic_strings = 0;

  task automatic traffic();
    while (traffic_on) begin
      @(negedge clk);
      if (send_queue.size() < 2 && !reset_busy && cycle > settle_edge) begin
        for (int i = 0; i < traffic_strings; i++) begin
          if (!pool_planned[i]) begin
            send(load_record(i, random_beat()));
            pool_planned[i] = 1'b1;
          end
        end
        send(random_order(traffic_templates, 0, traffic_strings));
      end
    end
  endtask

  task automatic run_pause();
    int lengths[$] = '{1, 2, 3, 5, 8, 13, 21, 34, 55, 89, 150, 150};
    start_run();
    write_template(0, uniform_code(8, 32));
    write_template(4, uniform_code(8, 4));
    write_template(7, random_code(60));
    traffic_templates = '{0, 0, 4, 7};
    traffic_strings = 8;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    repeat (300) @(negedge clk);
    foreach (lengths[n]) begin
      longint beats_before = beats_accepted;
      int checked_before;
      pause_request = lengths[n];
      wait (pause_request == 0);
      if (lengths[n] == 150 && n == lengths.size() - 1) begin
        logic [31:0] status;
        bit error;
        bit abandoned;
        repeat (60) @(negedge clk);
        cfg_access(1'b0, REG_STATUS, '0, status, error, abandoned);
        $display("STATUS during a pause: %08x", status);
        require(!error && status[8:0] != 0 && !status[16], "STATUS shows an empty, idle core during a MAC pause");
      end
      while (pause_left > 0) @(negedge clk);
      $display("pause of %0d cycles: %0d beats accepted meanwhile", lengths[n], beats_accepted - beats_before);
      if (lengths[n] >= 89) require(beats_accepted - beats_before >= 40, "ingress stopped during a MAC pause");
      checked_before = latency_checked;
      repeat (400) @(negedge clk);
      require(latency_checked > checked_before, "no record came back under the latency limit after a pause");
    end
    traffic_on = 1'b0;
    drain();
    body_buffer_full();
    check_counters();
  endtask

  // A MAC pause fills the egress and the window with one-beat orders, and an
  // order of six ring slots and two header-only orders fill the ring. A
  // nine-beat order then waits for ring room with all eight body beats
  // buffered, while the next order holds its first body beat on the stream.
  // The waiting order's message must still carry its own body. The 139-byte
  // messages pack back to back behind the pause, so it takes 31 of them
  // (135 beats) to fill the 131 beats of egress and window.
  task automatic body_buffer_full();
    Record waiting;
    Record following;
    int held = 0;
    write_template(2, '0);
    write_template(8, uniform_code(8, 23));
    pause_request = 1500;
    wait (pause_request == 0);
    repeat (31) send(order_record(2, '0, 4'hF, strings4(0, 32, 1, 32, 2, 32, 3, 32)));
    send(order_record(8, 32'h007F_FFFF, 4'h0, '0));
    repeat (2) send(order_record(2, '0, 4'h0, '0));
    waiting = order_record(0, FULL_KEEP, 4'h0, '0);
    following = order_record(0, FULL_KEEP, 4'hF, strings4(4, 32, 5, 32, 6, 32, 7, 32));
    send(waiting);
    send(following);
    while (pause_left > 0) begin
      @(negedge clk);
      if (sending == following && beat_index == 1 && s_axis_tvalid && !s_axis_tready) held++;
    end
    $display("first body beat of record %0d held on the stream for %0d cycles of the pause", following.serial, held);
    require(held >= 1000, "the body buffer did not fill behind the waiting order");
    drain();
  endtask

  // template commits and string loads in mid-traffic

  task automatic run_config();
    logic [127:0] layout [2];
    logic [31:0] bitmap = ~(32'h1 << 1 | 32'h1 << 30);
    logic [31:0] value;
    int ambiguous;
    start_run();
    layout[0] = {4'd8, 4'd4, {28{4'd2}}, 4'd8, 4'd4};
    layout[1] = {4'd4, 4'd8, {28{4'd2}}, 4'd4, 4'd8};
    write_template(6, layout[0]);
    write_template(0, uniform_code(8, 32));
    write_template(2, '0);
    write_template(4, uniform_code(8, 4));
    load_strings(0, 8);
    load_strings(40, 4);
    drain();

    traffic_templates = '{6, 6, 6, 0};
    traffic_strings = 8;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    for (int n = 0; n < 24; n++) begin
      for (int w = 0; w < 4; w++) reg_write(REG_TPL_DATA + 8'(w), layout[(n + 1) % 2][32 * w +: 32]);
      reg_write(REG_TPL_COMMIT, 32'd6);
      repeat (random_below(40)) @(negedge clk);
    end
    traffic_on = 1'b0;
    drain();
    $display("records read during a commit: %0d took the old template, %0d the new", old_taken, new_taken);
    require(old_taken + new_taken > 0, "no record met a template commit");

    // orders and loads alternate on the same strings
    for (int n = 0; n < 160; n++) begin
      int index = 40 + random_below(4);
      if (n % 2 == 1) send(load_record(index, random_beat()));
      else send(order_record(n % 4 == 0 ? 2 : 4, n % 4 == 0 ? 32'h0 : 32'hF, 4'hF,
                             strings4(40, 32, 41, random_below(33), 42, 32, 43, random_below(33))));
    end
    drain();

    foreach (traffic_templates[i]) begin
      reg_write(REG_TPL_FETCH, 32'(traffic_templates[i]));
      for (int w = 0; w < 4; w++) reg_check(REG_TPL_RDATA + 8'(w));
    end
    reg_write(REG_TPL_FETCH, 32'd4);
    for (int w = 0; w < 4; w++) reg_check(REG_TPL_RDATA + 8'(w));
    check_counters();
  endtask

  // case files written by the reference model
  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_RECORD = 8'h02;
  localparam logic [7:0] OP_MESSAGE = 8'h03;
  localparam logic [7:0] OP_WRITE = 8'h04;
  localparam logic [7:0] OP_READ = 8'h05;
  localparam logic [7:0] OP_DRAIN = 8'h06;
  localparam logic [7:0] OP_END = 8'hFF;

  logic [319:0] case_operations [0:4095];

  task automatic play_case(input string path);
    Record r;
    int position = 0;
    int records = 0;
    for (int i = 0; i < 4096; i++) case_operations[i] = '0;
    $readmemh(path, case_operations);
    forever begin
      logic [319:0] operation = case_operations[position];
      logic [31:0] data;
      bit error;
      bit abandoned;
      bit wanted_error;
      logic [31:0] wanted;
      logic [31:0] mask;
      if (failed) return;
      position++;
      case (operation[319:312])
        OP_BEAT: begin
          if (r == null) r = new;
          r.data.push_back(operation[255:0]);
          r.keep.push_back(operation[287:256]);
          r.gap.push_back(int'(operation[303:296]));
          if (operation[288] != (case_operations[position][319:312] == OP_RECORD)) begin
            fail($sformatf("%s: tlast not on the last beat of a record at line %0d", path, position));
          end
        end
        OP_RECORD: begin
          int length = int'(operation[31:16]);
          if (r == null) fail($sformatf("%s: record without beats at line %0d", path, position));
          r.model_known = 1'b1;
          r.model_cause = int'(operation[2:0]);
          r.model_load = operation[32];
          for (int b = 0; b < length; b++) begin
            if (b % BEAT_BYTES == 0) begin
              operation = case_operations[position];
              position++;
              if (operation[319:312] != OP_MESSAGE) fail($sformatf("%s: message bytes missing at line %0d", path, position));
            end
            r.model_message.push_back(operation[8 * (b % BEAT_BYTES) +: 8]);
          end
          send(r);
          r = null;
          records++;
        end
        OP_WRITE: begin
          drain();
          expect_register(1'b1, operation[7:0], operation[39:8], wanted_error, wanted, mask);
          if (wanted_error != operation[40]) fail($sformatf("model and bench disagree on cfg_err of a write to %02x", operation[7:0]));
          cfg_access(1'b1, operation[7:0], operation[39:8], data, error, abandoned);
          if (error != operation[40]) begin
            fail($sformatf("write %08x to %02x: cfg_err %0d, expected %0d", operation[39:8], operation[7:0], error, operation[40]));
          end
        end
        OP_READ: begin
          drain();
          expect_register(1'b0, operation[7:0], '0, wanted_error, wanted, mask);
          if (wanted_error != operation[72] || ((wanted ^ operation[39:8]) & mask & operation[71:40]) != '0) begin
            fail($sformatf("model and bench disagree on a read of %02x: %08x against %08x", operation[7:0], operation[39:8], wanted));
          end
          cfg_access(1'b0, operation[7:0], '0, data, error, abandoned);
          if (error != operation[72] || ((data ^ operation[39:8]) & operation[71:40]) != '0) begin
            fail($sformatf("read of %02x gave %08x (cfg_err %0d), expected %08x (cfg_err %0d)",
                           operation[7:0], data, error, operation[39:8], operation[72]));
          end
        end
        OP_DRAIN: drain();
        OP_END: break;
        default: fail($sformatf("%s: unreadable operation at line %0d", path, position));
      endcase
    end
    drain();
    $display("%s: %0d records played", path, records);
    require(records > 0, "case file held no record");
  endtask

  task automatic run_malformed();
    start_run();
    play_case("tests/cases/malformed.hex");
    for (int c = 1; c <= 5; c++) require(count_drop[c] == 0, "counters not cleared at the end of the malformed case");
  endtask

  task automatic run_registers();
    logic [31:0] status;
    bit error;
    bit abandoned;
    start_run();
    play_case("tests/cases/registers.hex");

    // egress level while the MAC pauses
    pause_request = 600;
    wait (pause_request == 0);
    for (int n = 0; n < 6; n++) send(order_record(0, FULL_KEEP, 4'hF, strings4(0, 32, 1, 32, 2, 32, 3, 32)));
    repeat (120) @(negedge clk);
    cfg_access(1'b0, REG_STATUS, '0, status, error, abandoned);
    $display("STATUS during a pause: %08x", status);
    require(!error && status[8:0] != 0 && !status[16], "STATUS shows an empty, idle core during a MAC pause");
    while (pause_left > 0) @(negedge clk);
    drain();

    // a record partly received keeps the core busy
    begin
      Record r = order_record(0, FULL_KEEP, 4'h1, strings4(0, 3, 0, 0, 0, 0, 0, 0));
      r.gap[3] = 300;
      send(r);
      repeat (60) @(negedge clk);
      cfg_access(1'b0, REG_STATUS, '0, status, error, abandoned);
      require(!error && !status[16], "STATUS idle while a record is partly received");
    end
    drain();
    reg_read(REG_STATUS, status);
    require((status & 32'h0001_01FF) == 32'h0001_0000, "STATUS not idle and empty after the drain");
    check_counters();

    // requests one cycle apart, core and register-port accesses and refused ones mixed
    cfg_tight = 1'b1;
    for (int n = 0; n < 3; n++) begin
      logic [7:0] addresses [$] = '{REG_CNT_RECORDS, REG_ID, REG_CNT_MESSAGES, 8'h03, REG_STATUS, REG_CNT_LOADS, 8'h40,
                                   REG_LAST_ERROR, REG_TPL_DATA + 8'(n), 8'h19, REG_TPL_RDATA + 8'(n), REG_CONTROL};
      write_template(40 + n, random_code(60));
      reg_write(REG_TPL_FETCH, 32'(40 + n));
      foreach (addresses[i]) reg_check(addresses[i]);
      reg_write(REG_ID, 32'h1);
      reg_write(REG_TPL_DATA + 8'(n), 32'h9);
      reg_write(REG_CNT_DROP, '0);
      for (int w = 0; w < 4; w++) reg_check(REG_TPL_RDATA + 8'(w));
      check_counters();
    end
    cfg_tight = 1'b0;

    // requests held one to three cycles after the answer, refused ones mixed in
    for (int n = 0; n < 3; n++) begin
      logic [7:0] addresses [$] = '{REG_ID, 8'h03, REG_CNT_RECORDS, REG_TPL_DATA + 8'(n), 8'h40, REG_STATUS, 8'h19,
                                   REG_CONTROL, REG_LAST_ERROR};
      cfg_hold = n + 1;
      cfg_tight = n == 1;
      write_template(44 + n, random_code(60));
      reg_write(REG_TPL_FETCH, 32'(44 + n));
      foreach (addresses[i]) reg_check(addresses[i]);
      reg_write(REG_ID, 32'h1);
      reg_write(REG_TPL_DATA + 8'(n), 32'h9);
      reg_write(REG_STATUS, '0);
      reg_write(8'h40, 32'h1);
      for (int w = 0; w < 4; w++) reg_check(REG_TPL_RDATA + 8'(w));
      check_counters();
    end
    cfg_hold = 0;
    cfg_tight = 1'b0;
  endtask

  // reset of the core alone
  function automatic bit overlaps_core_reset();
    real rise = core_rise_time < core_fall_time ? $realtime : core_rise_time;
    return core_fall_time >= 0.0 && cfg_answer_time >= core_fall_time && cfg_raise_time <= rise + 15.0;
  endfunction

  task automatic probe_during_core_reset();
    logic [31:0] data;
    bit error;
    bit abandoned;
    repeat (10) @(negedge clk);
    cfg_access(1'b0, REG_CNT_RECORDS, '0, data, error, abandoned);
    require(error, "counter read while the core is in reset did not give cfg_err");
    cfg_access(1'b0, REG_ID, '0, data, error, abandoned);
    require(!error && data == ID_VALUE, "ID read while the core is in reset failed");
    cfg_access(1'b1, REG_TPL_COMMIT, 32'd3, data, error, abandoned);
    require(error, "template commit while the core is in reset did not give cfg_err");
    cfg_access(1'b0, REG_TPL_RDATA, '0, data, error, abandoned);
    require(error, "TPL_RDATA read while the core is in reset did not give cfg_err");
    cfg_access(1'b1, REG_TPL_DATA + 8'd2, 32'h8765_4321, data, error, abandoned);
    require(!error, "staging write while the core is in reset failed");
  endtask

  task automatic run_reset_core();
    int pulses[$] = '{4, 5, 6, 7, 12, 30, 200};
    logic [127:0] layout [2];
    logic [31:0] data;
    bit error;
    bit abandoned;
    start_run();
    write_template(0, uniform_code(8, 32));
    write_template(4, uniform_code(8, 4));
    write_template(3, uniform_code(2, 20));
    write_template(7, random_code(60));
    traffic_templates = '{0, 4, 7, 3};
    traffic_strings = 6;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none

    foreach (pulses[n]) begin
      repeat (100 + random_below(200)) @(negedge clk);
      offer_after_reset = n % 2 == 1;
      if (pulses[n] == 200) begin
        reg_write(REG_TPL_FETCH, 32'd0);
        reg_check(REG_TPL_RDATA);
        fork
          core_reset(pulses[n]);
          probe_during_core_reset();
        join
      end else begin
        fork
          core_reset(pulses[n]);
          begin
            repeat (random_below(4)) @(negedge clk);
            cfg_access(1'b0, REG_CNT_RECORDS, '0, data, error, abandoned);
            if (error && !overlaps_core_reset()) begin
              fail($sformatf("counter read gave cfg_err away from a core reset (request %0.2f to %0.2f ns, rst_n low %0.2f to %0.2f ns)",
                             cfg_raise_time, cfg_answer_time, core_fall_time, core_rise_time));
            end
          end
        join
      end
      cfg_access(1'b0, REG_CNT_LOADS, '0, data, error, abandoned);
      if (error && !overlaps_core_reset()) begin
        fail($sformatf("counter read after a core reset gave cfg_err too late (request %0.2f to %0.2f ns, rst_n low %0.2f to %0.2f ns)",
                       cfg_raise_time, cfg_answer_time, core_fall_time, core_rise_time));
      end
      if (!error && data > count_loads) fail($sformatf("CNT_LOADS %0d after a core reset, more than the %0d loads since", data, count_loads));
      $display("core reset of %0d cycles: first access after it %s", pulses[n], error ? "refused" : "answered");
      if (pulses[n] == 200) begin
        reg_check(REG_TPL_RDATA);
        reg_check(REG_LAST_ERROR);
      end
    end
    traffic_on = 1'b0;
    drain();
    check_counters();

    // core reset in each cycle around a template commit
    layout[0] = {4'd8, 4'd4, {28{4'd2}}, 4'd8, 4'd4};
    layout[1] = {4'd4, 4'd8, {28{4'd2}}, 4'd4, 4'd8};
    write_template(9, layout[0]);
    for (int offset = -4; offset <= 36; offset++) begin
      bit refused;
      for (int w = 0; w < 4; w++) reg_write(REG_TPL_DATA + 8'(w), layout[(offset + 5) % 2][32 * w +: 32]);
      offer_after_reset = 1'b1;
      send(order_record(9, ~(32'h1 << 1 | 32'h1 << 30), 4'h0, '0));
      fork
        begin
          if (offset < 0) repeat (-offset) @(negedge clk);
          cfg_access(1'b1, REG_TPL_COMMIT, 32'd9, data, refused, abandoned);
        end
        begin
          if (offset >= 0) begin
            wait (cfg_req);
            repeat (offset) @(negedge clk);
          end
          core_reset(4);
          send(order_record(9, ~(32'h1 << 1 | 32'h1 << 30), 4'h0, '0));
        end
      join
      if (refused) $display("commit with a core reset %0d cycles after its request: refused", offset);
      wait_ingress_ready();
      resolve_template(9);
      send(order_record(9, ~(32'h1 << 1 | 32'h1 << 30), 4'h0, '0));
      drain();
    end
    offer_after_reset = 1'b0;

    // strings written before a core reset survive it
    begin
      logic [255:0] saved_pool [4];
      load_strings(50, 4);
      drain();
      for (int i = 0; i < 4; i++) saved_pool[i] = pool_data[50 + i];
      core_reset(6);
      for (int i = 0; i < 4; i++) begin
        pool_data[50 + i] = saved_pool[i];
        pool_known[50 + i] = 1'b1;
      end
      wait_ingress_ready();
      for (int n = 0; n < 8; n++) send(order_record(4, 32'hF, 4'hF, strings4(50, 32, 51, 32, 52, 32, 53, 32 - n)));
      drain();
    end
    check_counters();
  endtask

  // reset of the register port alone
  task automatic port_reset(input real delay_ns, input real width_ns);
    #(delay_ns);
    cfg_rst_n = 1'b0;
    staging = '{default: '0};
    #(width_ns);
    cfg_rst_n = 1'b1;
  endtask

  task automatic run_reset_cfg();
    real widths[$] = '{20.0, 22.5, 25.0, 50.0, 21.0, 32.0};
    logic [127:0] layout [2];
    logic [31:0] data;
    bit error;
    bit abandoned;
    start_run();
    write_template(0, uniform_code(8, 32));
    write_template(4, uniform_code(8, 4));
    write_template(7, random_code(60));
    traffic_templates = '{0, 4, 7};
    traffic_strings = 6;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none

    foreach (widths[n]) begin
      repeat (100 + random_below(200)) @(negedge clk);
      reg_write(REG_TPL_DATA + 8'd1, 32'h1234_5678);
      fork
        port_reset(real'(random_below(12)) + 0.4, widths[n]);
        begin
          cfg_access(1'b0, REG_CNT_MESSAGES, '0, data, error, abandoned);
          cfg_access(1'b1, REG_TPL_DATA + 8'd3, 32'h0000_0088, data, error, abandoned);
        end
      join
      while (!cfg_rst_n) @(negedge cfg_clk);
      case (n % 3)
        0: reg_check(REG_ID);
        1: reg_check(REG_TPL_DATA + 8'd1);
        default: begin
          cfg_access(1'b0, REG_CNT_RECORDS, '0, data, error, abandoned);
          require(!error && data <= count_records, "counter read in the first cycle after a port reset failed");
        end
      endcase
      reg_check(REG_TPL_DATA + 8'd3);
      $display("port reset of %0.1f ns in mid-traffic passed", widths[n]);
    end

    // a request held high through a port reset is a new access after it
    fork
      port_reset(7.4, 21.0);
      cfg_access(1'b1, REG_TPL_DATA + 8'd2, 32'h0000_5678, data, error, abandoned, 1'b1);
    join
    require(!error && !abandoned, "write held through a port reset was not answered");
    reg_check(REG_TPL_DATA + 8'd2);
    fork
      port_reset(3.4, 23.0);
      cfg_access(1'b0, REG_ID, '0, data, error, abandoned, 1'b1);
    join
    require(!error && data == ID_VALUE, "read held through a port reset gave a wrong answer");
    reg_check(REG_TPL_DATA + 8'd2);

    // port reset in each cycle around a template commit, traffic on other templates
    layout[0] = {4'd8, 4'd4, {28{4'd2}}, 4'd8, 4'd4};
    layout[1] = {4'd4, 4'd8, {28{4'd2}}, 4'd4, 4'd8};
    write_template(10, layout[0]);
    for (int offset = -6; offset <= 34; offset++) begin
      for (int w = 0; w < 4; w++) reg_write(REG_TPL_DATA + 8'(w), layout[(offset + 7) % 2][32 * w +: 32]);
      fork
        cfg_access(1'b1, REG_TPL_COMMIT, 32'd10, data, error, abandoned);
        begin
          if (offset >= 0) wait (cfg_req);
          port_reset(real'(offset < 0 ? 7 + offset : offset) + 0.4, 21.0);
        end
      join
      while (!cfg_rst_n) @(negedge cfg_clk);
      resolve_template(10);
      send(order_record(10, ~(32'h1 << 1 | 32'h1 << 30), 4'h0, '0));
    end
    traffic_on = 1'b0;
    drain();
    check_counters();
  endtask

  // TAP, BIST through the TAP
  // the status flags cross into tck through two flops, so a busy capture proves the run was active
  // up to three tck cycles earlier, and the stream ports are judged only over that span
  bit bist_watch = 0;
  real stream_active_times[$];

  always @(negedge clk) begin
    if (bist_watch && (s_axis_tready || m_axis_tvalid)) stream_active_times.push_back($realtime);
  end

  task automatic bist_status(output logic [11:0] status);
    logic [63:0] captured;
    tap_data(12, 64'(random_below(4096)), captured);
    status = captured[11:0];
  endtask

  // test_mode capture into the wrappers' observation flops
  // Read data in test_mode is data bit i of the captured inputs XOR control
  // bit (i mod width), with control {ce, we, addr} on a single-port wrapper
  // and {we, waddr, re, raddr} on a two-port one.
  function automatic logic [63:0] folded(input logic [63:0] data, input logic [15:0] control, input int width);
    logic [63:0] result;
    for (int i = 0; i < 64; i++) result[i] = data[i] ^ control[i % width];
    return result;
  endfunction

  function automatic logic [255:0] message_beat(input Record r);
    Expectation e = new;
    logic [255:0] beat = '0;
    build_message(r, template_code[int'(r.data[0][15:8])], e, 1'b0);
    foreach (e.first[k]) beat[8 * k +: 8] = e.first[k];
    return beat;
  endfunction

  // After a core reset, 32-byte messages sent into a MAC pause leave three
  // beats in the output register and skid and the rest in the buffer. The
  // buffer is then read under test_mode. Its write port holds the idle
  // window beat, which is the third message from the end, and the read
  // address counts from 0.
  task automatic observe_egress();
    localparam int BEATS = 24;
    logic [255:0] sent [$];
    logic [31:0] status;
    bit error;
    bit abandoned;
    int polls = 0;
    int taken = 0;
    int waited = 0;
    write_template(12, 128'h1888);
    core_reset(8);
    wait_ingress_ready();
    ports_live = 1'b0;
    shadow = 1'b1;
    m_axis_tready = 1'b0;
    for (int n = 0; n < BEATS; n++) begin
      Record r = order_record(12, 32'hF, 4'h0, '0);
      sent.push_back(message_beat(r));
      send(r);
    end
    do begin
      cfg_access(1'b0, REG_STATUS, '0, status, error, abandoned);
      if (++polls > 40) fail($sformatf("egress holds %0d beats, not the %0d sent", status[8:0], BEATS));
    end while (status[8:0] != 9'(BEATS));

    @(negedge clk);
    test_mode = 1'b1;
    repeat (2) @(negedge clk);
    while (taken < BEATS) begin
      m_axis_tready = 1'b1;
      if (m_axis_tvalid) begin
        logic [255:0] wanted;
        if (taken < 3) begin
          wanted = sent[taken];
        end else begin
          logic [15:0] control = {1'b0, 7'(BEATS - 3), 1'b1, 7'(taken - 3)};
          for (int m = 0; m < 4; m++) wanted[64 * m +: 64] = folded(sent[BEATS - 3][64 * m +: 64], control, 16);
        end
        if (m_axis_tdata != wanted || m_axis_tkeep != FULL_KEEP) begin
          for (int m = 0; m < 4; m++) begin
            if (m_axis_tdata[64 * m +: 64] != wanted[64 * m +: 64]) begin
              $display("egress bank %0d: %016x, expected %016x", m, m_axis_tdata[64 * m +: 64], wanted[64 * m +: 64]);
            end
          end
          fail($sformatf("egress beat %0d under test_mode is not the fold of the buffer inputs (keep %08x)", taken, m_axis_tkeep));
        end
        taken++;
      end
      @(negedge clk);
      if (++waited > 200) fail($sformatf("only %0d of %0d beats left the egress under test_mode", taken, BEATS));
    end
    $display("egress under test_mode: %0d beats read back as the fold of the buffer inputs", BEATS - 3);
    test_mode = 1'b0;
    core_reset(8);
    shadow = 1'b0;
    ports_live = 1'b1;
    wait_ingress_ready();
  endtask

  // An order under test_mode takes its widths from the template store's
  // fold of the staged words and its strings from the pool's fold of the
  // last load. The staged words are chosen so that every folded width is a
  // legal one.
  task automatic observe_stores();
    localparam logic [127:0] STAGED = 128'h6817_2728_1848_1022_1814_2628_7878_1124;
    localparam int TEMPLATE = 8'hA5;
    int index [4] = '{8'h3C, 8'hC3, 8'h5A, 8'h81};
    logic [255:0] value = random_beat();
    logic [127:0] code;
    send(load_record(9, value));
    drain();
    for (int w = 0; w < 4; w++) reg_write(REG_TPL_DATA + 8'(w), STAGED[32 * w +: 32]);
    // a core access takes the staged words to the template store's data inputs
    reg_check(REG_CNT_RECORDS);

    for (int m = 0; m < 2; m++) code[64 * m +: 64] = folded(STAGED[64 * m +: 64], {6'd0, 1'b1, 1'b0, 8'(TEMPLATE)}, 10);
    for (int i = 0; i < 32; i++) begin
      if (width_of(code, i) == 0 || width_of(code, i) > 8) fail($sformatf("bench error: folded width %0d of field %0d", width_of(code, i), i));
    end
    template_code[TEMPLATE] = code;
    template_known[TEMPLATE] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 4; m++) pool_data[index[k]][64 * m +: 64] = folded(value[64 * m +: 64], {6'd0, 1'b1, 1'b0, 8'(index[k])}, 10);
      pool_known[index[k]] = 1'b1;
    end

    @(negedge clk);
    test_mode = 1'b1;
    send(order_record(TEMPLATE, FULL_KEEP, 4'hF, strings4(index[0], 32, index[1], 32, index[2], 32, index[3], 32)));
    drain();
    test_mode = 1'b0;
    template_known[TEMPLATE] = 1'b0;
    for (int k = 0; k < 4; k++) pool_known[index[k]] = 1'b0;
    $display("template store and pool under test_mode: an order of %0d body bytes took the folded widths and strings", body_bytes(code));
  endtask

  // BIST schedule, from what a stopped run leaves in the macros
  // Bit m is macro m: template store banks 0 and 1, string pool banks 0 to 3, egress banks 0 to 3. BIST_WALK gives
  // its walk, and BIST_HALF the half of the walk in which a 128-word macro works.
  localparam logic [9:0] BIST_WALK = 10'b11_0011_0010;
  localparam logic [9:0] BIST_HALF = 10'b10_1000_0000;
  localparam int BIST_WALK_CYCLES = 2560;
  localparam logic [63:0] MARCH_ZEROS = {32{2'b01}};
  localparam logic [63:0] MARCH_ONES = {32{2'b10}};

  // The start bit is cleared at walk address 192 of element 1 (up, read 0 and write 1), so the walk's macros hold
  // ones below that address and zeros above it, the macros of the walk before hold zeros everywhere, and those of
  // the walk after keep their contents. A 128-word macro's word w stands at walk address 128 times its half plus w.
  // The clear lands within a few cycles of its aim, so words next to the stop may hold either pattern.
  localparam int STOP_ADDRESS = 192;
  localparam int STOP_MARGIN = 4;
  localparam int STOP_CYCLES = 256 + 2 * STOP_ADDRESS;
  localparam int SCHEDULE_WORDS [2] = '{40, 230};
  localparam int EGRESS_FIRST_WORD = 40;
  localparam int EGRESS_WORDS = 56;

  typedef enum int {MARCH_KEPT, MARCH_ZERO, MARCH_ONE, MARCH_EITHER} march_state_t;

  function automatic march_state_t march_state(input int macro, input int word, input int stopped);
    int walk = int'(BIST_WALK[macro]);
    int address = macro >= 6 ? 128 * int'(BIST_HALF[macro]) + word : word;
    if (walk > stopped) return MARCH_KEPT;
    if (walk < stopped) return MARCH_ZERO;
    if (address < STOP_ADDRESS - STOP_MARGIN) return MARCH_ONE;
    if (address > STOP_ADDRESS + STOP_MARGIN) return MARCH_ZERO;
    return MARCH_EITHER;
  endfunction

  function automatic logic [63:0] march_word(input march_state_t state, input logic [63:0] kept);
    case (state)
      MARCH_ZERO: return MARCH_ZEROS;
      MARCH_ONE: return MARCH_ONES;
      default: return kept;
    endcase
  endfunction

  function automatic bit march_match(input int macro, input int word, input int stopped, input logic [63:0] kept,
                                     input logic [63:0] seen);
    march_state_t state = march_state(macro, word, stopped);
    if (state == MARCH_EITHER) return seen == MARCH_ZEROS || seen == MARCH_ONES;
    return seen == march_word(state, kept);
  endfunction

  function automatic string march_name(input march_state_t state);
    case (state)
      MARCH_KEPT: return "its own contents";
      MARCH_ZERO: return "March zeros";
      MARCH_ONE: return "March ones";
      default: return "either March pattern";
    endcase
  endfunction

  task automatic wait_egress_level(input int beats);
    logic [31:0] status;
    bit error;
    bit abandoned;
    int polls = 0;
    do begin
      cfg_access(1'b0, REG_STATUS, '0, status, error, abandoned);
      if (++polls > 60) begin
        fail($sformatf("egress holds %0d beats, not %0d", status[8:0], beats));
        return;
      end
    end while (status[8:0] != 9'(beats));
  endtask

  // A run stopped in walk 1 or 2 (stopped 0 or 1). Beats held in egress words 40 to 95 behind a low m_axis_tready
  // come out after the run as the egress banks' words, and templates and strings 40 and 230 are read back
  // through the register port and by an order.
  task automatic check_bist_stop(input int stopped);
    localparam int BEATS = 3 + EGRESS_WORDS;
    localparam int TEMPLATE = 12;
    logic [255:0] sent [$];
    logic [127:0] kept_template [2];
    logic [255:0] kept_string [2];
    logic [3:0] captured_ir;
    logic [63:0] captured;
    logic [11:0] status;
    int idle_cycles;
    int taken = 0;
    int waited = 0;
    int mismatches = 0;

    // contents before the run, from a reset core so that the egress pointers start at word 0
    core_reset(8);
    wait_ingress_ready();
    write_template(TEMPLATE, 128'h1888);
    foreach (SCHEDULE_WORDS[i]) begin
      kept_template[i] = random_code(100);
      write_template(SCHEDULE_WORDS[i], kept_template[i]);
      send(load_record(SCHEDULE_WORDS[i], random_beat()));
    end
    drain();
    foreach (SCHEDULE_WORDS[i]) kept_string[i] = pool_data[SCHEDULE_WORDS[i]];

    // 40 beats through the buffer move its pointers to word 40, then 56 beats wait in words 40 to 95
    ports_live = 1'b0;
    shadow = 1'b1;
    m_axis_tready = 1'b0;
    repeat (3 + EGRESS_FIRST_WORD) send(order_record(TEMPLATE, 32'hF, 4'h0, '0));
    wait_sent();
    wait_egress_level(3 + EGRESS_FIRST_WORD);
    @(negedge clk);
    m_axis_tready = 1'b1;
    wait_egress_level(0);
    @(negedge clk);
    m_axis_tready = 1'b0;
    for (int n = 0; n < BEATS; n++) begin
      Record r = order_record(TEMPLATE, 32'hF, 4'h0, '0);
      sent.push_back(message_beat(r));
      send(r);
    end
    wait_sent();
    wait_egress_level(BEATS);

    // the run, stopped by clearing the start bit
    idle_cycles = int'((real'(stopped * BIST_WALK_CYCLES + STOP_CYCLES) * period_ns) / 20.0) - 6;
    tap_instruction(4'b1000, captured_ir);
    tap_data(1, 64'h1, captured);
    repeat (idle_cycles) tap_cycle(1'b0, 1'b0, captured[0]);
    tap_data(1, 64'h0, captured);
    require(captured[0] == 1'b1, "start bit lost during the run");
    tap_instruction(4'b1001, captured_ir);
    repeat (2) bist_status(status);
    require(status == '0, $sformatf("a run stopped in walk %0d left status %03x", stopped + 1, status));

    // egress banks
    while (taken < BEATS) begin
      m_axis_tready = 1'b1;
      if (m_axis_tvalid) begin
        if (m_axis_tkeep != FULL_KEEP) fail($sformatf("egress beat %0d after the run has keep %08x", taken, m_axis_tkeep));
        for (int b = 0; b < 4; b++) begin
          logic [63:0] seen = m_axis_tdata[64 * b +: 64];
          logic [63:0] kept = sent[taken][64 * b +: 64];
          int word = EGRESS_FIRST_WORD + taken - 3;
          bit good = taken < 3 ? seen == kept : march_match(6 + b, word, stopped, kept, seen);
          if (!good) mismatches++;
          if (!good && mismatches <= 4) begin
            $display("egress bank %0d (macro %0d), word %0d: %016x, expected %s (walk %0d, %s half)", b, 6 + b, word,
                     seen, taken < 3 ? "the beat held outside the buffer" : march_name(march_state(6 + b, word, stopped)),
                     int'(BIST_WALK[6 + b]) + 1, BIST_HALF[6 + b] ? "upper" : "lower");
          end
        end
        taken++;
      end
      @(negedge clk);
      if (++waited > 400) begin
        fail($sformatf("only %0d of %0d beats left the egress after the run", taken, BEATS));
        break;
      end
    end
    if (mismatches > 0) fail($sformatf("%0d egress words after a run stopped in walk %0d do not follow the schedule", mismatches, stopped + 1));
    core_reset(8);
    shadow = 1'b0;
    ports_live = 1'b1;
    wait_ingress_ready();

    // template store banks, read through the register port
    foreach (SCHEDULE_WORDS[i]) begin
      int number = SCHEDULE_WORDS[i];
      logic [31:0] words [4];
      bit error;
      bit abandoned;
      cfg_access(1'b1, REG_TPL_FETCH, 32'(number), words[0], error, abandoned);
      for (int w = 0; w < 4; w++) cfg_access(1'b0, REG_TPL_RDATA + 8'(w), '0, words[w], error, abandoned);
      fetched = '{words[0], words[1], words[2], words[3]};
      fetched_known = 1'b1;
      for (int b = 0; b < 2; b++) begin
        logic [63:0] seen = {words[2 * b + 1], words[2 * b]};
        if (!march_match(b, number, stopped, kept_template[i][64 * b +: 64], seen)) begin
          fail($sformatf("template store bank %0d (macro %0d), word %0d after a run stopped in walk %0d: %016x, expected %s (walk %0d)",
                         b, b, number, stopped + 1, seen, march_name(march_state(b, number, stopped)), int'(BIST_WALK[b]) + 1));
        end
      end
      template_known[number] = 1'b0;
    end

    // string pool banks, read by an order that takes strings 40 and 230 whole
    write_template(TEMPLATE, 128'h1888);
    foreach (SCHEDULE_WORDS[i]) begin
      int index = SCHEDULE_WORDS[i];
      for (int b = 0; b < 4; b++) begin
        pool_data[index][64 * b +: 64] = march_word(march_state(2 + b, index, stopped), kept_string[i][64 * b +: 64]);
      end
      pool_known[index] = 1'b1;
    end
    send(order_record(TEMPLATE, 32'h0, 4'b0011, strings4(SCHEDULE_WORDS[0], 32, SCHEDULE_WORDS[1], 32, 0, 0, 0, 0)));
    drain();
    $display("BIST stopped at walk address %0d of walk %0d: %0d egress beats, templates and strings %0d and %0d follow the schedule",
             STOP_ADDRESS, stopped + 1, BEATS - 3, SCHEDULE_WORDS[0], SCHEDULE_WORDS[1]);
  endtask

  task automatic run_tap();
    logic [3:0] captured_ir;
    logic [63:0] captured;
    logic [11:0] status;
    logic [3:0] bypass_codes [$] = '{4'b1111, 4'b0000, 4'b0010, 4'b0101, 4'b0111, 4'b1010, 4'b1100, 4'b1110};
    longint started;
    real busy_first;
    real busy_last;
    int polls;
    start_run();
    write_template(0, uniform_code(8, 32));
    write_template(4, uniform_code(8, 4));
    traffic_templates = '{0, 4};
    traffic_strings = 4;
    traffic_on = 1'b1;
    fork
      traffic();
    join_none

    // identification and bypass
    tap_reset();
    tap_data(32, 64'h0, captured);
    require(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE after reset reads %08x", captured[31:0]));
    tap_instruction(4'b0001, captured_ir);
    require(captured_ir == 4'b0001, $sformatf("Capture-IR loads %04b", captured_ir));
    tap_data(32, 64'h0, captured);
    require(captured[31:0] == IDCODE_VALUE, "IDCODE instruction reads a wrong value");
    foreach (bypass_codes[i]) begin
      logic [63:0] pattern = random64();
      tap_instruction(bypass_codes[i], captured_ir);
      tap_data(40, pattern, captured);
      require(captured[39:0] == {pattern[38:0], 1'b0}, $sformatf("instruction %04b does not act as BYPASS", bypass_codes[i]));
    end

    // scans through Pause-IR and Pause-DR, and scans with nothing shifted
    begin
      logic [63:0] pattern = random64();
      tap_shift_paused(1'b1, 4, 2, 64'b0001, captured);
      require(captured[3:0] == 4'b0001, $sformatf("Capture-IR loads %04b in a paused scan", captured[3:0]));
      tap_shift_paused(1'b0, 32, 13, 64'h0, captured);
      require(captured[31:0] == IDCODE_VALUE, $sformatf("IDCODE reads %08x in a paused scan", captured[31:0]));
      tap_shift_paused(1'b1, 4, 1, 64'b1111, captured);
      tap_shift_paused(1'b0, 40, 17, pattern, captured);
      require(captured[39:0] == {pattern[38:0], 1'b0}, "BYPASS loses a bit in a paused scan");
      tap_capture_only(1'b1);
      tap_data(32, 64'h0, captured);
      require(captured[31:0] == IDCODE_VALUE, "an IR scan with nothing shifted does not select IDCODE");
    end

    // trst_n alone in mid-traffic
    tap_instruction(4'b1111, captured_ir);
    tap_cycle(1'b1, 1'b0, captured[0]);
    #13.0;
    trst_n = 1'b0;
    #47.0;
    trst_n = 1'b1;
    tap_reset();
    tap_data(32, 64'h0, captured);
    require(captured[31:0] == IDCODE_VALUE, "trst_n did not select IDCODE");
    traffic_on = 1'b0;
    drain();
    check_counters();

    // BIST run
    tap_instruction(4'b1000, captured_ir);
    tap_data(1, 64'h1, captured);
    require(captured[0] == 1'b0, "start bit set before the run");
    started = cycle;
    // an Update-DR with nothing shifted keeps the start bit, so the run goes on
    tap_capture_only(1'b0);
    bist_watch = 1'b1;
    tap_instruction(4'b1001, captured_ir);
    busy_first = -1.0;
    busy_last = -1.0;
    polls = 0;
    do begin
      bist_status(status);
      polls++;
      if (status[11]) begin
        if (busy_first < 0.0) busy_first = tap_capture_time;
        busy_last = tap_capture_time;
      end
      if (polls > 400) fail("BIST never finished");
    end while (!status[0]);
    bist_watch = 1'b0;
    $display("BIST done after about %0d clk edges, status %03x", cycle - started, status);
    require(busy_first >= 0.0, "BIST never showed busy");
    foreach (stream_active_times[i]) begin
      if (stream_active_times[i] >= busy_first && stream_active_times[i] <= busy_last - 60.0) begin
        fail($sformatf("a stream port was active at %0.1f ns while BIST ran", stream_active_times[i]));
      end
    end
    require(cycle - started >= 10 * 256, "BIST finished faster than March C- on a 256-word macro");
    require(!status[11], "BIST done while still busy");
    require(status[10:1] == '0, $sformatf("BIST fail bits %010b", status[10:1]));
    bist_status(status);
    require(status[0] && status[10:1] == '0 && !status[11], "BIST status not held after done");
    tap_instruction(4'b1000, captured_ir);
    tap_data(1, 64'h0, captured);
    require(captured[0] == 1'b1, "MBIST_CTRL does not capture the start bit");
    tap_instruction(4'b1001, captured_ir);
    repeat (2) bist_status(status);
    require(!status[0] && status[10:1] == '0, "done and fail did not clear when the start bit fell");

    // trst_n stops a run
    tap_instruction(4'b1000, captured_ir);
    tap_data(1, 64'h1, captured);
    tap_instruction(4'b1001, captured_ir);
    bist_status(status);
    bist_status(status);
    require(status[11], "second BIST run not busy");
    tap_cycle(1'b1, 1'b0, captured[0]);
    trst_n = 1'b0;
    #30.0;
    trst_n = 1'b1;
    tap_reset();
    tap_instruction(4'b1001, captured_ir);
    repeat (2) bist_status(status);
    require(!status[11] && !status[0], "trst_n did not stop the BIST run");
    tap_instruction(4'b1000, captured_ir);
    tap_data(1, 64'h0, captured);
    require(captured[0] == 1'b0, "trst_n did not clear the start bit");

    // a core reset stops a run, and the start bit left set starts none
    tap_instruction(4'b1000, captured_ir);
    tap_data(1, 64'h1, captured);
    tap_instruction(4'b1001, captured_ir);
    repeat (2) bist_status(status);
    require(status[11], "third BIST run not busy");
    core_reset(20);
    repeat (2) bist_status(status);
    require(!status[11] && !status[0] && status[10:1] == '0, "a core reset did not stop the BIST run");
    repeat (60) @(negedge clk);
    bist_status(status);
    require(!status[11] && !status[0], "a start bit left set restarted BIST after a core reset");
    tap_instruction(4'b1000, captured_ir);
    tap_data(1, 64'h0, captured);
    require(captured[0] == 1'b1, "a core reset cleared the start bit");
    tap_data(1, 64'h1, captured);
    tap_instruction(4'b1001, captured_ir);
    repeat (2) bist_status(status);
    require(status[11], "BIST did not start again after a core reset");
    tap_instruction(4'b1000, captured_ir);
    tap_data(1, 64'h0, captured);
    tap_instruction(4'b1001, captured_ir);
    repeat (2) bist_status(status);
    require(!status[11] && !status[0], "clearing the start bit did not stop the run");

    // a clear that meets the last compare
    // the start bit falls 5,122 ns after it rose, so the clear acts 5,125 cycles after the rise,
    // inside the three cycles of the last compare that end at 5,126
    tap_instruction(4'b1000, captured_ir);
    tap_data(1, 64'h1, captured);
    tck_hold_ns = 2.0;
    repeat (250) tap_cycle(1'b0, 1'b0, captured[0]);
    tap_data(1, 64'h0, captured);
    require(captured[0] == 1'b1, "start bit lost during the run");
    tap_instruction(4'b1001, captured_ir);
    repeat (2) bist_status(status);
    require(status == '0, $sformatf("a clear in the last compare left status %03x", status));

    // the walk and half of every macro
    check_bist_stop(0);
    check_bist_stop(1);

    // the macros lost their contents; write them again and run traffic
    wait_ingress_ready();
    for (int i = 0; i < 256; i++) begin
      template_known[i] = 1'b0;
      pool_known[i] = 1'b0;
      pool_planned[i] = 1'b0;
    end
    write_template(0, uniform_code(8, 32));
    write_template(4, uniform_code(8, 4));
    load_strings(0, 4);
    drain();

    // test_mode holds the macro enables low, so string loads under it write nothing
    begin
      logic [255:0] saved_pool [4];
      for (int i = 0; i < 4; i++) saved_pool[i] = pool_data[i];
      ports_live = 1'b0;
      shadow = 1'b1;
      test_mode = 1'b1;
      for (int i = 0; i < 4; i++) send(load_record(i, random_beat()));
      repeat (20) begin
        repeat (5 + random_below(10)) @(negedge clk);
        scan_en = ~scan_en;
      end
      @(negedge clk);
      scan_en = 1'b0;
      test_mode = 1'b0;
      // both resets, because the shift also loads the cfg_clk flops
      core_reset(8);
      port_reset(0.4, 30.0);
      shadow = 1'b0;
      ports_live = 1'b1;
      for (int i = 0; i < 4; i++) begin
        pool_data[i] = saved_pool[i];
        pool_known[i] = 1'b1;
        pool_planned[i] = 1'b1;
      end
      wait_ingress_ready();
      reg_write(REG_TPL_FETCH, 32'd0);
      for (int w = 0; w < 4; w++) reg_check(REG_TPL_RDATA + 8'(w));
    end
    observe_egress();
    observe_stores();
    traffic_on = 1'b1;
    fork
      traffic();
    join_none
    repeat (600) @(negedge clk);
    traffic_on = 1'b0;
    drain();
    check_counters();
  endtask

  // pool pointer against a full record queue
  // Latency is left to the pause runs here, because the random MAC pauses would
  // report a late first byte before a lost or wrong string.
  function automatic Record lapping_record(input int n, input int first, input int entries, input int templates,
                                           input int load_percent, input int bare_percent);
    logic [63:0] references = '0;
    int number = random_below(templates);
    int roll = random_below(100);
    bit bare = roll >= load_percent && roll < load_percent + bare_percent;
    if (n % 6 == 5) return header_only(8'h80, 8'(random_below(256)));
    if (roll < load_percent) return load_record(first + random_below(entries), random_beat());
    for (int k = 0; k < 4; k++) begin
      references[16 * k +: 8] = 8'(first + (load_percent == 0 ? k : random_below(entries)));
      references[16 * k + 8 +: 8] = bare ? 8'd0 : 8'(1 + random_below(32));
    end
    return order_record(number, number == 0 ? '0 : 32'(random64()), bare && chance(50) ? 4'h0 : 4'hF, references);
  endfunction

  task automatic lapping_pauses(input int count, input int shortest, input int longest);
    repeat (count) begin
      repeat (50 + random_below(150)) @(negedge clk);
      pause_request = shortest + random_below(longest - shortest + 1);
      wait (pause_request == 0);
      while (pause_left > 0) @(negedge clk);
    end
  endtask

  task automatic run_lapping();
    int part = 0;
    void'($value$plusargs("part=%d", part));
    start_run();
    write_template(0, '0);
    write_template(1, uniform_code(1, 32));
    load_strings(3, 8);
    drain();
    latency_held = 1'b0;
    stall_limit = 200;

    // header-only orders on entries 3 to 6 and KIND records, m_axis_tready at 30%,
    // then with orders that read no string among them
    if (part == 0 || part == 1) begin
      ready_percent = 30;
      for (int n = 0; n < 800; n++) send(lapping_record(n, 3, 4, 1, 0, 0));
      for (int n = 0; n < 800; n++) send(lapping_record(n, 3, 4, 1, 0, 40));
      wait_sent(40000);
      drain();
      $display("part 1: %0d messages", messages_seen);
    end

    // the same with string loads, through MAC pauses of 100 to 400 cycles
    if (part == 0 || part == 2) begin
      ready_percent = 100;
      for (int n = 0; n < 1500; n++) send(lapping_record(n, 3, 4, 1, 30, 20));
      lapping_pauses(8, 100, 400);
      wait_sent(40000);
      drain();
      $display("part 2: %0d messages", messages_seen);
    end

    // one- and two-beat orders on entries 3 to 10, loads and KIND records, the MAC mostly paused
    if (part == 0 || part == 3) begin
      ready_percent = 10;
      for (int n = 0; n < 600; n++) send(lapping_record(n, 3, 8, 2, 30, 20));
      lapping_pauses(6, 40, 200);
      wait_sent(40000);
      drain();
      $display("part 3: %0d messages", messages_seen);
    end
    ready_percent = 100;
    stall_limit = 0;
    latency_held = 1'b1;
    check_counters();
  endtask

  // A string load cut to its header, a good load behind it and an order. The
  // first case has the edges of review row R30 (bad load header at edge 0,
  // good load at 2 and 3, order at 7 and 8), and must get them. The others
  // move the good load and the order by a few edges, and the admission rule
  // may hold either of them longer.
  task automatic load_drop_case(input int load_gap, input int order_gap, input logic [3:0] mask, input logic [63:0] references,
                                input bit planned);
    Record leading = order_record(1, FULL_KEEP, 4'h0, '0);
    Record cut = header_only(KIND_LOAD, 8'd20);
    Record good = load_record(11, random_beat());
    Record trailing = order_record(1, FULL_KEEP, mask, references);
    int wanted = messages_seen + 2;
    longint start;
    cut.gap[0] = 2;
    good.gap[0] = load_gap;
    trailing.gap[0] = order_gap;
    send(leading);
    send(cut);
    send(good);
    send(trailing);
    wait_sent();
    if (planned && (cut.header_edge - leading.header_edge != 4 || good.header_edge - cut.header_edge != longint'(1 + load_gap))) begin
      fail($sformatf("stimulus: headers at edges %0d, %0d, %0d, not back to back with the planned gaps",
                     leading.header_edge, cut.header_edge, good.header_edge));
    end
    start = cycle;
    while (messages_seen < wanted) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        fail($sformatf("no message in 200 cycles for the order at edge %0d after a FRAME-dropped one-beat load at edge 0 and a good load at edge %0d, s_axis_tready %0d",
                       trailing.header_edge - cut.header_edge, good.header_edge - cut.header_edge, s_axis_tready));
      end
    end
    drain();
  endtask

  task automatic run_load_drop();
    start_run();
    write_template(1, uniform_code(1, 32));
    send(load_record(11, random_beat()));
    send(load_record(12, random_beat()));
    send(load_record(20, random_beat()));
    drain();
    load_drop_case(1, 3, 4'h1, strings4(12, 9, 0, 0, 0, 0, 0, 0), 1'b1);
    for (int load_gap = 0; load_gap <= 4; load_gap++) begin
      for (int order_gap = 0; order_gap <= 5; order_gap++) begin
        load_drop_case(load_gap, order_gap, 4'h7, strings4(12, 9, 11, 32, 20, 32, 0, 0), 1'b0);
      end
    end
    require(count_drop[CAUSE_FRAME] == 31, "not every cut load was dropped for FRAME");
    check_counters();
  endtask

  // A commit or fetch meets the template read of the plan's slowest order: six
  // body beats with a one-byte field each and an 8-byte field in the seventh.
  // The header is placed at every clk edge from 4 before to 16 after the first
  // edge that samples cfg_req, on an idle encoder with P = 0.
  task automatic run_register_meet();
    logic [127:0] slowest = '0;
    logic [31:0] bitmap = '0;
    logic [7:0] accesses [2] = '{REG_TPL_COMMIT, REG_TPL_FETCH};
    int part = 0;
    void'($value$plusargs("part=%d", part));
    start_run();
    for (int beat = 0; beat < 6; beat++) begin
      slowest[20 * beat +: 20] = {4'd7, 4'd8, 4'd8, 4'd8, 4'd1};
      bitmap[5 * beat] = 1'b1;
    end
    slowest[4 * 30 +: 4] = 4'd8;
    bitmap[30] = 1'b1;
    write_template(3, slowest);
    write_template(9, uniform_code(2, 16));
    send(order_record(3, bitmap, 4'h0, '0));
    drain();
    $display("slowest order alone: first byte after %0d edges", latency_last);

    foreach (accesses[a]) begin
      string name = "TPL_COMMIT";
      if (accesses[a] == REG_TPL_FETCH) name = "TPL_FETCH";
      if (part != 0 && part != a + 1) continue;
      for (int offset = -4; offset <= 16; offset++) begin
        Record r = order_record(3, bitmap, 4'h0, '0);
        longint sampled = -1;
        drain();
        @(negedge cfg_clk);
        // cfg_req rises at the next falling cfg_clk edge, 5 ns on, and the edge after that samples it
        ingress_hold_until = int'(cycle) + 5 + offset;
        send(r);
        latency_note = $sformatf(", header at edge %0d from the first edge that samples cfg_req of a %s", offset, name);
        fork
          reg_write(accesses[a], 32'd9);
          begin
            wait (cfg_req);
            sampled = cycle + 1;
          end
        join
        drain();
        if (r.header_edge - sampled != longint'(offset)) fail($sformatf("stimulus: header %0d edges after cfg_req, not %0d", r.header_edge - sampled, offset));
        $display("header at edge %0d from the first edge that samples cfg_req of a %s: first byte after %0d edges",
                 offset, name, latency_last);
      end
    end
    latency_note = "";
    reg_write(REG_TPL_FETCH, 32'd3);
    for (int w = 0; w < 4; w++) reg_check(REG_TPL_RDATA + 8'(w));
  endtask

  // back-to-back two-beat orders with the input topped up for a number of cycles
  task automatic steady_orders(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      while (send_queue.size() < 3) send(order_record(1, FULL_KEEP, 4'h0, '0));
    end
  endtask

  // two-beat orders of 32 one-byte fields through MAC pauses of 5 to 60 cycles, twice
  task automatic run_pause_latency();
    start_run();
    write_template(1, uniform_code(1, 32));
    steady_orders(200);
    for (int round = 0; round < 2; round++) begin
      for (int length = 5; length <= 60; length++) begin
        int checked_before;
        steady_orders(40 + random_below(30));
        latency_note = $sformatf(", after a MAC pause of %0d cycles", length);
        pause_request = length;
        wait (pause_request == 0);
        while (pause_left > 0) steady_orders(1);
        checked_before = latency_checked;
        steady_orders(60);
        require(latency_checked > checked_before, $sformatf("no record held to the latency limit after a MAC pause of %0d cycles", length));
      end
    end
    latency_note = "";
    drain();
  endtask

  // the throughput workload with one cycle of m_axis_tready low after 1,200 cycles
  task automatic run_pause_rate();
    real rate_before;
    real rate_after;
    int bursts_before;
    int bursts_after;
    start_run();
    write_template(0, uniform_code(8, 32));
    load_strings(0, 4);
    drain();
    for (int n = 0; n < 260; n++) send(order_record(0, FULL_KEEP, 4'hF, strings4(0, 32, 1, 32, 2, 32, 3, 32)));
    repeat (200) @(negedge clk);
    measuring = 1'b1;
    bursts_before = bursts_seen;
    repeat (1000) @(negedge clk);
    measuring = 1'b0;
    rate_before = real'(measure_bytes) / real'(measure_last_edge - measure_first_edge + 1);
    bursts_before = bursts_seen - bursts_before;
    pause_request = 1;
    wait (pause_request == 0);
    while (pause_left > 0) @(negedge clk);
    @(negedge clk);
    measure_bytes = 0;
    measuring = 1'b1;
    bursts_after = bursts_seen;
    repeat (1500) @(negedge clk);
    measuring = 1'b0;
    rate_after = real'(measure_bytes) / real'(measure_last_edge - measure_first_edge + 1);
    bursts_after = bursts_seen - bursts_after;
    require(send_queue.size() > 0, "stimulus: the workload ended inside the window after the pause");
    $display("throughput workload: %0.2f bytes a cycle in 1,000 cycles before a one-cycle MAC pause (%0d bursts), %0.2f in 1,500 cycles after it (%0d bursts)",
             rate_before, bursts_before, rate_after, bursts_after);
    require(rate_before >= 31.5, $sformatf("throughput workload at %0.2f bytes a cycle before the MAC pause (at least 31.5)", rate_before));
    require(rate_after >= 31.5, $sformatf("throughput workload at %0.2f bytes a cycle in the 1,500 cycles after a one-cycle MAC pause (at least 31.5)", rate_after));
    drain();
  endtask

  // Body beats of six-beat orders with idle cycles between them, orders whose
  // tlast comes early, and commits that change the body size of a template
  // while an order on it is still arriving.
  task automatic body_slot_order(input int number, input logic [31:0] bitmap, input int first_gap, input int second_gap);
    Record r = order_record(number, bitmap & defined_fields(template_code[number]), 4'h1, strings4(7, 1 + random_below(32), 0, 0, 0, 0, 0, 0));
    if (r.gap.size() > 2) r.gap[2] = first_gap;
    if (r.gap.size() > 3) r.gap[3] = second_gap;
    send(r);
  endtask

  task automatic run_body_slots();
    logic [127:0] sizes [2];
    start_run();
    write_template(4, uniform_code(8, 20));
    send(load_record(7, random_beat()));
    body_slot_order(4, 32'h0008_d0d8, 4, 5);
    drain();

    // idle cycles after body beats 1 and 2, every pair from 0 to 6
    for (int first_gap = 0; first_gap <= 6; first_gap++) begin
      for (int second_gap = 0; second_gap <= 6; second_gap++) begin
        body_slot_order(4, 32'h0008_d0d8, first_gap, second_gap);
        body_slot_order(4, 32'(random64()), second_gap, first_gap);
      end
    end
    drain();

    // tlast one to four beats early, each followed by a whole order
    for (int n = 0; n < 40; n++) begin
      Record r = order_record(4, 32'(random64()) & 32'hF_FFFF, 4'h0, '0);
      repeat (1 + random_below(4)) begin
        void'(r.data.pop_back());
        void'(r.keep.pop_back());
        void'(r.gap.pop_back());
      end
      foreach (r.gap[j]) if (j > 0) r.gap[j] = random_below(6);
      send(r);
      body_slot_order(4, 32'(random64()), random_below(6), random_below(6));
    end
    drain();

    // commits that change the body of template 5 between five and three beats
    sizes[0] = uniform_code(8, 20);
    sizes[1] = uniform_code(8, 12);
    write_template(5, sizes[0]);
    for (int n = 0; n < 24; n++) begin
      Record r = order_record(5, 32'(random64()) & defined_fields(template_code[5]), 4'h0, '0);
      foreach (r.gap[j]) if (j > 0) r.gap[j] = random_below(8);
      for (int w = 0; w < 4; w++) reg_write(REG_TPL_DATA + 8'(w), sizes[(n + 1) % 2][32 * w +: 32]);
      send(r);
      while (r.header_edge == 0) @(negedge clk);
      reg_write(REG_TPL_COMMIT, 32'd5);
      body_slot_order(5, 32'(random64()), random_below(6), random_below(6));
      body_slot_order(4, 32'(random64()), random_below(6), random_below(6));
    end
    drain();

    // random gaps inside records, with early tlast mixed in
    inner_gap_percent = 40;
    for (int n = 0; n < 200; n++) begin
      Record r = order_record(chance(50) ? 4 : 5, 32'(random64()), 4'h0, '0);
      r.data[0][47:16] = r.data[0][47:16] & defined_fields(template_code[int'(r.data[0][15:8])]);
      if (chance(15) && r.data.size() > 2) begin
        void'(r.data.pop_back());
        void'(r.keep.pop_back());
        void'(r.gap.pop_back());
      end
      send(r);
    end
    drain();
    inner_gap_percent = 0;
    check_counters();
  endtask

  // A MAC pause takes in two one-beat orders and a two-beat one, and
  // admission meters the one-beat orders behind them. The eighth record
  // after the first, which reuses its queue entry, is a two-beat order of
  // 171 bytes, and more one-beat orders follow it on the stream.
  task automatic run_entry_reuse();
    Record big;
    Record behind;
    start_run();
    ready_percent = 100;
    gap_percent = 0;
    inner_gap_percent = 0;
    write_template(1, uniform_code(1, 32));
    write_template(3, '0);
    load_strings(20, 8);
    drain();
    for (int length = 5; length <= 8; length++) begin
      for (int offset = 0; offset <= 3; offset++) begin
        Record records[$];
        longint paused;
        repeat (2) records.push_back(order_record(3, '0, 4'h0, '0));
        records.push_back(order_record(1, 32'h0000_0007, 4'h0, '0));
        repeat (5) records.push_back(order_record(3, '0, 4'h0, '0));
        big = order_record(1, FULL_KEEP, 4'hF, strings4(20, 32, 21, 32, 22, 32, 23, 32));
        behind = order_record(3, '0, 4'h0, '0);
        records.push_back(big);
        records.push_back(behind);
        repeat (4) records.push_back(order_record(3, '0, 4'h0, '0));
        records[0].gap[0] = offset;
        latency_note = $sformatf(", MAC pause of %0d cycles with the first header %0d edges into it", length, offset + 1);
        @(negedge clk);
        pause_request = length;
        wait (pause_request == 0);
        paused = cycle + 1;
        foreach (records[i]) send(records[i]);
        drain();
        $display("pause of %0d cycles at edge 0: headers at edges %0d, %0d and %0d, the 171-byte order at %0d (first byte after %0d edges), the order behind it at %0d (after %0d edges)",
                 length, records[0].header_edge - paused, records[1].header_edge - paused, records[2].header_edge - paused,
                 big.header_edge - paused, latency_of[big.serial], behind.header_edge - paused, latency_of[behind.serial]);
      end
    end
    latency_note = "";
  endtask

  int pattern_position = 0;
  Record pattern_big;

  task automatic pattern_orders(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      while (send_queue.size() < 3) begin
        if (pattern_position % 7 == 6) begin
          pattern_big = order_record(1, FULL_KEEP, 4'hF, strings4(20, 32, 21, 32, 22, 32, 23, 32));
          send(pattern_big);
        end else begin
          send(order_record(3, '0, 4'h0, '0));
        end
        pattern_position++;
      end
    end
  endtask

  task automatic random_bitmap_orders(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      while (send_queue.size() < 3) send(order_record(1, 32'(random64()), 4'h0, '0));
    end
  endtask

  // Six one-beat orders and a 171-byte order of template 1, over and over,
  // through MAC pauses of 43 to 57 cycles. Many of the one-beat messages then
  // flush alone or in pairs, and each such partial beat takes a whole egress
  // cycle. Last, two-beat orders of random bitmaps through random pauses.
  task automatic run_short_flush();
    int lengths [$] = '{43, 44, 49, 51, 52, 53, 54, 56, 57};
    int after [$] = '{11, 15, 1, 11, 15, 15, 8, 11, 15};
    int part = 0;
    Record target;
    void'($value$plusargs("part=%d", part));
    start_run();
    ready_percent = 100;
    gap_percent = 0;
    inner_gap_percent = 0;
    write_template(1, uniform_code(1, 32));
    write_template(3, '0);
    load_strings(20, 8);
    drain();

    // pauses that start a set number of edges after the header of a 171-byte order
    if (part == 0 || part == 1) begin
      foreach (lengths[n]) begin
        latency_note = n == 0 ? ", before the first MAC pause" : $sformatf(", after a MAC pause of %0d cycles", lengths[n - 1]);
        pattern_orders(40);
        target = pattern_big;
        while (pattern_big == target) pattern_orders(1);
        target = pattern_big;
        while (target.header_edge == 0 || cycle + 2 - target.header_edge < after[n]) pattern_orders(1);
        latency_note = $sformatf(", after a MAC pause of %0d cycles from %0d edges after a 171-byte order", lengths[n], after[n]);
        pause_request = lengths[n];
        wait (pause_request == 0);
        while (pause_left > 0) pattern_orders(1);
        pattern_orders(40);
      end
      drain();
    end

    if (part == 0 || part == 2) begin
      for (int stream = 0; stream < 3; stream++) begin
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(stream + 1) * 64'h94D0_49BB_1331_11EB);
        for (int round = 0; round < 12; round++) begin
          int length = 5 + random_below(56);
          latency_note = $sformatf(", after a MAC pause of %0d cycles in stream %0d", length, stream);
          random_bitmap_orders(30 + random_below(30));
          pause_request = length;
          wait (pause_request == 0);
          while (pause_left > 0) random_bitmap_orders(1);
          random_bitmap_orders(40);
        end
      end
      drain();
    end
    latency_note = "";
  endtask

  // header-only orders on entries 5 to 8, topped up for a number of cycles
  task automatic string_orders(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      while (send_queue.size() < 3) begin
        logic [3:0] mask = chance(80) ? 4'hF : 4'hF ^ (4'h1 << random_below(4));
        int longest = chance(50) ? 12 : 32;
        logic [63:0] references = '0;
        for (int k = 0; k < 4; k++) begin
          references[16 * k +: 8] = 8'(5 + random_below(4));
          references[16 * k + 8 +: 8] = 8'(random_below(longest + 1));
        end
        send(order_record(3, '0, mask, references));
      end
    end
  endtask

  // Header-only orders of three or four strings from entries 5 to 8, back to
  // back through MAC pauses of 30 to 200 cycles about 120 cycles apart. Half
  // the orders have strings of at most 12 bytes, and most of the messages
  // leave in bursts of their own.
  task automatic run_string_flush();
    int checked_before;
    start_run();
    ready_percent = 100;
    gap_percent = 0;
    inner_gap_percent = 0;
    // the stream is fixed here, so that the part is the same alone and in its group
    random_state = 64'h6A09_E667_F3BC_C908;
    write_template(3, '0);
    load_strings(5, 4);
    drain();

    checked_before = latency_checked;
    latency_note = ", before the first MAC pause";
    string_orders(120);
    for (int round = 0; round < 100; round++) begin
      // Three pauses in four are drawn from 30 to 50 cycles, because only pauses
      // that short left a backlog that gave a late first byte on release 1.3.
      int length = chance(75) ? 30 + random_below(21) : 51 + random_below(150);
      latency_note = $sformatf(", after MAC pause %0d of %0d cycles", round, length);
      pause_request = length;
      wait (pause_request == 0);
      while (pause_left > 0) string_orders(1);
      string_orders(100 + random_below(41));
    end
    latency_note = "";
    drain();
    $display("string_flush: %0d records held to the latency limit", latency_checked - checked_before);
    require(latency_checked - checked_before >= 800, "fewer than 800 records held to the latency limit");
  endtask

  // Nine-beat orders of template 78 and one-beat orders of template 77 fill
  // the egress and the record queue behind a MAC pause, and template 77 is
  // then committed with one body beat while the last template reads wait.
  // Every order taken before the request rose must keep the old template.
  task automatic run_commit_backlog();
    longint quiet_from;
    longint taken;
    int sent = 0;
    int held_orders;
    start_run();
    write_template(77, '0);
    write_template(78, uniform_code(8, 32));
    drain();

    pause_request = 540;
    wait (pause_request == 0);
    quiet_from = cycle;
    taken = headers_accepted;
    while (cycle - quiet_from < 16) begin
      @(negedge clk);
      if (headers_accepted != taken) begin
        taken = headers_accepted;
        quiet_from = cycle;
      end
      while (send_queue.size() < 2) begin
        if (sent % 9 == 0) send(order_record(78, FULL_KEEP, 4'h0, '0));
        else send(order_record(77, '0, 4'h0, '0));
        sent++;
      end
    end
    // orders never put on the stream are withdrawn, the one on it stays
    send_queue.delete();
    held_orders = expected.size();
    require(pause_left > 100, "stimulus: the ingress took headers until late in the MAC pause");
    $display("ingress stopped with %0d messages held, %0d cycles of MAC pause left", held_orders, pause_left);

    either_outcome = 1'b1;
    write_template(77, uniform_code(2, 4));
    drain(2000);
    either_outcome = 1'b0;
    if (required_messages() == 0) expected.delete();

    // the new template after the commit
    repeat (4) send(order_record(77, 32'hF, 4'h0, '0));
    drain(2000);
  endtask

  // 32 fields of 4 to 8 bytes, 215 in all, so seven body beats
  localparam logic [127:0] LONG_CODE = 128'h4876_8578_5876_8578_5876_8578_5876_8578;

  function automatic Record long_order(input logic [31:0] bitmap, input logic [3:0] mask, input logic [63:0] references);
    return order_record(142, bitmap, mask, references);
  endfunction

  function automatic Record random_long_order();
    int entries [4] = '{1, 2, 3, 200};
    logic [63:0] references = '0;
    for (int k = 0; k < 4; k++) begin
      references[16 * k +: 8] = 8'(entries[random_below(4)]);
      references[16 * k + 8 +: 8] = 8'(chance(25) ? 32 : random_below(33));
    end
    return long_order(32'(random64()), 4'(random_below(16)), references);
  endfunction

  // a 288-byte message, then a 7-byte one right behind it
  task automatic long_pair();
    Record full = long_order(FULL_KEEP, 4'h3, strings4(200, 32, 1, 32, 0, 0, 0, 0));
    full.probe = 1'b1;
    send(full);
    send(long_order('0, 4'h0, '0));
  endtask

  // Eight-beat orders of template 142 back to back with m_axis_tready high.
  // The pair of a 288-byte and a 7-byte message comes first on an idle
  // encoder, then behind orders that end in every lane, then among random
  // orders of the same template.
  task automatic run_long_gap();
    int orders = 0;
    int missing = 0;
    int checked_before;
    int exempt_before;
    start_run();
    ready_percent = 100;
    gap_percent = 0;
    inner_gap_percent = 0;
    random_state = 64'hBB67_AE85_84CA_A73B;
    write_template(142, LONG_CODE);
    require(body_bytes(template_code[142]) == 215, "stimulus: template 142 does not hold 215 body bytes");
    send(load_record(1, random_beat()));
    send(load_record(2, random_beat()));
    send(load_record(3, random_beat()));
    send(load_record(200, random_beat()));
    drain();
    checked_before = latency_checked;
    exempt_before = latency_exempt;

    // the pair alone
    latency_note = ", 7-byte order behind a 288-byte one on an idle encoder";
    repeat (4) begin
      long_pair();
      orders += 2;
      drain();
    end

    // a lead of every field and L mod 32 = lane, so the 288-byte message starts in that lane
    for (int lane = 0; lane < 32; lane++) begin
      int extra = (lane + 2) % 32;
      latency_note = $sformatf(", pair behind a %0d-byte order", 222 + extra);
      send(long_order(FULL_KEEP, 4'(extra != 0), strings4(3, extra == 0 ? 0 : extra - 1, 0, 0, 0, 0, 0, 0)));
      long_pair();
      orders += 3;
      drain();
    end
    for (int p = 0; p < 32; p++) missing += !pointer_seen[p];
    $display("lanes reached by the first byte of the 288-byte message: %0d of 32", 32 - missing);
    require(missing == 0, "not every lane was reached by the first byte of the 288-byte message");

    latency_note = ", among random orders of template 142";
    for (int n = 0; n < 300; n++) begin
      send(random_long_order());
      orders++;
      if (n % 3 == 2) begin
        long_pair();
        orders += 2;
      end
    end
    drain();
    latency_note = "";
    require(latency_exempt == exempt_before, "a record of the full-rate part was exempt from the latency limit");
    require(latency_checked - checked_before == orders, "not every order of template 142 was held to the latency limit");
  endtask
