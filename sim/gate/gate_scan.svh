  // scan shift on the 10 ns tester waveform; a positive lag delays clk behind cfg_clk, a negative one cfg_clk behind clk
  localparam int CHAINS = 16;

  int  lag_ps = 0;
  real lag;
  bit  clk_late;

  // one tester cycle up to the strobe at 7.5 ns; both clocks rise once
  task automatic shift_edge();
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
  endtask

  task automatic run_scan();
    string vectors;
    int file;
    int chains;
    int cycles;
    int index;
    int length;
    int inverted;
    logic [15:0] stimulus [$];
    logic [15:0] mask [$];
    logic [15:0] expected [$];
    logic [15:0] stim_word;
    logic [15:0] mask_word;
    logic [15:0] expect_word;
    int lengths [CHAINS];
    bit inverts [CHAINS];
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
      inverts[c] = inverted != 0;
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

    // scan_in changes and scan_out is strobed at 7.5 ns
    for (int k = 0; k < cycles; k++) begin
      shift_edge();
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

    if ($test$plusargs("capture")) run_capture(stimulus, lengths, inverts);
  endtask

  // One capture from the loaded pattern: scan_en low, one clk pulse of the 1 GHz waveform (0.5 ns high) with
  // cfg_clk held, then every chain unloaded. The unloaded bits are written to +capture_record and compared with
  // +capture_reference, the record of the same netlist at zero delay; +flops names the flop behind each bit.
  task automatic run_capture(input logic [15:0] stimulus [$], input int lengths [CHAINS], input bit inverts [CHAINS]);
    string record_name;
    string reference_name;
    string flops_name;
    string unloaded [CHAINS];
    string reference [CHAINS];
    string names [CHAINS][$];
    bit    parities [CHAINS][$];
    int    file;
    int    index;
    int    strobe;
    int    parity;
    string text;
    int    longest;
    int    changed = 0;
    int    unknown = 0;
    int    differ [CHAINS];
    int    compared = 0;
    logic  loaded;
    logic  bit_now;
    logic  bit_reference;

    if (!$value$plusargs("capture_record=%s", record_name)) begin
      fail("no +capture_record=FILE");
      return;
    end
    longest = 0;
    foreach (lengths[c]) longest = lengths[c] > longest ? lengths[c] : longest;

    // capture
    scan_in = '0;
    scan_en = 1'b0;
    #5.0;
    clk = 1'b1;
    #0.5;
    clk = 1'b0;
    #4.5;
    scan_en = 1'b1;
    #7.5;

    // unload; strobe j shows the flop j places before the end of its chain
    foreach (unloaded[c]) unloaded[c] = "";
    for (int j = 0; j < longest; j++) begin
      if (j > 0) shift_edge();
      for (int c = 0; c < CHAINS; c++) begin
        if (j >= lengths[c]) continue;
        bit_now = scan_out[c];
        unloaded[c] = {unloaded[c], bit_now === 1'b0 ? "0" : bit_now === 1'b1 ? "1" : bit_now === 1'bz ? "z" : "x"};
        if (bit_now !== 1'b0 && bit_now !== 1'b1) unknown++;
        // the bit that the pattern left there, had the capture changed nothing
        loaded = stimulus[stimulus.size() - lengths[c] + j][c];
        if (bit_now !== (loaded ^ inverts[c])) changed++;
      end
      #2.5;
    end

    file = $fopen(record_name, "w");
    if (file == 0) begin
      fail($sformatf("cannot write %s", record_name));
      return;
    end
    for (int c = 0; c < CHAINS; c++) $fdisplay(file, "%0d %s", c, unloaded[c]);
    $fclose(file);
    $display("capture: %0d flops unloaded after one clk pulse, %0d changed by it, %0d unknown", lengths.sum(), changed, unknown);

    if (!$value$plusargs("capture_reference=%s", reference_name)) return;
    if (!$value$plusargs("flops=%s", flops_name)) begin
      fail("no +flops=FILE beside +capture_reference");
      return;
    end

    // reference and flop names
    file = $fopen(reference_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", reference_name));
      return;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %s\n", index, text) != 2 || index != c || text.len() != lengths[c]) begin
        fail($sformatf("%s: bad line of chain %0d", reference_name, c));
        return;
      end
      reference[c] = text;
    end
    $fclose(file);
    file = $fopen(flops_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", flops_name));
      return;
    end
    while ($fscanf(file, "%d %d %d %s\n", index, strobe, parity, text) == 4) begin
      if (index < 0 || index >= CHAINS || strobe != names[index].size()) begin
        fail($sformatf("%s: chain %0d strobe %0d out of order", flops_name, index, strobe));
        return;
      end
      names[index].push_back(text);
      parities[index].push_back(parity);
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (names[c].size() != lengths[c]) begin
        fail($sformatf("%s names %0d flops of chain %0d, which has %0d", flops_name, names[c].size(), c, lengths[c]));
        return;
      end
    end

    // every flop against the zero-delay netlist; the QN values are given
    for (int c = 0; c < CHAINS; c++) begin
      differ[c] = 0;
      for (int j = 0; j < lengths[c]; j++) begin
        compared++;
        if (unloaded[c][j] != reference[c][j]) begin
          differ[c]++;
          fail($sformatf("capture: flop %s of chain %0d gives QN %s, the zero-delay netlist %s (strobe %0d)", names[c][j], c,
                         qn_text(unloaded[c][j], parities[c][j]), qn_text(reference[c][j], parities[c][j]), j));
        end
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (differ[c] != 0) fail($sformatf("capture: chain %0d has %0d flops that differ from the zero-delay netlist", c, differ[c]));
    end
    $display("capture: %0d flops compared with the zero-delay netlist, %0d differ", compared, differ.sum());
  endtask

  function automatic string qn_text(input byte unloaded, input bit parity);
    if (unloaded == "0") return parity ? "1" : "0";
    if (unloaded == "1") return parity ? "0" : "1";
    return $sformatf("%c", unloaded);
  endfunction
