--- a/tb/oen_tb_runs.svh
+++ b/tb/oen_tb_runs.svh
@@ -1024,6 +1024,202 @@
     $display("template store and pool under test_mode: an order of %0d body bytes took the folded widths and strings", body_bytes(code));
   endtask
 
+  // BIST schedule, from what a stopped run leaves in the macros
+  // Bit m is macro m: template store banks 0 and 1, string pool banks 0 to 3, egress banks 0 to 3. BIST_WALK gives
+  // its walk, and BIST_HALF the half of the walk in which a 128-word macro works.
+  localparam logic [9:0] BIST_WALK = 10'b11_0011_0010;
+  localparam logic [9:0] BIST_HALF = 10'b10_1000_0000;
+  localparam int BIST_WALK_CYCLES = 2560;
+  localparam logic [63:0] MARCH_ZEROS = {32{2'b01}};
+  localparam logic [63:0] MARCH_ONES = {32{2'b10}};
+
+  // The start bit is cleared at walk address 192 of element 1 (up, read 0 and write 1), so the walk's macros hold
+  // ones below that address and zeros above it, the macros of the walk before hold zeros everywhere, and those of
+  // the walk after keep their contents. A 128-word macro's word w stands at walk address 128 times its half plus w.
+  // The clear lands within a few cycles of its aim, so words next to the stop may hold either pattern.
+  localparam int STOP_ADDRESS = 192;
+  localparam int STOP_MARGIN = 4;
+  localparam int STOP_CYCLES = 256 + 2 * STOP_ADDRESS;
+  localparam int SCHEDULE_WORDS [2] = '{40, 230};
+  localparam int EGRESS_FIRST_WORD = 40;
+  localparam int EGRESS_WORDS = 56;
+
+  typedef enum int {MARCH_KEPT, MARCH_ZERO, MARCH_ONE, MARCH_EITHER} march_state_t;
+
+  function automatic march_state_t march_state(input int macro, input int word, input int stopped);
+    int walk = int'(BIST_WALK[macro]);
+    int address = macro >= 6 ? 128 * int'(BIST_HALF[macro]) + word : word;
+    if (walk > stopped) return MARCH_KEPT;
+    if (walk < stopped) return MARCH_ZERO;
+    if (address < STOP_ADDRESS - STOP_MARGIN) return MARCH_ONE;
+    if (address > STOP_ADDRESS + STOP_MARGIN) return MARCH_ZERO;
+    return MARCH_EITHER;
+  endfunction
+
+  function automatic logic [63:0] march_word(input march_state_t state, input logic [63:0] kept);
+    case (state)
+      MARCH_ZERO: return MARCH_ZEROS;
+      MARCH_ONE: return MARCH_ONES;
+      default: return kept;
+    endcase
+  endfunction
+
+  function automatic bit march_match(input int macro, input int word, input int stopped, input logic [63:0] kept,
+                                     input logic [63:0] seen);
+    march_state_t state = march_state(macro, word, stopped);
+    if (state == MARCH_EITHER) return seen == MARCH_ZEROS || seen == MARCH_ONES;
+    return seen == march_word(state, kept);
+  endfunction
+
+  function automatic string march_name(input march_state_t state);
+    case (state)
+      MARCH_KEPT: return "its own contents";
+      MARCH_ZERO: return "March zeros";
+      MARCH_ONE: return "March ones";
+      default: return "either March pattern";
+    endcase
+  endfunction
+
+  task automatic wait_egress_level(input int beats);
+    logic [31:0] status;
+    bit error;
+    bit abandoned;
+    int polls = 0;
+    do begin
+      cfg_access(1'b0, REG_STATUS, '0, status, error, abandoned);
+      if (++polls > 60) begin
+        fail($sformatf("egress holds %0d beats, not %0d", status[8:0], beats));
+        return;
+      end
+    end while (status[8:0] != 9'(beats));
+  endtask
+
+  // A run stopped in walk 1 or 2 (stopped 0 or 1). Beats held in egress words 40 to 95 behind a low m_axis_tready
+  // come out after the run as the egress banks' words, and templates and strings 40 and 230 are read back
+  // through the register port and by an order.
+  task automatic check_bist_stop(input int stopped);
+    localparam int BEATS = 3 + EGRESS_WORDS;
+    localparam int TEMPLATE = 12;
+    logic [255:0] sent [$];
+    logic [127:0] kept_template [2];
+    logic [255:0] kept_string [2];
+    logic [3:0] captured_ir;
+    logic [63:0] captured;
+    logic [11:0] status;
+    int idle_cycles;
+    int taken = 0;
+    int waited = 0;
+    int mismatches = 0;
+
+    // contents before the run, from a reset core so that the egress pointers start at word 0
+    core_reset(8);
+    wait_ingress_ready();
+    write_template(TEMPLATE, 128'h1888);
+    foreach (SCHEDULE_WORDS[i]) begin
+      kept_template[i] = random_code(100);
+      write_template(SCHEDULE_WORDS[i], kept_template[i]);
+      send(load_record(SCHEDULE_WORDS[i], random_beat()));
+    end
+    drain();
+    foreach (SCHEDULE_WORDS[i]) kept_string[i] = pool_data[SCHEDULE_WORDS[i]];
+
+    // 40 beats through the buffer move its pointers to word 40, then 56 beats wait in words 40 to 95
+    ports_live = 1'b0;
+    shadow = 1'b1;
+    m_axis_tready = 1'b0;
+    repeat (3 + EGRESS_FIRST_WORD) send(order_record(TEMPLATE, 32'hF, 4'h0, '0));
+    wait_sent();
+    wait_egress_level(3 + EGRESS_FIRST_WORD);
+    @(negedge clk);
+    m_axis_tready = 1'b1;
+    wait_egress_level(0);
+    @(negedge clk);
+    m_axis_tready = 1'b0;
+    for (int n = 0; n < BEATS; n++) begin
+      Record r = order_record(TEMPLATE, 32'hF, 4'h0, '0);
+      sent.push_back(message_beat(r));
+      send(r);
+    end
+    wait_sent();
+    wait_egress_level(BEATS);
+
+    // the run, stopped by clearing the start bit
+    idle_cycles = int'((real'(stopped * BIST_WALK_CYCLES + STOP_CYCLES) * period_ns) / 20.0) - 6;
+    tap_instruction(4'b1000, captured_ir);
+    tap_data(1, 64'h1, captured);
+    repeat (idle_cycles) tap_cycle(1'b0, 1'b0, captured[0]);
+    tap_data(1, 64'h0, captured);
+    require(captured[0] == 1'b1, "start bit lost during the run");
+    tap_instruction(4'b1001, captured_ir);
+    repeat (2) bist_status(status);
+    require(status == '0, $sformatf("a run stopped in walk %0d left status %03x", stopped + 1, status));
+
+    // egress banks
+    while (taken < BEATS) begin
+      m_axis_tready = 1'b1;
+      if (m_axis_tvalid) begin
+        if (m_axis_tkeep != FULL_KEEP) fail($sformatf("egress beat %0d after the run has keep %08x", taken, m_axis_tkeep));
+        for (int b = 0; b < 4; b++) begin
+          logic [63:0] seen = m_axis_tdata[64 * b +: 64];
+          logic [63:0] kept = sent[taken][64 * b +: 64];
+          int word = EGRESS_FIRST_WORD + taken - 3;
+          bit good = taken < 3 ? seen == kept : march_match(6 + b, word, stopped, kept, seen);
+          if (!good) mismatches++;
+          if (!good && mismatches <= 4) begin
+            $display("egress bank %0d (macro %0d), word %0d: %016x, expected %s (walk %0d, %s half)", b, 6 + b, word,
+                     seen, taken < 3 ? "the beat held outside the buffer" : march_name(march_state(6 + b, word, stopped)),
+                     int'(BIST_WALK[6 + b]) + 1, BIST_HALF[6 + b] ? "upper" : "lower");
+          end
+        end
+        taken++;
+      end
+      @(negedge clk);
+      if (++waited > 400) begin
+        fail($sformatf("only %0d of %0d beats left the egress after the run", taken, BEATS));
+        break;
+      end
+    end
+    if (mismatches > 0) fail($sformatf("%0d egress words after a run stopped in walk %0d do not follow the schedule", mismatches, stopped + 1));
+    core_reset(8);
+    shadow = 1'b0;
+    ports_live = 1'b1;
+    wait_ingress_ready();
+
+    // template store banks, read through the register port
+    foreach (SCHEDULE_WORDS[i]) begin
+      int number = SCHEDULE_WORDS[i];
+      logic [31:0] words [4];
+      bit error;
+      bit abandoned;
+      cfg_access(1'b1, REG_TPL_FETCH, 32'(number), words[0], error, abandoned);
+      for (int w = 0; w < 4; w++) cfg_access(1'b0, REG_TPL_RDATA + 8'(w), '0, words[w], error, abandoned);
+      fetched = '{words[0], words[1], words[2], words[3]};
+      fetched_known = 1'b1;
+      for (int b = 0; b < 2; b++) begin
+        logic [63:0] seen = {words[2 * b + 1], words[2 * b]};
+        if (!march_match(b, number, stopped, kept_template[i][64 * b +: 64], seen)) begin
+          fail($sformatf("template store bank %0d (macro %0d), word %0d after a run stopped in walk %0d: %016x, expected %s (walk %0d)",
+                         b, b, number, stopped + 1, seen, march_name(march_state(b, number, stopped)), int'(BIST_WALK[b]) + 1));
+        end
+      end
+      template_known[number] = 1'b0;
+    end
+
+    // string pool banks, read by an order that takes strings 40 and 230 whole
+    write_template(TEMPLATE, 128'h1888);
+    foreach (SCHEDULE_WORDS[i]) begin
+      int index = SCHEDULE_WORDS[i];
+      for (int b = 0; b < 4; b++) begin
+        pool_data[index][64 * b +: 64] = march_word(march_state(2 + b, index, stopped), kept_string[i][64 * b +: 64]);
+      end
+      pool_known[index] = 1'b1;
+    end
+    send(order_record(TEMPLATE, 32'h0, 4'b0011, strings4(SCHEDULE_WORDS[0], 32, SCHEDULE_WORDS[1], 32, 0, 0, 0, 0)));
+    drain();
+    $display("BIST stopped at walk address %0d of walk %0d: %0d egress beats, templates and strings %0d and %0d follow the schedule",
+             STOP_ADDRESS, stopped + 1, BEATS - 3, SCHEDULE_WORDS[0], SCHEDULE_WORDS[1]);
+  endtask
+
   task automatic run_tap();
     logic [3:0] captured_ir;
     logic [63:0] captured;
@@ -1185,6 +1381,10 @@
     repeat (2) bist_status(status);
     require(status == '0, $sformatf("a clear in the last compare left status %03x", status));
 
+    // the walk and half of every macro
+    check_bist_stop(0);
+    check_bist_stop(1);
+
     // the macros lost their contents; write them again and run traffic
     wait_ingress_ready();
     for (int i = 0; i < 256; i++) begin
