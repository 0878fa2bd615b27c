module oen_sram_sp_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        port_ce;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [63:0] port_wdata;
  logic [63:0] macro_rdata;
  logic [9:0]  port_control;
  logic        observe_clk;
  logic [63:0] observe_data;
  logic [9:0]  observe_control;
  logic [63:0] observe;

  // port select
  assign port_ce = bist_sel ? bist_ce : ce;
  assign port_we = bist_sel ? bist_we : we;
  assign port_addr = bist_sel ? bist_addr : addr;
  assign port_wdata = bist_sel ? bist_wdata : wdata;

  // scan patterns never enable the macro
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (port_ce & ~test_mode),
    .we_in   (port_we & ~test_mode),
    .addr_in (port_addr),
    .wd_in   (port_wdata),
    .rd_out  (macro_rdata)
  );

  // test observation of the macro inputs
  assign port_control = {port_ce, port_we, port_addr};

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
      observe[i] = observe_data[i] ^ observe_control[i % 10];
    end
  end

  assign rdata = test_mode ? observe : macro_rdata;

endmodule
