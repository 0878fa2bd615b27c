  // memory BIST through the TAP
  localparam logic [31:0] IDCODE_VALUE = 32'h10E4E001;
  localparam int MACROS = 10;
  localparam int WORDS [MACROS] = '{256, 256, 256, 256, 256, 256, 128, 128, 128, 128};
  localparam int GROUP [MACROS] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 1};
  localparam int WALK_CYCLES = 10 * 256;

  // macro pins, by BIST index
  wire [MACROS-1:0] macro_active = {
    dut.\u_egress.g_bank[3].u_ram.u_macro .wen_in | dut.\u_egress.g_bank[3].u_ram.u_macro .ren_in,
    dut.\u_egress.g_bank[2].u_ram.u_macro .wen_in | dut.\u_egress.g_bank[2].u_ram.u_macro .ren_in,
    dut.\u_egress.g_bank[1].u_ram.u_macro .wen_in | dut.\u_egress.g_bank[1].u_ram.u_macro .ren_in,
    dut.\u_egress.g_bank[0].u_ram.u_macro .wen_in | dut.\u_egress.g_bank[0].u_ram.u_macro .ren_in,
    dut.\u_string_pool.g_bank[3].u_ram.u_macro .ce_in,
    dut.\u_string_pool.g_bank[2].u_ram.u_macro .ce_in,
    dut.\u_string_pool.g_bank[1].u_ram.u_macro .ce_in,
    dut.\u_string_pool.g_bank[0].u_ram.u_macro .ce_in,
    dut.\u_template_store.g_bank[1].u_ram.u_macro .ce_in,
    dut.\u_template_store.g_bank[0].u_ram.u_macro .ce_in
  };

  // a stuck read data bit in one macro model, for the run that must fail
  localparam int FAULT_BIT = 17;

  task automatic inject_fault(input int macro);
    case (macro)
      0: force dut.\u_template_store.g_bank[0].u_ram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      1: force dut.\u_template_store.g_bank[1].u_ram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      2: force dut.\u_string_pool.g_bank[0].u_ram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      3: force dut.\u_string_pool.g_bank[1].u_ram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      4: force dut.\u_string_pool.g_bank[2].u_ram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      5: force dut.\u_string_pool.g_bank[3].u_ram.u_macro .rd_out[FAULT_BIT] = 1'b0;
      6: force dut.\u_egress.g_bank[0].u_ram.u_macro .rdata_out[FAULT_BIT] = 1'b0;
      7: force dut.\u_egress.g_bank[1].u_ram.u_macro .rdata_out[FAULT_BIT] = 1'b0;
      8: force dut.\u_egress.g_bank[2].u_ram.u_macro .rdata_out[FAULT_BIT] = 1'b0;
      9: force dut.\u_egress.g_bank[3].u_ram.u_macro .rdata_out[FAULT_BIT] = 1'b0;
      default: fail($sformatf("no macro %0d", macro));
    endcase
  endtask

  // activity of each macro, taken at the falling edge ahead of the macro's own edge
  bit     bist_watch = 1'b0;
  longint macro_first [MACROS];
  longint macro_last [MACROS];
  int     macro_operations [MACROS];
  int     ready_while_owned = 0;

  always @(negedge clk) begin
    if (bist_watch) begin
      for (int m = 0; m < MACROS; m++) begin
        if (macro_active[m]) begin
          if (macro_operations[m] == 0) macro_first[m] = cycle;
          macro_last[m] = cycle;
          macro_operations[m]++;
        end
      end
      if (macro_active != '0 && s_axis_tready !== 1'b0) ready_while_owned++;
    end
  end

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

    void'($value$plusargs("fault=%d", fault));
    if (fault >= MACROS) begin
      fail($sformatf("no macro %0d to fault", fault));
      return;
    end

    // resets, with the TAP released into Test-Logic-Reset
    start_clocks();
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge tck);
    tms = 1'b1;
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
    foreach (macro_operations[m]) macro_operations[m] = 0;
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

    // the groups, from the macro pins
    for (int m = 0; m < MACROS; m++) begin
      $display("bist: macro %0d group %0d: %0d operations, clk cycles %0d to %0d after the start bit",
               m, GROUP[m] + 1, macro_operations[m], macro_first[m] - started, macro_last[m] - started);
      require(macro_operations[m] == 10 * WORDS[m],
              $sformatf("macro %0d saw %0d operations, March C- needs %0d", m, macro_operations[m], 10 * WORDS[m]));
    end
    for (int m = 1; m < 4; m++) begin
      require(macro_first[m] == macro_first[0] && macro_last[m] == macro_last[0], $sformatf("macro %0d out of step with group 1", m));
    end
    require(macro_last[0] - macro_first[0] + 1 == WALK_CYCLES, "group 1 is not one walk long");
    for (int m = 4; m < MACROS; m++) begin
      require(macro_first[m] > macro_last[0], $sformatf("macro %0d starts before group 1 ends", m));
    end
    require(macro_first[4] == macro_last[0] + 1, "group 2 does not follow group 1 at once");
    require(macro_last[4] - macro_first[4] + 1 == WALK_CYCLES, "group 2 is not one walk long");
    require(macro_first[5] == macro_first[4] && macro_last[5] == macro_last[4], "macro 5 out of step with macro 4");
    require(macro_last[9] == macro_last[4], "macro 9 does not end with group 2");
    require(ready_while_owned == 0, $sformatf("s_axis_tready high in %0d cycles of the run", ready_while_owned));
    $display("bist: group 1 clk cycles %0d to %0d, group 2 %0d to %0d, %0d operation cycles in all",
             macro_first[0] - started, macro_last[0] - started, macro_first[4] - started, macro_last[4] - started,
             macro_last[4] - macro_first[0] + 1);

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
