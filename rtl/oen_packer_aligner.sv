module oen_packer_aligner
  import oen_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // record queue: flags of every entry
  input  logic [QUEUE_DEPTH-1:0]            entry_valid,
  input  logic [QUEUE_DEPTH-1:0]            entry_order,
  input  logic [QUEUE_DEPTH-1:0]            entry_sized,
  input  logic [QUEUE_DEPTH-1:0]            entry_released,
  input  logic [QUEUE_DEPTH-1:0]            entry_dropped,
  input  logic [QUEUE_DEPTH-1:0]            entry_strings_ready,
  input  logic [QUEUE_DEPTH-1:0]            entry_uses_set,
  input  logic                              release_now,
  input  logic [QUEUE_BITS-1:0]             release_now_index,

  // record queue: message layout of the entry at the head
  output logic [QUEUE_BITS-1:0]             head,
  input  logic [9:0]                        head_length,
  input  logic [8:0]                        head_field_end,
  input  logic [STRINGS-1:0]                head_mask,
  input  logic [STRINGS-1:0][5:0]           head_string_length,
  input  logic [STRINGS-1:0][8:0]           head_string_offset,

  // compaction state
  input  logic [QUEUE_DEPTH-1:0]            compacted,
  input  logic [QUEUE_DEPTH-1:0][3:0]       compacted_slots,
  input  logic                              progress_active,
  input  logic [QUEUE_BITS-1:0]             progress_index,
  input  logic [8:0]                        progress_bytes,
  output logic [RING_BITS:0]                ring_read,
  input  logic [31:0][7:0]                  ring_data,

  // string data from the pool
  input  logic                              capture_valid,
  input  logic                              capture_set,
  input  logic [1:0]                        capture_slot,
  input  logic [31:0][7:0]                  capture_data,

  // to the egress
  output logic                              pk_valid,
  output logic [31:0][7:0]                  pk_data,
  output logic [31:0]                       pk_keep,
  output logic                              pk_last,
  input  logic                              pk_ready,
  input  logic                              egress_queued,
  input  logic                              egress_backlog,

  // progress, for the record queue and the admission rule
  output logic [QUEUE_BITS-1:0]             pointer,
  output logic                              done_valid,
  output logic [QUEUE_BITS-1:0]             done_index,
  output logic [1:0]                        set_free,
  output logic                              message_done,
  output logic [QUEUE_BITS-1:0]             message_index,
  output logic [9:0]                        message_length,
  output logic                              current_valid,
  output logic [8:0]                        current_placed,
  output logic [6:0]                        window_bytes
);

  // the head entry, as seen in the cycle before
  logic [QUEUE_BITS-1:0]       head_seen;
  logic                        head_seen_sized;
  logic [9:0]                  head_seen_message;
  logic [8:0]                  head_seen_field_end;
  logic [STRINGS-1:0]          head_seen_mask;
  logic [STRINGS-1:0][8:0]     head_seen_offset;
  logic [STRINGS-1:0][5:0]     head_seen_length;
  logic                        head_seen_uses_set;

  // current message, independent of its position
  logic                        cur_valid;
  logic [QUEUE_BITS-1:0]       cur_index;
  logic [9:0]                  cur_length;
  logic [8:0]                  cur_field_end;
  logic [3:0]                  cur_slots;
  logic [STRINGS-1:0][8:0]     cur_offset;
  logic [STRINGS-1:0][8:0]     cur_end;
  logic [STRINGS-1:0]          cur_left;
  logic                        cur_uses_set;
  logic                        cur_set;
  logic                        cur_started;

  // current message, its place in the window
  logic                        geometry_ok;
  logic [4:0]                  cur_lane;
  logic [31:0]                 slot_first;
  logic [31:0]                 last_slot_valid;
  logic [STRINGS-1:0][4:0]     data_rotate;
  logic [STRINGS-1:0][1:0]     data_beat;
  logic [STRINGS-1:0][31:0]    data_first;
  logic [STRINGS-1:0][31:0]    data_second;
  logic [STRINGS-1:0][31:0]    length_lane;
  logic [STRINGS-1:0][1:0]     length_beat;
  logic [STRINGS-1:0][7:0]     length_value;

  // progress in the current message
  logic [3:0]                  step_slot;
  logic [1:0]                  step_beat;
  logic [8:0]                  step_placed;
  logic [8:0]                  step_slot_end;
  logic [8:0]                  slot_left;
  logic [STRINGS-1:0][8:0]     string_left;

  // next message position
  logic [4:0]                  next_lane;
  logic [1:0]                  next_beat;

  // window of three beats, a ring by stream beat number
  logic [2:0][31:0][7:0]       window;
  logic [6:0]                  fill;
  logic [1:0]                  out_beat;
  logic                        out_last;
  logic [5:0]                  out_count;
  logic [2:0]                  beat_last;
  logic [2:0][5:0]             beat_count;
  logic                        set_turn;

  // string sets
  logic [1:0][STRINGS-1:0][31:0][7:0] string_set;

  logic                        send;
  logic [6:0]                  room;
  logic                        ready_to_step;
  logic                        slot_pending;
  logic                        slot_ready;
  logic                        slot_fits;
  logic                        do_slot;
  logic                        do_slot_wanted;
  logic [STRINGS-1:0]          place_wanted;
  logic                        strings_allowed;
  logic [STRINGS-1:0]          place;
  logic                        step;
  logic [8:0]                  placed_next;
  logic [STRINGS-1:0]          left_next;
  logic                        final_step;
  logic                        next_continues;
  logic                        cont_ready;
  logic                        cont_placed;
  logic                        flush;
  logic [6:0]                  step_bytes;
  logic [4:0]                  cont_lane;
  logic [1:0]                  cont_beat;
  logic [4:0]                  flush_lane;
  logic [1:0]                  flush_beat;
  logic [1:0]                  last_beat_index;
  logic [5:0]                  last_beat_count;
  logic                        load;
  logic                        skip_head;
  logic                        skip_current;
  logic                        head_ready;
  logic                        fix_geometry;
  logic [31:0][7:0]            slot_rotated;
  logic [STRINGS-1:0][31:0][7:0] data_rotated;

  function automatic logic [1:0] beat_add(input logic [1:0] beat, input logic [5:0] count);
    logic [6:0] total;
    total = 7'(beat) + 7'(count);
    return 2'(total % 7'd3);
  endfunction

  // sending the oldest window beat
  assign send = pk_valid & pk_ready;
  assign pk_valid = fill >= 7'd32;
  // out_beat counts modulo 3, so its fourth code selects beat 0
  always_comb begin
    case (out_beat)
      2'd1: begin
        pk_data = window[1];
        out_last = beat_last[1];
        out_count = beat_count[1];
      end
      2'd2: begin
        pk_data = window[2];
        out_last = beat_last[2];
        out_count = beat_count[2];
      end
      default: begin
        pk_data = window[0];
        out_last = beat_last[0];
        out_count = beat_count[0];
      end
    endcase
  end

  assign pk_last = out_last;

  always_comb begin
    for (int q = 0; q < 32; q++) begin
      pk_keep[q] = ~out_last | (6'(q) < out_count);
    end
  end

  // a step may fill the beat that leaves in the same cycle
  assign room = 7'd96 - fill + (send ? 7'd32 : 7'd0);

  // the head entry becomes the current message once its layout is known
  assign head_ready = entry_valid[head] & entry_order[head] & entry_sized[head]
                    & (head_seen == head) & head_seen_sized;
  assign skip_head = entry_valid[head] & ~entry_order[head] & (~cur_valid | final_step);
  assign load = head_ready & (~cur_valid | (final_step & (flush | cont_placed))) & ~skip_current;

  // a dropped order is skipped once its slots and strings are settled
  assign skip_current = cur_valid & ~cur_started & entry_dropped[cur_index] & compacted[cur_index]
                      & (~cur_uses_set | entry_strings_ready[cur_index]);

  // steps of the current message
  assign ready_to_step = cur_valid & geometry_ok & entry_released[cur_index]
                       & (~cur_uses_set | entry_strings_ready[cur_index]);
  assign slot_pending = step_slot != cur_slots;
  assign slot_ready = compacted[cur_index]
                    | (progress_active & progress_index == cur_index & progress_bytes >= step_slot_end);
  assign slot_fits = slot_left <= 9'(room);
  assign do_slot_wanted = ready_to_step & slot_pending & slot_ready & slot_fits;
  assign strings_allowed = slot_pending ? (do_slot_wanted & (step_slot == cur_slots - 4'd1)) : ready_to_step;

  always_comb begin
    for (int k = 0; k < STRINGS; k++) begin
      place_wanted[k] = strings_allowed & cur_left[k] & (string_left[k] <= 9'(room));
    end
  end

  // The final step of a message waits while the next order is still being
  // received and two whole beats are ahead of the MAC, so that the burst can
  // go on without a flush and the egress does not starve meanwhile. Two
  // beats in the window will do, and so will one beat in the window and one
  // in the egress behind its output once the message has placed 32 bytes,
  // which keeps the beat of its first byte out of the wait. The second case
  // lets a beat left in the egress by a MAC pause drain, where a flush would
  // add a partial beat to each message and keep it there.
  logic step_wanted;
  logic final_wanted;
  logic hold_final;

  assign step_wanted = do_slot_wanted | (|place_wanted);
  assign final_wanted = step_wanted & ~(slot_pending & ~(do_slot_wanted & step_slot == cur_slots - 4'd1))
                      & ((cur_left & ~place_wanted) == '0);
  assign hold_final = final_wanted & ~next_continues & entry_valid[head] & entry_order[head]
                    & ~entry_dropped[head]
                    & ((fill >= 7'd64) | ((fill >= 7'd32) & egress_queued & (step_placed >= 9'd32)));
  assign do_slot = do_slot_wanted & ~hold_final;
  assign place = place_wanted & {STRINGS{~hold_final}};
  assign step = do_slot | (|place);

  always_comb begin
    placed_next = do_slot ? step_slot_end : step_placed;
    for (int k = 0; k < STRINGS; k++) begin
      if (place[k]) begin
        placed_next = cur_end[k];
      end
    end
    left_next = cur_left & ~place;
  end

  assign final_step = step & ~(slot_pending & ~(do_slot & step_slot == cur_slots - 4'd1)) & (left_next == '0);
  assign step_bytes = 7'(placed_next - step_placed);

  // The burst goes on when the next record is released by the cycle of the
  // final step, can be loaded in it and has its strings in, else the beat
  // holding the last byte leaves with tlast. A next message that could not
  // step at once would hold that beat, and with it the first byte of a
  // short message, past the latency limit.
  //
  // A final step that goes on before the next message's place is worked out
  // for the lane and beat where the current one ends (cont_placed) does not
  // load it. It is loaded in the next cycle with that place, and steps when
  // it would have after a load and a fix.
  //
  // A partial last beat is left open while the beats ahead of it keep the
  // MAC busy, and is closed with tlast once they do not. Closed then, it
  // still reaches the MAC in the edge after the beats ahead, and a next
  // message that becomes ready meanwhile goes on in it, so messages that
  // end behind a backlog add no partial beats to it.
  logic tail_wait;
  logic tail_open;
  logic tail_close;
  logic [1:0] tail_beat;
  logic [5:0] tail_count;

  assign cont_ready = head_ready
                    & (entry_released[head] | (release_now & release_now_index == head))
                    & (~entry_uses_set[head] | entry_strings_ready[head]);
  assign next_continues = cont_ready;
  assign tail_wait = (fill >= 7'd64) | ((fill >= 7'd32) & egress_queued) | egress_backlog;
  assign flush = final_step & ~next_continues & ~(tail_wait & (cont_lane != 5'd0));
  assign tail_close = tail_open & ~step & ~tail_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_open <= 1'b0;
    end else if (final_step) begin
      tail_open <= ~next_continues & ~flush;
    end else if (step || tail_close) begin
      tail_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (final_step) begin
      tail_beat <= last_beat_index;
      tail_count <= last_beat_count;
    end
  end

  // message end in the stream, as lane and window beat, kept from the load
  logic [4:0] end_lane;
  logic [1:0] end_beat;
  logic [10:0] fix_end;

  assign fix_end = 11'(next_lane) + 11'(cur_length);

  assign cont_lane = end_lane;
  assign cont_beat = end_beat;
  assign flush_lane = '0;
  assign flush_beat = (cont_lane == 5'd0) ? cont_beat : beat_add(cont_beat, 6'd1);
  assign last_beat_index = (cont_lane == 5'd0) ? beat_add(cont_beat, 6'd2) : cont_beat;
  assign last_beat_count = (cont_lane == 5'd0) ? 6'd32 : 6'(cont_lane);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_lane <= '0;
      next_beat <= '0;
    end else if (final_step) begin
      next_lane <= flush ? flush_lane : cont_lane;
      next_beat <= flush ? flush_beat : cont_beat;
    end else if (tail_close) begin
      next_lane <= '0;
      next_beat <= beat_add(tail_beat, 6'd1);
    end
  end

  // The geometry of a message loaded at a final step assumes the burst goes
  // on; after a flush it is worked out again from the rounded position in
  // the next cycle, before the message can be released.
  assign fix_geometry = cur_valid & ~geometry_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_started <= 1'b0;
      geometry_ok <= 1'b0;
      head <= '0;
      set_turn <= 1'b0;
    end else begin
      if (load) begin
        cur_valid <= 1'b1;
        cur_started <= 1'b0;
        geometry_ok <= ahead_same & ~tail_close
                     & (final_step ? ~flush & (ahead_lane_used == cont_lane) & (ahead_beat_used == cont_beat)
                                   : (ahead_lane_used == next_lane) & (ahead_beat_used == next_beat));
        head <= head + 1'b1;
      end else begin
        if (final_step || skip_current) begin
          cur_valid <= 1'b0;
        end
        if (step) begin
          cur_started <= 1'b1;
        end
        if (tail_close) begin
          geometry_ok <= 1'b0;
        end else if (fix_geometry) begin
          geometry_ok <= 1'b1;
        end
        if (skip_head) begin
          head <= head + 1'b1;
        end
      end
      if ((final_step || skip_current) && cur_uses_set) begin
        set_turn <= ~set_turn;
      end
    end
  end

  // layout of the loaded message, and its progress
  logic load_clk;

  oen_clock_gate u_load_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    cur_index <= head;
    cur_length <= head_seen_message;
    cur_field_end <= head_seen_field_end;
    cur_slots <= 4'((head_seen_field_end + 9'd31) >> 5);
    cur_uses_set <= head_seen_uses_set;
    cur_set <= (final_step && cur_uses_set) ? ~set_turn : set_turn;
    for (int k = 0; k < STRINGS; k++) begin
      cur_offset[k] <= head_seen_offset[k];
      cur_end[k] <= head_seen_offset[k] + 9'd1 + 9'(head_seen_length[k]);
      length_value[k] <= 8'(head_seen_length[k]);
    end
  end

  // reset so that the window fill, which adds this count's change in every cycle, starts known in four-state simulation
  always_ff @(posedge clk) begin
    if (rst || load) begin
      step_placed <= '0;
    end else if (step) begin
      step_placed <= placed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cur_left <= head_seen_mask;
      step_slot <= '0;
      step_slot_end <= (head_seen_field_end < 9'd32) ? head_seen_field_end : 9'd32;
      slot_left <= (head_seen_field_end < 9'd32) ? head_seen_field_end : 9'd32;
      for (int k = 0; k < STRINGS; k++) begin
        string_left[k] <= head_seen_offset[k] + 9'd1 + 9'(head_seen_length[k]);
      end
    end else if (step) begin
      cur_left <= left_next;
      if (do_slot) begin
        step_slot <= step_slot + 1'b1;
        step_slot_end <= (step_slot_end + 9'd32 < cur_field_end) ? step_slot_end + 9'd32 : cur_field_end;
        slot_left <= ((step_slot_end + 9'd32 < cur_field_end) ? step_slot_end + 9'd32 : cur_field_end) - step_slot_end;
      end
      for (int k = 0; k < STRINGS; k++) begin
        string_left[k] <= cur_end[k] - placed_next;
      end
    end
  end

  // Place of a message in the window, from its first lane and beat. The
  // next message's place is worked out every cycle from the end of the
  // current one, so that a load only copies it; after a flush, or when the
  // position it assumed has moved, it is worked out again in the next cycle.
  typedef struct packed {
    logic [31:0]              slot_first;
    logic [31:0]              last_slot_valid;
    logic [STRINGS-1:0][1:0]  length_beat;
    logic [STRINGS-1:0][1:0]  data_beat;
    logic [STRINGS-1:0][4:0]  data_rotate;
    logic [STRINGS-1:0][31:0] length_lane;
    logic [STRINGS-1:0][31:0] data_first;
    logic [STRINGS-1:0][31:0] data_second;
  } place_t;

  function automatic place_t place_of(input logic [4:0] lane, input logic [1:0] beat, input logic [4:0] field_end,
                                      input logic [STRINGS-1:0][8:0] offset,
                                      input logic [STRINGS-1:0][5:0] length);
    place_t result;
    for (int q = 0; q < 32; q++) begin
      logic [4:0] from_lane;
      from_lane = 5'(q) - lane;
      result.slot_first[q] = 5'(q) >= lane;
      result.last_slot_valid[q] = (field_end == 5'd0) || (from_lane < field_end);
    end
    for (int k = 0; k < STRINGS; k++) begin
      logic [5:0] lane_sum;
      logic [5:0] data_sum;
      lane_sum = 6'(lane) + 6'(offset[k][4:0]);
      data_sum = 6'(lane_sum[4:0]) + 6'd1;
      result.length_beat[k] = beat_add(beat, 6'(offset[k][8:5]) + 6'(lane_sum[5]));
      result.data_beat[k] = beat_add(beat, 6'(offset[k][8:5]) + 6'(lane_sum[5]) + 6'(data_sum[5]));
      result.data_rotate[k] = data_sum[4:0];
      for (int q = 0; q < 32; q++) begin
        logic [4:0] index;
        index = 5'(q) - data_sum[4:0];
        result.length_lane[k][q] = 5'(q) == lane_sum[4:0];
        result.data_first[k][q] = (6'(index) < length[k]) & (5'(q) >= data_sum[4:0]);
        result.data_second[k][q] = (6'(index) < length[k]) & (5'(q) < data_sum[4:0]);
      end
    end
    return result;
  endfunction

  place_t                      place_now;
  place_t                      place_ahead;
  place_t                      place_fixed;
  logic [4:0]                  ahead_lane;
  logic [1:0]                  ahead_beat;
  logic [4:0]                  ahead_end_lane;
  logic [1:0]                  ahead_end_beat;
  logic [4:0]                  ahead_lane_used;
  logic [1:0]                  ahead_beat_used;
  logic [QUEUE_BITS-1:0]       ahead_index_used;
  logic                        ahead_sized_used;
  logic                        ahead_same;
  logic [STRINGS-1:0][5:0]     cur_length_six;

  assign ahead_lane = cur_valid ? cont_lane : next_lane;
  assign ahead_beat = cur_valid ? cont_beat : next_beat;

  always_ff @(posedge clk) begin
    head_seen <= head;
    head_seen_sized <= entry_sized[head];
    head_seen_message <= head_length;
    head_seen_field_end <= head_field_end;
    head_seen_mask <= head_mask;
    head_seen_offset <= head_string_offset;
    head_seen_length <= head_string_length;
    head_seen_uses_set <= entry_uses_set[head];
  end

  always_ff @(posedge clk) begin
    place_ahead <= place_of(ahead_lane, ahead_beat, head_seen_field_end[4:0], head_seen_offset, head_seen_length);
    ahead_lane_used <= ahead_lane;
    ahead_beat_used <= ahead_beat;
    ahead_end_lane <= 5'(11'(ahead_lane) + 11'(head_seen_message));
    ahead_end_beat <= beat_add(ahead_beat, 6'((11'(ahead_lane) + 11'(head_seen_message)) >> 5));
    ahead_index_used <= head_seen;
    ahead_sized_used <= head_seen_sized;
  end

  always_comb begin
    for (int k = 0; k < STRINGS; k++) begin
      cur_length_six[k] = 6'(length_value[k]);
    end
  end

  assign place_fixed = place_of(next_lane, next_beat, cur_field_end[4:0], cur_offset, cur_length_six);
  assign ahead_same = (ahead_index_used == head) & ahead_sized_used;
  assign cont_placed = ahead_same & (ahead_lane_used == cont_lane) & (ahead_beat_used == cont_beat);

  // A load and a fix never meet: a message whose geometry is being fixed
  // takes no step, so it has no final step either.
  logic place_clk;

  oen_clock_gate u_place_gate (
    .clk     (clk),
    .enable  (load | fix_geometry),
    .scan_en (scan_en),
    .gclk    (place_clk)
  );

  always_ff @(posedge place_clk) begin
    if (fix_geometry) begin
      place_now <= place_fixed;
      cur_lane <= next_lane;
      end_lane <= fix_end[4:0];
      end_beat <= beat_add(next_beat, fix_end[10:5]);
    end else begin
      place_now <= place_ahead;
      cur_lane <= ahead_lane_used;
      end_lane <= ahead_end_lane;
      end_beat <= ahead_end_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      step_beat <= ahead_beat_used;
    end else if (fix_geometry) begin
      step_beat <= next_beat;
    end else if (do_slot) begin
      step_beat <= beat_add(step_beat, 6'd1);
    end
  end

  assign slot_first = place_now.slot_first;
  assign last_slot_valid = place_now.last_slot_valid;
  assign length_beat = place_now.length_beat;
  assign data_beat = place_now.data_beat;
  assign data_rotate = place_now.data_rotate;
  assign length_lane = place_now.length_lane;
  assign data_first = place_now.data_first;
  assign data_second = place_now.data_second;

  // data path of a step
  oen_packer_rotate #(.ELEMENT(8)) u_slot_rotate (
    .in     (ring_data),
    .amount (cur_lane),
    .out    (slot_rotated)
  );

  for (genvar k = 0; k < STRINGS; k++) begin : g_string_rotate
    oen_packer_rotate #(.ELEMENT(8)) u_rotate (
      .in     (string_set[cur_set][k]),
      .amount (data_rotate[k]),
      .out    (data_rotated[k])
    );
  end

  for (genvar w = 0; w < 3; w++) begin : g_window
    logic [31:0]      enable;
    logic [31:0][7:0] value;

    always_comb begin
      logic slot_here;
      logic slot_next;
      logic [31:0] slot_valid;
      slot_here = do_slot & (step_beat == 2'(w));
      slot_next = do_slot & (beat_add(step_beat, 6'd1) == 2'(w));
      slot_valid = (step_slot == cur_slots - 4'd1) ? last_slot_valid : '1;
      for (int q = 0; q < 32; q++) begin
        enable[q] = slot_valid[q] & ((slot_here & slot_first[q]) | (slot_next & ~slot_first[q]));
        value[q] = (slot_valid[q] & ((slot_here & slot_first[q]) | (slot_next & ~slot_first[q])))
                 ? slot_rotated[q] : 8'd0;
      end
      for (int k = 0; k < STRINGS; k++) begin
        logic data_here;
        logic data_next;
        logic length_here;
        data_here = place[k] & (data_beat[k] == 2'(w));
        data_next = place[k] & (beat_add(data_beat[k], 6'd1) == 2'(w));
        length_here = place[k] & (length_beat[k] == 2'(w));
        for (int q = 0; q < 32; q++) begin
          if ((data_here & data_first[k][q]) | (data_next & data_second[k][q])) begin
            enable[q] = 1'b1;
            value[q] = value[q] | data_rotated[k][q];
          end
          if (length_here & length_lane[k][q]) begin
            enable[q] = 1'b1;
            value[q] = value[q] | length_value[k];
          end
        end
      end
    end

    // the window loads in most cycles, so its beats are not clock gated
    logic [31:0][7:0] beat;

    always_ff @(posedge clk) begin
      for (int q = 0; q < 32; q++) begin
        if (enable[q]) begin
          beat[q] <= value[q];
        end
      end
    end

    assign window[w] = beat;
  end

  // window fill, sends and flushed beats
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      out_beat <= '0;
      beat_last <= '0;
    end else begin
      if (flush || tail_close) begin
        // the partial beat counts as full once it is closed
        fill <= 7'(((9'(fill) + 9'(step_bytes) + 9'd31) & ~9'd31) - (send ? 9'd32 : 9'd0));
      end else begin
        fill <= fill + step_bytes - (send ? 7'd32 : 7'd0);
      end
      if (send) begin
        out_beat <= beat_add(out_beat, 6'd1);
        beat_last[out_beat] <= 1'b0;
      end
      if (flush) begin
        beat_last[last_beat_index] <= 1'b1;
      end
      if (tail_close) begin
        beat_last[tail_beat] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      beat_count[last_beat_index] <= last_beat_count;
    end
    if (tail_close) begin
      beat_count[tail_beat] <= tail_count;
    end
  end

  // string sets, loaded from the pool
  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar k = 0; k < STRINGS; k++) begin : g_string
      logic capture_clk;

      oen_clock_gate u_gate (
        .clk     (clk),
        .enable  (capture_valid & (capture_set == s[0]) & (capture_slot == 2'(k))),
        .scan_en (scan_en),
        .gclk    (capture_clk)
      );

      logic [31:0][7:0] data;

      always_ff @(posedge capture_clk) begin
        data <= capture_data;
      end

      assign string_set[s][k] = data;
    end
  end

  // progress
  // entries before the pointer are done with
  assign pointer = cur_valid ? cur_index : head;
  // the end of a message is reported one edge late, to keep it off the
  // admission sums
  always_ff @(posedge clk) begin
    if (rst) begin
      message_done <= 1'b0;
    end else begin
      message_done <= final_step;
    end
  end

  always_ff @(posedge clk) begin
    if (final_step) begin
      message_index <= cur_index;
      message_length <= cur_length;
    end
  end
  assign done_valid = final_step | skip_current;
  assign done_index = cur_index;
  assign set_free = ((final_step | skip_current) & cur_uses_set) ? (cur_set ? 2'b10 : 2'b01) : 2'b00;
  assign current_valid = cur_valid;
  assign current_placed = step_placed;
  assign window_bytes = fill;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_read <= '0;
    end else if (skip_current) begin
      ring_read <= ring_read + (RING_BITS + 1)'(compacted_slots[cur_index]);
    end else if (do_slot) begin
      ring_read <= ring_read + 1'b1;
    end
  end

endmodule
