module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

`ifdef MACRO_FAULTS
  // read data bits that a netlist testbench holds at 0 in one instance
  reg [63:0] stuck_at_0 = 64'd0;
`endif

  // rd_out keeps the last word read through writes and idle cycles
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
`ifdef MACRO_FAULTS
        rd_out <= mem[addr_in] & ~stuck_at_0;
`else
        rd_out <= mem[addr_in];
`endif
    end

endmodule
