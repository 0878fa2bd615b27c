`timescale 1ns/1ps

module oen_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic         cfg_err;
  logic [31:0]  cfg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;

  oen dut (
    .clk,
    .rst_n,
    .s_axis_tdata,
    .s_axis_tkeep,
    .s_axis_tlast,
    .s_axis_tvalid,
    .s_axis_tready,
    .m_axis_tdata,
    .m_axis_tkeep,
    .m_axis_tlast,
    .m_axis_tvalid,
    .m_axis_tready,
    .cfg_clk,
    .cfg_rst_n,
    .cfg_req,
    .cfg_we,
    .cfg_addr,
    .cfg_wdata,
    .cfg_ack,
    .cfg_err,
    .cfg_rdata,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out,
    .tck,
    .trst_n,
    .tms,
    .tdi,
    .tdo
  );

  // clocks
  // cfg_clk and tck start off the clk grid so that no two clock edges meet in one time step
  real period_ns = 1.0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.23;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // tck may be held low for whole nanoseconds once, to move the TAP against clk
  real tck_hold_ns = 0.0;

  initial begin
    #0.37;
    forever begin
      #10.0 tck = ~tck;
      if (!tck && tck_hold_ns > 0.0) begin
        #(tck_hold_ns);
        tck_hold_ns = 0.0;
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  `include "oen_tb_check.svh"
  `include "oen_tb_ports.svh"
  `include "oen_tb_runs.svh"

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": run_workload();
      "latency": begin
        run_latency();
        run_long_gap();
      end
      "power": run_power();
      "random": run_random();
      "strings": begin
        run_strings();
        run_lapping();
        run_load_drop();
        run_entry_reuse();
      end
      "pause": begin
        run_pause();
        run_pause_latency();
        run_pause_rate();
        run_body_slots();
        run_short_flush();
        run_string_flush();
      end
      "config": begin
        run_config();
        run_register_meet();
        run_commit_backlog();
      end
      "malformed": run_malformed();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "tap": run_tap();
      "lapping": run_lapping();
      "load_drop": run_load_drop();
      "register_meet": run_register_meet();
      "pause_latency": run_pause_latency();
      "pause_rate": run_pause_rate();
      "body_slots": run_body_slots();
      "entry_reuse": run_entry_reuse();
      "short_flush": run_short_flush();
      "string_flush": run_string_flush();
      "commit_backlog": run_commit_backlog();
      "long_gap": run_long_gap();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
