module oen_string_pool (
  input  logic                  clk,
  input  logic                  test_mode,

  // one read or load write a cycle; read data follows the next edge
  input  logic                  op_valid,
  input  logic                  op_write,
  input  logic [7:0]            op_index,
  input  logic [31:0][7:0]      op_data,
  output logic [31:0][7:0]      read_data,

  // memory BIST, bytes 8m to 8m+7 in macro m
  input  logic                  bist_sel,
  input  logic [3:0]            bist_ce,
  input  logic [3:0]            bist_we,
  input  logic [3:0][7:0]       bist_addr,
  input  logic [3:0][63:0]      bist_wdata,
  output logic [3:0][63:0]      bist_rdata
);

  logic [3:0][63:0] macro_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_bank
    oen_sram_sp_256x64 u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (op_valid),
      .we         (op_write),
      .addr       (op_index),
      .wdata      (op_data[8*m +: 8]),
      .rdata      (macro_rdata[m]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce[m]),
      .bist_we    (bist_we[m]),
      .bist_addr  (bist_addr[m]),
      .bist_wdata (bist_wdata[m])
    );
  end

  assign read_data = macro_rdata;
  assign bist_rdata = macro_rdata;

endmodule
