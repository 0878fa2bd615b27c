module oen_packer
  import oen_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // body beats, straight from the stream input
  input  logic [31:0][7:0]                  body_data,
  input  logic                              body_store,
  input  logic                              body_expect,
  output logic [BODY_BITS:0]                body_free,

  // field layout from the offset engine
  input  logic                              layout_valid,
  output logic                              layout_ready,
  input  logic [FIELDS-1:0][8:0]            layout_slot,
  input  logic [FIELDS-1:0][8:0]            layout_end,
  input  logic [FIELDS-1:0]                 layout_present,
  input  logic [FIELDS-1:0][4:0]            layout_rotate,
  input  logic [FIELDS-1:0][4:0]            layout_message,
  input  logic [BODY_BEATS-1:0]             layout_passes,
  input  logic [4:0]                        layout_field_bytes,
  input  logic [QUEUE_BITS-1:0]             layout_index,
  input  logic [7:0]                        layout_template,
  input  logic [9:0]                        layout_length,

  // record queue
  input  logic [QUEUE_DEPTH-1:0]            entry_valid,
  input  logic [QUEUE_DEPTH-1:0]            entry_order,
  input  logic [QUEUE_DEPTH-1:0]            entry_sized,
  input  logic [QUEUE_DEPTH-1:0]            entry_ended,
  input  logic [QUEUE_DEPTH-1:0][3:0]       entry_stored,
  input  logic [QUEUE_DEPTH-1:0]            entry_released,
  input  logic [QUEUE_DEPTH-1:0]            entry_dropped,
  input  logic [QUEUE_DEPTH-1:0]            entry_strings_ready,
  input  logic [QUEUE_DEPTH-1:0]            entry_uses_set,
  input  logic                              release_now,
  input  logic [QUEUE_BITS-1:0]             release_now_index,
  output logic [QUEUE_BITS-1:0]             head,
  input  logic [9:0]                        head_length,
  input  logic [8:0]                        head_field_end,
  input  logic [STRINGS-1:0]                head_mask,
  input  logic [STRINGS-1:0][5:0]           head_string_length,
  input  logic [STRINGS-1:0][8:0]           head_string_offset,

  // string data from the pool
  input  logic                              capture_valid,
  input  logic                              capture_set,
  input  logic [1:0]                        capture_slot,
  input  logic [31:0][7:0]                  capture_data,

  // to the egress
  output logic                              pk_valid,
  output logic [255:0]                      pk_data,
  output logic [31:0]                       pk_keep,
  output logic                              pk_last,
  input  logic                              pk_ready,
  input  logic                              egress_queued,
  input  logic                              egress_backlog,

  // progress
  output logic [QUEUE_BITS-1:0]             aligner_pointer,
  output logic                              compactor_busy,
  output logic [QUEUE_BITS-1:0]             compactor_index,
  output logic [1:0]                        set_free,
  output logic                              message_done,
  output logic [QUEUE_BITS-1:0]             message_index,
  output logic [9:0]                        message_length,
  output logic                              current_valid,
  output logic [8:0]                        current_placed,
  output logic [6:0]                        window_bytes,
  output logic                              idle
);

  logic                              progress_active;
  logic [8:0]                        progress_bytes;
  logic                              finish;
  logic [3:0]                        finish_slots;
  logic [RING_BITS:0]                ring_read;
  logic [31:0][7:0]                  ring_data;
  logic [QUEUE_DEPTH-1:0]            compacted;
  logic [QUEUE_DEPTH-1:0][3:0]       compacted_slots;
  logic                              done_valid;
  logic [QUEUE_BITS-1:0]             done_index;
  logic [31:0][7:0]                  aligned_data;

  oen_packer_compactor u_compactor (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .body_data       (body_data),
    .body_store      (body_store),
    .body_expect     (body_expect),
    .body_free       (body_free),
    .layout_valid    (layout_valid),
    .layout_ready    (layout_ready),
    .layout_slot     (layout_slot),
    .layout_end      (layout_end),
    .layout_present  (layout_present),
    .layout_rotate   (layout_rotate),
    .layout_message  (layout_message),
    .layout_passes   (layout_passes),
    .layout_field_bytes (layout_field_bytes),
    .layout_template (layout_template),
    .layout_length   (layout_length),
    .record_ended    (entry_ended[layout_index]),
    .record_stored   (entry_stored[layout_index]),
    .record_dropped  (entry_dropped[layout_index]),
    .progress_active (progress_active),
    .progress_bytes  (progress_bytes),
    .finish          (finish),
    .finish_slots    (finish_slots),
    .ring_read       (ring_read),
    .ring_data       (ring_data)
  );

  // orders whose compaction is over, and the ring slots each one holds
  always_ff @(posedge clk) begin
    if (rst) begin
      compacted <= '0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (done_valid && done_index == QUEUE_BITS'(e)) begin
          compacted[e] <= 1'b0;
        end else if (finish && layout_index == QUEUE_BITS'(e)) begin
          compacted[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (finish && layout_index == QUEUE_BITS'(e)) begin
        compacted_slots[e] <= finish_slots;
      end
    end
  end

  oen_packer_aligner u_aligner (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .entry_valid         (entry_valid),
    .entry_order         (entry_order),
    .entry_sized         (entry_sized),
    .entry_released      (entry_released),
    .entry_dropped       (entry_dropped),
    .entry_strings_ready (entry_strings_ready),
    .entry_uses_set      (entry_uses_set),
    .release_now         (release_now),
    .release_now_index   (release_now_index),
    .head                (head),
    .head_length         (head_length),
    .head_field_end      (head_field_end),
    .head_mask           (head_mask),
    .head_string_length  (head_string_length),
    .head_string_offset  (head_string_offset),
    .compacted           (compacted),
    .compacted_slots     (compacted_slots),
    .progress_active     (progress_active),
    .progress_index      (layout_index),
    .progress_bytes      (progress_bytes),
    .ring_read           (ring_read),
    .ring_data           (ring_data),
    .capture_valid       (capture_valid),
    .capture_set         (capture_set),
    .capture_slot        (capture_slot),
    .capture_data        (capture_data),
    .pk_valid            (pk_valid),
    .pk_data             (aligned_data),
    .pk_keep             (pk_keep),
    .pk_last             (pk_last),
    .pk_ready            (pk_ready),
    .egress_queued       (egress_queued),
    .egress_backlog      (egress_backlog),
    .pointer             (aligner_pointer),
    .done_valid          (done_valid),
    .done_index          (done_index),
    .set_free            (set_free),
    .message_done        (message_done),
    .message_index       (message_index),
    .message_length      (message_length),
    .current_valid       (current_valid),
    .current_placed      (current_placed),
    .window_bytes        (window_bytes)
  );

  assign pk_data = aligned_data;
  assign compactor_busy = progress_active | layout_valid;
  assign compactor_index = layout_index;
  assign idle = ~progress_active & ~current_valid & (window_bytes == 7'd0);

endmodule
