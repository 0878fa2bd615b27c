module fakeregfile_128x64 (rdata_out, raddr_in, ren_in, rclk, waddr_in, wen_in, wdata_in, wmask_in, wclk);

  output reg [63:0] rdata_out;
  input      [6:0]  raddr_in;
  input             ren_in;
  input             rclk;
  input      [6:0]  waddr_in;
  input             wen_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input             wclk;

  reg [63:0] mem [0:127];

`ifdef MACRO_FAULTS
  // read data bits that a netlist testbench holds at 0 in one instance
  reg [63:0] stuck_at_0 = 64'd0;
`endif

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // rdata_out keeps the last word read while ren_in is low. a read of the
  // word written at the same edge returns x, which assumes one clock on
  // rclk and wclk.
  always @(posedge rclk)
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 64'bx;
      else
`ifdef MACRO_FAULTS
        rdata_out <= mem[raddr_in] & ~stuck_at_0;
`else
        rdata_out <= mem[raddr_in];
`endif
    end

endmodule
