module oen_sram_2p_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_we,
  input  logic [6:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  input  logic        bist_re,
  input  logic [6:0]  bist_raddr
);

  logic        port_we;
  logic [6:0]  port_waddr;
  logic [63:0] port_wdata;
  logic        port_re;
  logic [6:0]  port_raddr;
  logic [63:0] macro_rdata;
  logic [15:0] port_control;
  logic        observe_clk;
  logic [63:0] observe_data;
  logic [15:0] observe_control;
  logic [63:0] observe;

  // port select
  assign port_we = bist_sel ? bist_we : we;
  assign port_waddr = bist_sel ? bist_waddr : waddr;
  assign port_wdata = bist_sel ? bist_wdata : wdata;
  assign port_re = bist_sel ? bist_re : re;
  assign port_raddr = bist_sel ? bist_raddr : raddr;

  // scan patterns never enable the macro
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (port_we & ~test_mode),
    .waddr_in  (port_waddr),
    .wdata_in  (port_wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (port_re & ~test_mode),
    .raddr_in  (port_raddr),
    .rdata_out (macro_rdata)
  );

  // test observation of the macro inputs
  assign port_control = {port_we, port_waddr, port_re, port_raddr};

  oen_clock_gate u_observe_gate (
    .clk     (clk),
    .enable  (test_mode),
    .scan_en (1'b0),
    .gclk    (observe_clk)
  );

  // the inputs are captured as they are and folded behind the flops, because
  // the address and enable paths arrive late and an XOR ahead of the flops
  // would lengthen them in capture
  always_ff @(posedge observe_clk) begin
    observe_data <= port_wdata;
    observe_control <= port_control;
  end

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      observe[i] = observe_data[i] ^ observe_control[i % 16];
    end
  end

  assign rdata = test_mode ? observe : macro_rdata;

endmodule
