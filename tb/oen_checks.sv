// Bound into the packer, because the sign-off bench may not reach inside the
// design. The file is compiled beside the bench in the project's own runs only.

module oen_compactor_check
  import oen_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic                  scan_en,
  input logic [BODY_DEPTH-1:0] loaded,
  input logic [BODY_BITS:0]    body_write,
  input logic [BODY_BITS:0]    body_hold
);

  longint edges = 0;
  int failures = 0;

  // a body slot that holds a beat still to be compacted is never loaded
  always @(posedge clk) begin
    logic [BODY_BITS:0] held;
    edges++;
    held = body_write - body_hold;
    if (!rst && !scan_en) begin
      for (int e = 0; e < BODY_DEPTH; e++) begin
        logic [BODY_BITS:0] place;
        place = (BODY_BITS + 1)'(BODY_BITS'(e) - body_hold[BODY_BITS-1:0]);
        if (loaded[e] && place < held) begin
          // three failures are reported and the rest counted
          failures++;
          if (failures <= 3) begin
            $error("CHECK FAIL body slot %0d loaded while it holds a beat (hold %0d, write %0d), clk edge %0d",
                   e, body_hold, body_write, edges);
          end
        end
      end
    end
  end

  final begin
    if (failures > 0) $display("CHECK FAIL body slots loaded while they hold a beat: %0d", failures);
  end

endmodule

module oen_aligner_check
  import oen_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic                  load,
  input logic                  final_step,
  input logic                  flush,
  input logic                  geometry_ok,
  input logic [QUEUE_BITS-1:0] head
);

  longint edges = 0;
  int failures = 0;
  logic continuing = 1'b0;
  logic [QUEUE_BITS-1:0] continuing_index;

  // a message loaded at a final step that goes on with the burst has its
  // place worked out already
  always @(posedge clk) begin
    edges++;
    if (!rst && continuing && !geometry_ok) begin
      failures++;
      if (failures <= 3) begin
        $error("CHECK FAIL queue entry %0d loaded at a final step that continues the burst, without its place, clk edge %0d",
               continuing_index, edges - 1);
      end
    end
    continuing <= !rst && load && final_step && !flush;
    continuing_index <= head;
  end

  final begin
    if (failures > 0) $display("CHECK FAIL continuing loads without their place: %0d", failures);
  end

endmodule

bind oen_packer_compactor oen_compactor_check u_compactor_check (
  .clk        (clk),
  .rst        (rst),
  .scan_en    (scan_en),
  .loaded     ({g_body[7].u_gate.enable, g_body[6].u_gate.enable, g_body[5].u_gate.enable, g_body[4].u_gate.enable,
                g_body[3].u_gate.enable, g_body[2].u_gate.enable, g_body[1].u_gate.enable, g_body[0].u_gate.enable}),
  .body_write (body_write),
  .body_hold  (body_hold)
);

bind oen_packer_aligner oen_aligner_check u_aligner_check (
  .clk         (clk),
  .rst         (rst),
  .load        (load),
  .final_step  (final_step),
  .flush       (flush),
  .geometry_ok (geometry_ok),
  .head        (head)
);
