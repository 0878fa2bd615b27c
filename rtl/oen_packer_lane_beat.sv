module oen_packer_lane_beat
  import oen_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              clear,
  input  logic [2:0]                        target,

  // body beats of the record, from body_base on
  input  logic [BODY_DEPTH-1:0][31:0][7:0]  body,
  input  logic [BODY_BITS:0]                body_base,
  input  logic [BODY_BITS:0]                body_arrived,
  input  logic [31:0][7:0]                  body_data,
  input  logic                              body_store,
  input  logic                              record_ended,

  output logic                              beat_valid,
  output logic [2:0]                        beat,
  output logic [31:0][7:0]                  beat_data
);

  logic keep;
  logic from_body;
  logic from_input;

  // the target beat is taken from the buffer when stored, or straight from
  // the stream input in the cycle it arrives
  assign keep = beat_valid & (beat == target);
  assign from_body = ~keep & ((BODY_BITS + 1)'(target) < body_arrived);
  assign from_input = ~keep & ((BODY_BITS + 1)'(target) == body_arrived) & ~record_ended;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beat_valid <= 1'b0;
    end else if (!keep) begin
      beat_valid <= from_body | (from_input & body_store);
    end
  end

  always_ff @(posedge clk) begin
    if (!keep) begin
      beat <= target;
      if (from_body) begin
        beat_data <= body[BODY_BITS'(body_base + (BODY_BITS + 1)'(target))];
      end else begin
        beat_data <= body_data;
      end
    end
  end

endmodule
