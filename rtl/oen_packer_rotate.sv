module oen_packer_rotate #(
  parameter int ELEMENT = 8
) (
  input  logic [31:0][ELEMENT-1:0] in,
  input  logic [4:0]               amount,
  output logic [31:0][ELEMENT-1:0] out
);

  // byte p of the input moves to byte (p + amount) mod 32
  logic [5:0][31:0][ELEMENT-1:0] stage;

  assign stage[0] = in;

  for (genvar s = 0; s < 5; s++) begin : g_stage
    for (genvar q = 0; q < 32; q++) begin : g_byte
      assign stage[s+1][q] = amount[s] ? stage[s][(q - (1 << s)) & 31] : stage[s][q];
    end
  end

  assign out = stage[5];

endmodule
