`timescale 1ns/1ps

module gate_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire  [31:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  wire          cfg_ack;
  wire          cfg_err;
  wire  [31:0]  cfg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;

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

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 40) $display("FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void require(input bit condition, input string message);
    if (!condition) fail(message);
  endfunction

  // operating clocks
  // cfg_clk and tck start off the clk grid so that no two clock edges meet in one time step
  longint cycle = 0;

  task automatic start_clocks();
    fork
      forever #0.5 clk = ~clk;
      begin
        #0.23;
        forever #2.5 cfg_clk = ~cfg_clk;
      end
      begin
        #0.37;
        forever #10.0 tck = ~tck;
      end
    join_none
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  `include "gate_scan.svh"
  `include "gate_bist.svh"
  `include "gate_reset.svh"

  string test_name;

  task automatic finish_run();
    if (failures == 0) begin
      $display("GATE PASS %s", test_name);
      $finish;
    end else begin
      $display("GATE FAIL %s: %0d failures", test_name, failures);
      $fatal(1, "gate run %s failed", test_name);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    $display("gate run %s", test_name);
    case (test_name)
      "scan": run_scan();
      "bist": run_bist();
      "reset": run_reset();
      default: fail($sformatf("unknown run '%s' (+test=scan, bist or reset)", test_name));
    endcase
    finish_run();
  end

  // a run that has not ended within its simulated time fails
  initial begin
    int limit_ns = 500000;
    void'($value$plusargs("time_limit_ns=%d", limit_ns));
    #(limit_ns * 1ns);
    fail($sformatf("time-out: the run has not ended after %0d ns", limit_ns));
    finish_run();
  end

endmodule
