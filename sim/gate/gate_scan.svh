  // scan shift on the 10 ns tester waveform; a positive lag delays clk behind cfg_clk, a negative one cfg_clk behind clk
  localparam int CHAINS = 16;

  task automatic run_scan();
    string vectors;
    int file;
    int chains;
    int cycles;
    int index;
    int length;
    int inverted;
    int lag_ps = 0;
    real lag;
    bit clk_late;
    logic [15:0] stimulus [$];
    logic [15:0] mask [$];
    logic [15:0] expected [$];
    logic [15:0] stim_word;
    logic [15:0] mask_word;
    logic [15:0] expect_word;
    int lengths [CHAINS];
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int checked [CHAINS];
    int shifted = 0;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      fail("no +vectors=FILE");
      return;
    end
    void'($value$plusargs("clk_lag_ps=%d", lag_ps));
    if (lag_ps < -2000 || lag_ps > 2000) begin
      fail($sformatf("clk lag %0d ps outside -2000 to 2000", lag_ps));
      return;
    end
    clk_late = lag_ps > 0;
    lag = (clk_late ? lag_ps : -lag_ps) / 1000.0;

    // vectors from the chain description
    file = $fopen(vectors, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", vectors));
      return;
    end
    if ($fscanf(file, "chains %d cycles %d\n", chains, cycles) != 2 || chains != CHAINS || cycles <= 0) begin
      fail($sformatf("%s does not start with the chain and cycle counts of 16 chains", vectors));
      return;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d\n", index, length, inverted) != 3 || index != c) begin
        fail($sformatf("%s: bad summary line of chain %0d", vectors, c));
        return;
      end
      lengths[c] = length;
      $display("chain %2d: %0d flops, %s", c, length, inverted ? "inverting" : "not inverting");
    end
    for (int k = 0; k < cycles; k++) begin
      if ($fscanf(file, "%h %h %h\n", stim_word, mask_word, expect_word) != 3) begin
        fail($sformatf("%s: bad vector line of cycle %0d", vectors, k));
        return;
      end
      stimulus.push_back(stim_word);
      mask.push_back(mask_word);
      expected.push_back(expect_word);
    end
    $fclose(file);

    // shift mode with the core and TAP held
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b0;
    foreach (mismatches[c]) begin
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      checked[c] = 0;
    end
    scan_in = stimulus[0];
    #7.5;

    // both clocks rise once a cycle; scan_in changes and scan_out is strobed at 7.5 ns
    for (int k = 0; k < cycles; k++) begin
      if (clk_late) cfg_clk = 1'b1;
      else clk = 1'b1;
      if (lag > 0.0) #(lag);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(5.0 - lag);
      if (clk_late) cfg_clk = 1'b0;
      else clk = 1'b0;
      if (lag > 0.0) #(lag);
      clk = 1'b0;
      cfg_clk = 1'b0;
      #(2.5 - lag);
      shifted++;
      for (int c = 0; c < CHAINS; c++) begin
        if (!mask[k][c]) continue;
        checked[c]++;
        if (scan_out[c] !== expected[k][c]) begin
          if (mismatches[c] == 0) first_mismatch[c] = k;
          mismatches[c]++;
        end
      end
      if (k + 1 < cycles) scan_in = stimulus[k + 1];
      #2.5;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0) begin
        fail($sformatf("chain %0d (%0d flops): %0d of %0d strobes differ, the first at shift cycle %0d",
                       c, lengths[c], mismatches[c], checked[c], first_mismatch[c]));
      end else if (checked[c] == 0) begin
        fail($sformatf("chain %0d: no strobe was checked", c));
      end
    end
    $display("scan: %0d shift cycles, clk %0d ps after cfg_clk, %0d strobes checked", shifted, lag_ps, checked.sum());
  endtask
