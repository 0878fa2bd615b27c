  // control outputs from X through reset, with the clocks running and every input idle
  localparam int CONTROLS = 7;

  task automatic run_reset();
    int cycles = 1000;
    int settle = 20;
    bit float_cfg_reset = 1'b0;
    realtime released;
    bit unknown_now [CONTROLS];
    int unknown [CONTROLS];
    int data_unknown = 0;
    string names [CONTROLS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "cfg_ack", "cfg_err", "tdo", "scan_out"};

`ifdef VERILATOR
    fail("the reset run needs a four-state simulator");
    return;
`endif
    void'($value$plusargs("reset_cycles=%d", cycles));
    float_cfg_reset = $test$plusargs("float_cfg_rst_n");
    foreach (unknown[i]) unknown[i] = 0;

    // every reset held for 40 clk cycles, then released; a floating cfg_rst_n is the run that must fail
    start_clocks();
    if (float_cfg_reset) begin
      cfg_rst_n = 1'bx;
      $display("reset: cfg_rst_n left undriven");
    end
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    if (!float_cfg_reset) cfg_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    released = $realtime;
    repeat (settle) @(negedge clk);

    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      unknown_now = '{$isunknown(s_axis_tready), $isunknown(m_axis_tvalid), $isunknown(m_axis_tlast), $isunknown(cfg_ack),
                      $isunknown(cfg_err), $isunknown(tdo), $isunknown(scan_out)};
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown_now[i]) begin
          if (unknown[i] == 0) fail($sformatf("%s unknown %0d clk cycles after the resets ended", names[i], settle + k));
          unknown[i]++;
        end
      end
      if ($isunknown({m_axis_tdata, m_axis_tkeep, cfg_rdata})) data_unknown++;
    end

    for (int i = 0; i < CONTROLS; i++) begin
      $display("reset: %s unknown in %0d of %0d cycles", names[i], unknown[i], cycles);
    end
    $display("reset: m_axis_tdata, m_axis_tkeep or cfg_rdata unknown in %0d of %0d cycles (not checked)", data_unknown, cycles);
    $display("reset: checked from %0d to %0d clk cycles after the resets ended at %0.3f ns", settle, settle + cycles - 1, released);
  endtask
