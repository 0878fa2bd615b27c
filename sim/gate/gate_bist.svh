  // memory BIST through the TAP
  localparam logic [31:0] IDCODE_VALUE = 32'h10E4E001;
  localparam int MACROS = 10;
  localparam int WORDS [MACROS] = '{256, 256, 256, 256, 256, 256, 128, 128, 128, 128};
  localparam int WALK_CYCLES = 10 * 256;

  // schedule, bit m for macro m: its walk, and the half of the walk in which a 128-word macro works
  localparam logic [MACROS-1:0] MACRO_WALK = 10'b11_0011_0010;
  localparam logic [MACROS-1:0] MACRO_HALF = 10'b10_1000_0000;

  // a read data bit of one macro model held at 0, for the run that must fail
  localparam int FAULT_BIT = 17;

  task automatic inject_fault(input int macro);
`ifdef MACRO_FAULTS
    case (macro)
      0: dut.\u_template_store.g_bank[0].u_ram.u_macro .stuck_at_0[FAULT_BIT] = 1'b1;
      1: dut.\u_template_store.g_bank[1].u_ram.u_macro .stuck_at_0[FAULT_BIT] = 1'b1;
      2: dut.\u_string_pool.g_bank[0].u_ram.u_macro .stuck_at_0[FAULT_BIT] = 1'b1;
      3: dut.\u_string_pool.g_bank[1].u_ram.u_macro .stuck_at_0[FAULT_BIT] = 1'b1;
      4: dut.\u_string_pool.g_bank[2].u_ram.u_macro .stuck_at_0[FAULT_BIT] = 1'b1;
      5: dut.\u_string_pool.g_bank[3].u_ram.u_macro .stuck_at_0[FAULT_BIT] = 1'b1;
      6: dut.\u_egress.g_bank[0].u_ram.u_macro .stuck_at_0[FAULT_BIT] = 1'b1;
      7: dut.\u_egress.g_bank[1].u_ram.u_macro .stuck_at_0[FAULT_BIT] = 1'b1;
      8: dut.\u_egress.g_bank[2].u_ram.u_macro .stuck_at_0[FAULT_BIT] = 1'b1;
      9: dut.\u_egress.g_bank[3].u_ram.u_macro .stuck_at_0[FAULT_BIT] = 1'b1;
      default: fail($sformatf("no macro %0d", macro));
    endcase
`else
    fail("a fault needs the macro models built with MACRO_FAULTS");
`endif
  endtask

  // Activity of each macro as the macro takes it at its own clock edge, numbered by the clk edge that
  // launched it. The pins are sampled as they stood before the edge, so the same code serves zero delay and SDF.
  bit     bist_watch = 1'b0;
  longint macro_edges [MACROS];
  longint macro_first [MACROS];
  longint macro_last [MACROS];
  int     macro_operations [MACROS];
  longint macro_cycles [MACROS][$];
  bit     owned [longint];
  bit     ready [longint];

  function automatic void macro_edge(input int m, input logic active);
    macro_edges[m]++;
    if (bist_watch && active) begin
      if (macro_operations[m] == 0) macro_first[m] = macro_edges[m] - 1;
      macro_last[m] = macro_edges[m] - 1;
      macro_operations[m]++;
      macro_cycles[m].push_back(macro_edges[m] - 1);
      owned[macro_edges[m] - 1] = 1'b1;
    end
  endfunction

  // walk address of a cycle of the walk: element 0 writes, elements 1 to 4 read and write each address, 3 and 4
  // downwards, and element 5 reads
  function automatic int walk_address(input longint offset);
    if (offset < 256) return int'(offset);
    if (offset < 768) return int'((offset - 256) / 2);
    if (offset < 1280) return int'((offset - 768) / 2);
    if (offset < 1792) return 255 - int'((offset - 1280) / 2);
    if (offset < 2304) return 255 - int'((offset - 1792) / 2);
    return int'(offset - 2304);
  endfunction

  initial foreach (macro_edges[m]) macro_edges[m] = 0;

  always @(posedge dut.\u_template_store.g_bank[0].u_ram.u_macro .clk)
    macro_edge(0, $sampled(dut.\u_template_store.g_bank[0].u_ram.u_macro .ce_in));
  always @(posedge dut.\u_template_store.g_bank[1].u_ram.u_macro .clk)
    macro_edge(1, $sampled(dut.\u_template_store.g_bank[1].u_ram.u_macro .ce_in));
  always @(posedge dut.\u_string_pool.g_bank[0].u_ram.u_macro .clk)
    macro_edge(2, $sampled(dut.\u_string_pool.g_bank[0].u_ram.u_macro .ce_in));
  always @(posedge dut.\u_string_pool.g_bank[1].u_ram.u_macro .clk)
    macro_edge(3, $sampled(dut.\u_string_pool.g_bank[1].u_ram.u_macro .ce_in));
  always @(posedge dut.\u_string_pool.g_bank[2].u_ram.u_macro .clk)
    macro_edge(4, $sampled(dut.\u_string_pool.g_bank[2].u_ram.u_macro .ce_in));
  always @(posedge dut.\u_string_pool.g_bank[3].u_ram.u_macro .clk)
    macro_edge(5, $sampled(dut.\u_string_pool.g_bank[3].u_ram.u_macro .ce_in));
  always @(posedge dut.\u_egress.g_bank[0].u_ram.u_macro .rclk)
    macro_edge(6, $sampled(dut.\u_egress.g_bank[0].u_ram.u_macro .wen_in | dut.\u_egress.g_bank[0].u_ram.u_macro .ren_in));
  always @(posedge dut.\u_egress.g_bank[1].u_ram.u_macro .rclk)
    macro_edge(7, $sampled(dut.\u_egress.g_bank[1].u_ram.u_macro .wen_in | dut.\u_egress.g_bank[1].u_ram.u_macro .ren_in));
  always @(posedge dut.\u_egress.g_bank[2].u_ram.u_macro .rclk)
    macro_edge(8, $sampled(dut.\u_egress.g_bank[2].u_ram.u_macro .wen_in | dut.\u_egress.g_bank[2].u_ram.u_macro .ren_in));
  always @(posedge dut.\u_egress.g_bank[3].u_ram.u_macro .rclk)
    macro_edge(9, $sampled(dut.\u_egress.g_bank[3].u_ram.u_macro .wen_in | dut.\u_egress.g_bank[3].u_ram.u_macro .ren_in));

  // s_axis_tready as launched by the clk edge before, seen at the next edge of the port
  always @(posedge clk)
    if (bist_watch && $sampled(s_axis_tready) !== 1'b0) ready[cycle] = 1'b1;

  // TAP
  longint tap_fall_cycle;

  task automatic tap_cycle(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tap_fall_cycle = cycle;
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_reset();
    bit out;
    for (int i = 0; i < 5; i++) tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  // from Run-Test/Idle, shift count bits through IR or DR, bit 0 first, and back to Run-Test/Idle;
  // the falling edge in Update-DR or Update-IR is kept
  longint tap_update_cycle;

  task automatic tap_shift(input bit instruction, input int count, input logic [31:0] value, output logic [31:0] captured);
    bit out;
    captured = '0;
    tap_cycle(1'b1, 1'b0, out);
    if (instruction) tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < count; i++) begin
      tap_cycle(i == count - 1, value[i], out);
      captured[i] = out;
    end
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_update_cycle = tap_fall_cycle;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, 32'(code), captured);
    require(captured[3:0] == 4'b0001, $sformatf("Capture-IR loads %04b", captured[3:0]));
  endtask

  function automatic string fail_bits(input logic [9:0] bits);
    string text = "";
    for (int m = 0; m < MACROS; m++) if (bits[m]) text = {text, $sformatf(" %0d", m)};
    return text == "" ? " none" : text;
  endfunction

  task automatic run_bist();
    logic [31:0] captured;
    logic [11:0] status;
    int fault = -1;
    int polls = 0;
    int busy_reads = 0;
    longint started;
    longint finished;
    int ready_while_owned = 0;
    longint walk_start;
    longint walk_end;

    void'($value$plusargs("fault=%d", fault));
    if (fault >= MACROS) begin
      fail($sformatf("no macro %0d to fault", fault));
      return;
    end

    // Resets, with the TAP released into Test-Logic-Reset. trst_n rises halfway through the low phase of tck, as
    // a tester places it, because a release at the falling edge breaks the removal time of the TAP's falling-edge
    // flops at the fast corner, which the simulation turns into unknown values.
    start_clocks();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge tck);
    tms = 1'b1;
    #5.0;
    trst_n = 1'b1;
    repeat (20) @(negedge clk);
    tap_reset();

    // identification
    tap_shift(1'b0, 32, 32'h0, captured);
    require(captured == IDCODE_VALUE, $sformatf("IDCODE after reset reads %08x", captured));
    $display("bist: IDCODE %08x", captured);

    if (fault >= 0) begin
      inject_fault(fault);
      $display("bist: read data bit %0d of macro %0d stuck at 0", FAULT_BIT, fault);
    end

    // start
    foreach (macro_operations[m]) begin
      macro_operations[m] = 0;
      macro_cycles[m].delete();
    end
    owned.delete();
    ready.delete();
    bist_watch = 1'b1;
    tap_instruction(4'b1000);
    tap_shift(1'b0, 1, 32'h1, captured);
    require(captured[0] == 1'b0, "start bit set before the run");
    started = tap_update_cycle;

    // status until done
    tap_instruction(4'b1001);
    do begin
      tap_shift(1'b0, 12, 32'h0, captured);
      status = captured[11:0];
      polls++;
      if (status[11]) busy_reads++;
      if (polls > 100) begin
        fail("BIST not done after 100 status reads");
        return;
      end
    end while (!status[0]);
    finished = cycle;
    bist_watch = 1'b0;
    $display("bist: done after %0d status reads (%0d with busy), seen %0d clk cycles after the start bit was set, status %03x",
             polls, busy_reads, finished - started, status);
    require(busy_reads > 0, "busy never seen in the status");
    $display("bist: fail bits%s", fail_bits(status[10:1]));
    require(!status[11], "busy with done");
    require(status[10:1] == '0, $sformatf("fail bits%s", fail_bits(status[10:1])));

    // the walks, from the macro pins
    // The first operation of any macro opens walk 1, and walk 2 follows it at once. Each macro must work only
    // inside its own walk, and a 128-word macro only at walk addresses of its half.
    walk_start = -1;
    walk_end = -1;
    for (int m = 0; m < MACROS; m++) begin
      if (macro_operations[m] == 0) continue;
      if (walk_start < 0 || macro_first[m] < walk_start) walk_start = macro_first[m];
      if (macro_last[m] > walk_end) walk_end = macro_last[m];
    end
    require(walk_start >= 0, "no macro worked in the run");
    require(walk_end - walk_start + 1 == 2 * WALK_CYCLES,
            $sformatf("the macros worked over %0d clk cycles, two walks take %0d", walk_end - walk_start + 1, 2 * WALK_CYCLES));
    for (int m = 0; m < MACROS; m++) begin
      int walk = int'(MACRO_WALK[m]);
      longint first = walk_start + walk * WALK_CYCLES;
      longint last = first + WALK_CYCLES - 1;
      int outside = 0;
      string half = WORDS[m] == 256 ? "" : (MACRO_HALF[m] ? ", upper half" : ", lower half");
      $display("bist: macro %0d walk %0d%s: %0d operations, clk cycles %0d to %0d after the start bit",
               m, walk + 1, half, macro_operations[m], macro_first[m] - started, macro_last[m] - started);
      require(macro_operations[m] == 10 * WORDS[m],
              $sformatf("macro %0d saw %0d operations, March C- needs %0d", m, macro_operations[m], 10 * WORDS[m]));
      require(macro_operations[m] == 0 || (macro_first[m] >= first && macro_last[m] <= last),
              $sformatf("macro %0d works in clk cycles %0d to %0d, outside walk %0d (%0d to %0d)", m,
                        macro_first[m] - started, macro_last[m] - started, walk + 1, first - started, last - started));
      if (WORDS[m] == 128) begin
        foreach (macro_cycles[m][k]) begin
          longint offset = macro_cycles[m][k] - first;
          if (offset >= 0 && offset < WALK_CYCLES && walk_address(offset) / 128 != int'(MACRO_HALF[m])) begin
            if (outside == 0) begin
              fail($sformatf("macro %0d works in clk cycle %0d after the start bit, at walk address %0d, outside the %s half",
                             m, macro_cycles[m][k] - started, walk_address(offset), MACRO_HALF[m] ? "upper" : "lower"));
            end
            outside++;
          end
        end
        require(outside == 0, $sformatf("macro %0d works in %0d cycles outside its half", m, outside));
      end
    end
    foreach (owned[k]) if (ready.exists(k)) ready_while_owned++;
    require(ready_while_owned == 0, $sformatf("s_axis_tready high in %0d cycles of the run", ready_while_owned));
    $display("bist: walk 1 clk cycles %0d to %0d, walk 2 %0d to %0d, %0d operation cycles in all",
             walk_start - started, walk_start + WALK_CYCLES - 1 - started, walk_start + WALK_CYCLES - started,
             walk_end - started, walk_end - walk_start + 1);

    // status held, then cleared with the start bit
    tap_shift(1'b0, 12, 32'h0, captured);
    require(captured[0] && captured[10:1] == status[10:1] && !captured[11], "BIST status not held after done");
    tap_instruction(4'b1000);
    tap_shift(1'b0, 1, 32'h0, captured);
    require(captured[0] == 1'b1, "MBIST_CTRL does not capture the start bit");
    tap_instruction(4'b1001);
    repeat (2) tap_shift(1'b0, 12, 32'h0, captured);
    require(captured[11:0] == '0, $sformatf("status %03x after the start bit fell", captured[11:0]));
  endtask
