module oen_ingress
  import oen_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              hold,

  // ingress stream
  input  logic [31:0][7:0]                  s_axis_tdata,
  input  logic [31:0]                       s_axis_tkeep,
  input  logic                              s_axis_tlast,
  input  logic                              s_axis_tvalid,
  output logic                              s_axis_tready,

  // body beats to the packer, which stores them from the stream input
  output logic                              body_store,
  output logic                              body_expect,
  input  logic [BODY_BITS:0]                body_free,

  // template reads
  output logic                              template_valid,
  output logic                              template_pending,
  input  logic                              template_accept,
  input  logic                              template_wait,
  output logic [7:0]                        template_number,
  output logic [QUEUE_BITS-1:0]             template_index,
  output logic [FIELDS-1:0]                 template_bitmap,
  output logic [7:0]                        template_string_bytes,

  // record results from the offset engine
  input  logic                              result_valid,
  input  logic [QUEUE_BITS-1:0]             result_index,
  input  logic                              result_field_error,
  input  logic [3:0]                        result_beats,
  input  logic [4:0]                        result_remainder,
  input  logic [8:0]                        result_field_bytes,
  input  logic [9:0]                        result_length,

  // string pool operations; read data is captured by the packer one edge later
  output logic                              pool_valid,
  output logic                              pool_write,
  output logic [7:0]                        pool_index,
  output logic [31:0][7:0]                  pool_data,
  output logic                              capture_valid,
  output logic                              capture_set,
  output logic [1:0]                        capture_slot,

  // record queue, as seen by the packer
  output logic [QUEUE_DEPTH-1:0]            entry_valid,
  output logic [QUEUE_DEPTH-1:0]            entry_order,
  output logic [QUEUE_DEPTH-1:0]            entry_sized,
  output logic [QUEUE_DEPTH-1:0]            entry_ended,
  output logic [QUEUE_DEPTH-1:0][3:0]       entry_stored,
  output logic [QUEUE_DEPTH-1:0]            entry_released,
  output logic [QUEUE_DEPTH-1:0]            entry_dropped,
  output logic [QUEUE_DEPTH-1:0]            entry_strings_ready,
  output logic [QUEUE_DEPTH-1:0]            entry_uses_set,
  output logic                              release_now,
  output logic [QUEUE_BITS-1:0]             release_now_index,
  input  logic [QUEUE_BITS-1:0]             head,
  output logic [9:0]                        head_length,
  output logic [8:0]                        head_field_end,
  output logic [STRINGS-1:0]                head_mask,
  output logic [STRINGS-1:0][5:0]           head_string_length,
  output logic [STRINGS-1:0][8:0]           head_string_offset,

  // packer progress
  input  logic [QUEUE_BITS-1:0]             aligner_pointer,
  input  logic                              compactor_busy,
  input  logic [QUEUE_BITS-1:0]             compactor_index,
  input  logic [1:0]                        set_free,
  input  logic                              message_done,
  input  logic [QUEUE_BITS-1:0]             message_index,
  input  logic [9:0]                        message_length,
  input  logic                              current_valid,
  input  logic [8:0]                        current_placed,
  input  logic [6:0]                        window_bytes,
  input  logic [8:0]                        egress_level,
  input  logic                              egress_drain,
  input  logic                              m_axis_tready,

  // events
  output logic                              ev_record,
  output logic                              ev_load,
  output logic [4:0]                        ev_drop,
  output logic [7:0]                        ev_drop_id,
  output logic                              idle
);

  localparam logic [31:0] FULL_KEEP = '1;

  // input register
  logic                        in_valid;
  logic                        in_header;
  logic                        in_load_data;
  logic [31:0][7:0]            in_data;
  logic [31:0]                 in_keep;
  logic                        in_last;

  // framing of the stream
  logic                        accept;
  logic                        expect_header;
  logic                        beat_order;
  logic                        beat_load;
  logic [3:0]                  beat_count;

  // record being received
  logic [QUEUE_BITS-1:0]       open_index;
  logic                        open_order;
  logic                        open_load;
  logic                        open_keep_ok;
  logic [3:0]                  open_count;
  logic [9:0]                  open_fixed_bytes;
  logic [8:0]                  open_field_bound;
  logic [1:0]                  open_string_steps;

  // record queue
  logic [QUEUE_BITS:0]         alloc;
  logic [QUEUE_BITS:0]         retire;
  logic [QUEUE_BITS-1:0]       template_pointer;
  logic [QUEUE_BITS-1:0]       check_pointer;
  logic [QUEUE_BITS:0]         string_pointer;
  logic [QUEUE_BITS-1:0]       string_entry;

  logic [QUEUE_DEPTH-1:0]      e_load;
  logic [QUEUE_DEPTH-1:0][7:0] e_id;
  logic [QUEUE_DEPTH-1:0][FIELDS-1:0] e_bitmap;
  logic [QUEUE_DEPTH-1:0][STRINGS-1:0] e_mask;
  logic [QUEUE_DEPTH-1:0][STRINGS-1:0][7:0] e_string_index;
  logic [QUEUE_DEPTH-1:0][STRINGS-1:0][5:0] e_string_length;
  logic [QUEUE_DEPTH-1:0]      e_string_error;
  logic [QUEUE_DEPTH-1:0][7:0] e_string_bytes;
  logic [QUEUE_DEPTH-1:0][STRINGS-1:0][7:0] e_string_start;
  logic [QUEUE_DEPTH-1:0]      e_template_done;
  logic [QUEUE_DEPTH-1:0][3:0] e_beats;
  logic [QUEUE_DEPTH-1:0]      e_keep_ok;
  logic [QUEUE_DEPTH-1:0][5:0] e_last_count;
  logic [QUEUE_DEPTH-1:0]      e_last_low;
  logic [QUEUE_DEPTH-1:0]      e_field_error;
  logic [QUEUE_DEPTH-1:0][3:0] e_body_beats;
  logic [QUEUE_DEPTH-1:0][4:0] e_remainder;
  logic [QUEUE_DEPTH-1:0][8:0] e_field_end;
  logic [QUEUE_DEPTH-1:0][9:0] e_length;
  logic [QUEUE_DEPTH-1:0]      e_padded;
  logic                        result_padded;
  logic [9:0]                  result_cost;
  logic [9:0]                  h_fixed_bytes;
  logic [QUEUE_DEPTH-1:0][9:0] e_bytes;

  // stream handshake
  assign accept = s_axis_tvalid & s_axis_tready;

  // Context of the next beat, kept from the stream input itself so that
  // the body store strobe needs no decode of the input register.
  always_ff @(posedge clk) begin
    if (rst) begin
      expect_header <= 1'b1;
      beat_order <= 1'b0;
      beat_load <= 1'b0;
      beat_count <= '0;
    end else if (accept) begin
      expect_header <= s_axis_tlast;
      if (expect_header) begin
        beat_order <= s_axis_tdata[0] == KIND_ORDER;
        beat_load <= s_axis_tdata[0] == KIND_LOAD;
        beat_count <= 4'd1;
      end else if (beat_count != 4'hF) begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  assign body_expect = ~expect_header & beat_order & (beat_count <= 4'(BODY_BEATS));
  assign body_store = accept & body_expect;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data <= s_axis_tdata;
      in_keep <= s_axis_tkeep;
      in_last <= s_axis_tlast;
      in_header <= expect_header;
      in_load_data <= ~expect_header & beat_load & (beat_count == 4'd1);
    end
  end

  // header fields of the beat in the input register
  logic [7:0]                  h_kind;
  logic [STRINGS-1:0]          h_mask;
  logic [STRINGS-1:0][7:0]     h_length_byte;
  logic                        h_order;
  logic                        h_load;
  logic                        h_string_error;
  logic [7:0]                  h_string_bytes;
  logic [5:0]                  h_present_count;
  logic [8:0]                  h_field_bound;
  logic [STRINGS-1:0]          h_need;
  logic                        h_uses_set;
  logic [2:0]                  h_reads;
  logic [1:0]                  h_string_steps;
  logic [STRINGS-1:0][7:0]     h_string_start;

  // the aligner places about two strings a step after the last slot
  function automatic logic [1:0] string_steps(input logic [STRINGS-1:0] mask);
    case (mask)
      4'b0000: return 2'd0;
      4'b0001, 4'b0010, 4'b0100, 4'b1000,
      4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  // A message of fewer than three aligner steps that flushes loses the rest
  // of its last beat, and short messages flush in runs. The admission counts
  // such a message 31 bytes longer.
  function automatic logic [9:0] flush_pad(input logic [5:0] steps);
    return (steps < 6'd3) ? 10'd31 : 10'd0;
  endfunction

  function automatic logic [9:0] padded_length(input logic [9:0] length, input logic padded);
    return length + (padded ? 10'd31 : 10'd0);
  endfunction

  always_comb begin
    h_kind = in_data[0];
    h_order = h_kind == KIND_ORDER;
    h_load = h_kind == KIND_LOAD;
    h_mask = in_data[6][3:0];
    h_string_error = 1'b0;
    h_string_bytes = '0;
    h_need = '0;
    h_reads = '0;
    for (int k = 0; k < STRINGS; k++) begin
      h_length_byte[k] = in_data[9 + 2 * k];
      h_string_start[k] = h_string_bytes;
      if (h_mask[k]) begin
        h_string_error = h_string_error | (h_length_byte[k] > 8'(STRING_BYTES));
        h_string_bytes = h_string_bytes + 8'd1 + 8'(h_length_byte[k][5:0]);
        h_need[k] = h_length_byte[k] != 8'd0;
      end
    end
    h_uses_set = h_order & ~h_string_error & (h_need != '0);
    h_string_steps = string_steps(h_mask);
    for (int k = 0; k < STRINGS; k++) begin
      h_reads = h_reads + 3'(h_uses_set & h_need[k]);
    end
    h_present_count = '0;
    for (int i = 0; i < FIELDS; i++) begin
      h_present_count = h_present_count + 6'(in_data[2 + i / 8][i % 8]);
    end
    h_field_bound = (h_present_count >= 6'd32) ? 9'd256 : 9'(h_present_count) * 9'd8;
  end

  // the record of the beat in the input register
  logic                        allocate;
  logic [QUEUE_BITS-1:0]       beat_index;
  logic [3:0]                  beat_total;
  logic                        beat_keep_before;
  logic                        ending;
  logic                        ending_order;
  logic [5:0]                  keep_count;
  logic                        keep_low;

  logic [QUEUE_BITS-1:0]       stored_index;

  assign allocate = in_valid & in_header;
  // the beat on the input belongs to the record of the input register
  assign stored_index = in_valid ? beat_index : open_index;
  assign beat_index = in_header ? alloc[QUEUE_BITS-1:0] : open_index;
  assign beat_total = in_header ? 4'd1 : ((open_count == 4'hF) ? 4'hF : open_count + 1'b1);
  assign beat_keep_before = in_header | open_keep_ok;
  assign ending = in_valid & in_last;
  assign ending_order = ending & (in_header ? h_order : open_order);

  always_comb begin
    keep_count = '0;
    for (int q = 0; q < 32; q++) begin
      keep_count = keep_count + 6'(in_keep[q]);
    end
    keep_low = ((in_keep & (in_keep + 32'd1)) == 32'd0);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      open_index <= beat_index;
      open_count <= beat_total;
      open_keep_ok <= beat_keep_before & (in_keep == FULL_KEEP);
      if (in_header) begin
        open_order <= h_order;
        open_load <= h_load;
        open_fixed_bytes <= h_fixed_bytes;
        open_field_bound <= h_field_bound;
        open_string_steps <= h_string_steps;
      end
    end
  end

  // record queue pointers
  logic [QUEUE_DEPTH-1:0]      e_valid;
  logic                        retire_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      e_valid <= '0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (allocate && alloc[QUEUE_BITS-1:0] == QUEUE_BITS'(e)) begin
          e_valid[e] <= 1'b1;
        end else if (retire_head && retire[QUEUE_BITS-1:0] == QUEUE_BITS'(e)) begin
          e_valid[e] <= 1'b0;
        end
      end
    end
  end

  assign entry_valid = e_valid;

  // template reads, in queue order; the newest header is read straight from
  // the input register when nothing older waits
  logic                        template_backlog;
  logic                        template_skip;

  assign template_backlog = template_pointer != alloc[QUEUE_BITS-1:0];
  // a header in the input register or the queue still has its template to read
  assign template_pending = template_backlog | template_valid;
  assign template_skip = template_backlog & (~entry_order[template_pointer] | e_template_done[template_pointer]);

  always_comb begin
    if (template_backlog) begin
      template_valid = entry_order[template_pointer] & ~e_template_done[template_pointer];
      template_number = e_id[template_pointer];
      template_index = template_pointer;
      template_bitmap = e_bitmap[template_pointer];
      template_string_bytes = e_string_bytes[template_pointer];
    end else begin
      template_valid = allocate & h_order;
      template_number = in_data[1];
      template_index = alloc[QUEUE_BITS-1:0];
      template_bitmap = {in_data[5], in_data[4], in_data[3], in_data[2]};
      template_string_bytes = h_string_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      template_pointer <= '0;
    end else if (template_backlog) begin
      if (template_skip || (template_valid && template_accept)) begin
        template_pointer <= template_pointer + 1'b1;
      end
    end else if (allocate && (!h_order || template_accept)) begin
      template_pointer <= template_pointer + 1'b1;
    end
  end

  // Record checks, in queue order. A record whose last beat is in the input
  // register while it is next to check is decided in that cycle, from a copy
  // of its checks taken when its layout arrived, so that the packer sees the
  // release at once; a record that ended earlier is decided from the queue.
  logic                        open_sized;
  logic [3:0]                  open_frame;
  logic [3:0]                  open_frame_less;
  logic [31:0]                 open_keep;
  logic                        open_field_error;
  logic                        open_string_error;
  logic                        live;
  logic                        live_order;
  logic                        live_load;
  logic                        live_ready;
  logic [4:0]                  live_cause;
  logic                        stored;
  logic                        stored_ready;
  logic [4:0]                  stored_cause;
  logic                        stored_last_ok;
  logic                        stored_partial;
  logic                        check_ready;
  logic                        check_release;
  logic                        check_drop;
  logic                        check_live;
  logic                        check_order;
  logic [4:0]                  check_cause;
  logic [QUEUE_BITS-1:0]       result_open;

  // the layout of the open record, kept for its last beat
  assign result_open = in_valid ? beat_index : open_index;

  always_ff @(posedge clk) begin
    if (allocate) begin
      open_sized <= ~h_order;
      open_frame <= h_load ? 4'd2 : 4'd1;
      open_frame_less <= h_load ? 4'd1 : 4'd0;
      open_keep <= '1;
      open_field_error <= 1'b0;
      open_string_error <= h_order & h_string_error;
    end
    if (result_valid && result_index == result_open && !(allocate && result_index == alloc[QUEUE_BITS-1:0])) begin
      open_sized <= 1'b1;
      open_frame <= (result_beats >= 4'(BODY_BEATS + 1)) ? 4'hF : result_beats + 4'd1;
      open_frame_less <= (result_beats >= 4'(BODY_BEATS + 1)) ? 4'hE : result_beats;
      for (int q = 0; q < 32; q++) begin
        open_keep[q] <= (result_beats == 4'd0) || (result_remainder == 5'd0) || (5'(q) < result_remainder);
      end
      open_field_error <= result_field_error;
    end
  end

  // the record ending in the input register
  assign live = ending & (in_header ? (alloc[QUEUE_BITS-1:0] == check_pointer) & ~e_valid[check_pointer]
                                    : (open_index == check_pointer) & e_valid[check_pointer]);
  assign live_order = in_header ? h_order : open_order;
  assign live_load = in_header ? h_load : open_load;
  assign live_ready = live & (~live_order | (open_sized & ~in_header));

  always_comb begin
    live_cause = '0;
    if (!live_order && !live_load) begin
      live_cause[CAUSE_KIND] = 1'b1;
    end else if (in_header ? (open_frame_now != 4'd1) : (open_count != open_frame_less)) begin
      live_cause[CAUSE_FRAME] = 1'b1;
    end else if (!beat_keep_before || (in_keep != open_keep_now)) begin
      live_cause[CAUSE_KEEP] = 1'b1;
    end else if (live_order && open_field_error) begin
      live_cause[CAUSE_FIELD] = 1'b1;
    end else if (live_order && (in_header ? h_string_error : open_string_error)) begin
      live_cause[CAUSE_STRING] = 1'b1;
    end
  end

  // a header with tlast is checked from the input register alone
  logic [3:0]  open_frame_now;
  logic [31:0] open_keep_now;

  assign open_frame_now = in_header ? (h_load ? 4'd2 : 4'd1) : open_frame;
  assign open_keep_now = in_header ? '1 : open_keep;

  // a record that ended before its layout arrived, or behind another
  assign stored = e_valid[check_pointer] & e_ended[check_pointer]
                & ~e_released[check_pointer] & ~e_dropped[check_pointer];
  assign stored_ready = stored & (~entry_order[check_pointer] | e_sized[check_pointer]);
  assign stored_partial = ~e_load[check_pointer] & (e_body_beats[check_pointer] != 4'd0)
                        & (e_remainder[check_pointer] != 5'd0);
  assign stored_last_ok = stored_partial
                        ? (e_last_low[check_pointer] & (e_last_count[check_pointer] == 6'(e_remainder[check_pointer])))
                        : (e_last_count[check_pointer] == 6'd32);

  always_comb begin
    stored_cause = '0;
    if (!entry_order[check_pointer] && !e_load[check_pointer]) begin
      stored_cause[CAUSE_KIND] = 1'b1;
    end else if (e_load[check_pointer] ? (e_beats[check_pointer] != 4'd2)
                                       : (e_beats[check_pointer] > 4'(RECORD_BEATS)
                                          || e_beats[check_pointer] != e_body_beats[check_pointer] + 4'd1)) begin
      stored_cause[CAUSE_FRAME] = 1'b1;
    end else if (!e_keep_ok[check_pointer] || !stored_last_ok) begin
      stored_cause[CAUSE_KEEP] = 1'b1;
    end else if (entry_order[check_pointer] && e_field_error[check_pointer]) begin
      stored_cause[CAUSE_FIELD] = 1'b1;
    end else if (entry_order[check_pointer] && e_string_error[check_pointer]) begin
      stored_cause[CAUSE_STRING] = 1'b1;
    end
  end

  assign check_live = live_ready;
  assign check_ready = live_ready | stored_ready;
  assign check_cause = live_ready ? live_cause : stored_cause;
  assign check_order = live_ready ? live_order : entry_order[check_pointer];
  assign check_release = check_ready & (check_cause == '0);
  assign check_drop = check_ready & (check_cause != '0);
  assign release_now = live_ready & (live_cause == '0) & live_order;
  assign release_now_index = check_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_pointer <= '0;
      ev_record <= 1'b0;
      ev_drop <= '0;
    end else begin
      ev_record <= check_release & check_order;
      ev_drop <= check_drop ? check_cause : 5'd0;
      if (check_ready) begin
        check_pointer <= check_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_drop) begin
      ev_drop_id <= (check_live && in_header) ? in_data[1] : e_id[check_pointer];
    end
  end

  // string pool: reads of orders and writes of loads, in queue order
  logic [1:0]                  set_busy;
  logic                        set_turn;
  logic [STRINGS-1:0]          string_left;
  logic                        string_active;
  logic                        load_busy;
  logic [31:0][7:0]            load_data;
  logic                        string_here;
  logic [STRINGS-1:0]          string_need;
  logic [STRINGS-1:0]          string_pick;
  logic [1:0]                  string_slot;
  logic                        string_read;
  logic                        string_write;
  logic                        string_skip;
  logic                        string_last;
  logic                        ready_pending;
  logic [QUEUE_BITS-1:0]       ready_index;

  // The pool pointer counts laps like alloc and stops there. With eight
  // entries queued and every one of them done, its low bits name the oldest
  // entry again, which is still valid until it retires.
  assign string_entry = string_pointer[QUEUE_BITS-1:0];
  assign string_here = string_pointer != alloc;

  always_comb begin
    string_need = '0;
    for (int k = 0; k < STRINGS; k++) begin
      string_need[k] = e_mask[string_entry][k] & (e_string_length[string_entry][k] != 6'd0);
    end
  end

  always_comb begin
    string_pick = '0;
    string_slot = '0;
    for (int k = STRINGS - 1; k >= 0; k--) begin
      if ((string_active ? string_left[k] : string_need[k])) begin
        string_pick = '0;
        string_pick[k] = 1'b1;
        string_slot = 2'(k);
      end
    end
  end

  assign string_read = string_here & entry_order[string_entry] & entry_uses_set[string_entry]
                     & (string_active | ~set_busy[set_turn]);
  assign string_last = string_read & ((string_active ? string_left : string_need) == string_pick);
  assign string_write = string_here & e_load[string_entry] & entry_released[string_entry] & load_busy;
  assign string_skip = string_here & ~string_read & ~string_write
                     & ((entry_order[string_entry] & ~entry_uses_set[string_entry])
                        | (~entry_order[string_entry] & ~e_load[string_entry])
                        | (e_load[string_entry] & entry_dropped[string_entry]));

  // the operation is registered before it reaches the pool macros, which
  // stand at the far edge; its read data is captured two edges later
  logic       capture_next;
  logic       capture_next_set;
  logic [1:0] capture_next_slot;
  logic       ready_next_pending;
  logic [QUEUE_BITS-1:0] ready_next_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_valid <= 1'b0;
      pool_write <= 1'b0;
    end else begin
      pool_valid <= string_read | string_write;
      pool_write <= string_write;
    end
  end

  always_ff @(posedge clk) begin
    if (string_read || string_write) begin
      pool_index <= string_write ? e_id[string_entry] : e_string_index[string_entry][string_slot];
    end
    if (string_write) begin
      pool_data <= load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      string_pointer <= '0;
      string_active <= 1'b0;
      set_busy <= '0;
      set_turn <= 1'b0;
      capture_next <= 1'b0;
      capture_valid <= 1'b0;
      ready_next_pending <= 1'b0;
      ready_pending <= 1'b0;
      ev_load <= 1'b0;
    end else begin
      capture_next <= string_read;
      capture_valid <= capture_next;
      ev_load <= string_write;
      ready_next_pending <= string_last;
      ready_pending <= ready_next_pending;
      set_busy <= set_busy & ~set_free;
      if (string_read) begin
        set_busy[set_turn] <= 1'b1;
        string_active <= ~string_last;
        string_left <= (string_active ? string_left : string_need) & ~string_pick;
      end
      if (string_last) begin
        set_turn <= ~set_turn;
      end
      if (string_last || string_write || string_skip) begin
        string_pointer <= string_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (string_read) begin
      capture_next_set <= set_turn;
      capture_next_slot <= string_slot;
    end
    capture_set <= capture_next_set;
    capture_slot <= capture_next_slot;
    if (string_last) begin
      ready_next_index <= string_entry;
    end
    ready_index <= ready_next_index;
  end

  // Load data waits in one register for its turn. A dropped load frees the
  // register only if its data beat came. A header alone never filled it, and
  // the register may already hold the data of the load behind.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_busy <= 1'b0;
    end else if (in_valid && in_load_data) begin
      load_busy <= 1'b1;
    end else if (string_write || (string_skip && e_load[string_entry] && e_beats[string_entry] != 4'd1)) begin
      load_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_load_data) begin
      load_data <= in_data;
    end
  end

  // queue entries
  logic [QUEUE_DEPTH-1:0]      e_order;
  logic [QUEUE_DEPTH-1:0]      e_sized;
  logic [QUEUE_DEPTH-1:0]      e_ended;
  logic [QUEUE_DEPTH-1:0][3:0] e_stored;
  logic [QUEUE_DEPTH-1:0]      e_released;
  logic [QUEUE_DEPTH-1:0]      e_dropped;
  logic [QUEUE_DEPTH-1:0]      e_strings_ready;
  logic [QUEUE_DEPTH-1:0]      e_uses_set;

  assign entry_order = e_order & e_valid;
  assign entry_sized = e_sized;
  assign entry_ended = e_ended;
  assign entry_stored = e_stored;
  assign entry_released = e_released;
  assign entry_dropped = e_dropped;
  assign entry_strings_ready = e_strings_ready;
  assign entry_uses_set = e_uses_set;

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (allocate && alloc[QUEUE_BITS-1:0] == QUEUE_BITS'(e)) begin
        e_order[e] <= h_order;
        e_load[e] <= h_load;
        e_id[e] <= in_data[1];
        e_bitmap[e] <= {in_data[5], in_data[4], in_data[3], in_data[2]};
        e_mask[e] <= h_mask;
        for (int k = 0; k < STRINGS; k++) begin
          e_string_index[e][k] <= in_data[8 + 2 * k];
          e_string_length[e][k] <= h_length_byte[k][5:0];
        end
        e_string_error[e] <= h_string_error;
        e_string_bytes[e] <= h_string_bytes;
        e_string_start[e] <= h_string_start;
        e_uses_set[e] <= h_uses_set;
        e_template_done[e] <= ~template_backlog & h_order & template_accept;
        e_stored[e] <= '0;
        e_ended[e] <= 1'b0;
        e_sized[e] <= 1'b0;
        e_released[e] <= 1'b0;
        e_dropped[e] <= 1'b0;
        e_strings_ready[e] <= ~h_uses_set;
      end else begin
        if (template_backlog && template_pointer == QUEUE_BITS'(e) && template_valid && template_accept) begin
          e_template_done[e] <= 1'b1;
        end
        if (body_store && stored_index == QUEUE_BITS'(e)) begin
          e_stored[e] <= e_stored[e] + 1'b1;
        end
        if (ready_pending && ready_index == QUEUE_BITS'(e)) begin
          e_strings_ready[e] <= 1'b1;
        end
      end
      // a header in the input register may be followed by a stored body beat
      if (allocate && alloc[QUEUE_BITS-1:0] == QUEUE_BITS'(e)) begin
        e_stored[e] <= 4'(body_store);
      end
      if (ending && beat_index == QUEUE_BITS'(e)) begin
        e_ended[e] <= 1'b1;
        e_beats[e] <= beat_total;
        e_keep_ok[e] <= beat_keep_before;
        e_last_count[e] <= keep_count;
        e_last_low[e] <= keep_low;
      end
      if (result_valid && result_index == QUEUE_BITS'(e)) begin
        e_sized[e] <= 1'b1;
        e_field_error[e] <= result_field_error;
        e_body_beats[e] <= result_beats;
        e_remainder[e] <= result_remainder;
        e_field_end[e] <= 9'(HEADER_BYTES) + result_field_bytes;
        e_length[e] <= result_length;
        e_padded[e] <= result_padded;
      end
      if (check_ready && check_pointer == QUEUE_BITS'(e)) begin
        e_released[e] <= check_release;
        e_dropped[e] <= check_drop;
      end
    end
  end

  // The stored count of an entry follows the beats of the record still
  // open; beats of an order past the body size are not stored.
  always_comb begin
    head_length = e_length[head];
    head_field_end = e_field_end[head];
    head_mask = e_mask[head];
    head_string_length = e_string_length[head];
    for (int k = 0; k < STRINGS; k++) begin
      head_string_offset[k] = e_field_end[head] + 9'(e_string_start[head][k]);
    end
  end

  // an entry leaves when every user of it has moved past it
  logic [QUEUE_BITS-1:0] retire_index;

  assign retire_index = retire[QUEUE_BITS-1:0];
  assign retire_head = e_valid[retire_index]
                     & (e_released[retire_index] | e_dropped[retire_index])
                     & (retire != string_pointer) & (retire_index != aligner_pointer)
                     & ~(compactor_busy & (compactor_index == retire_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc <= '0;
      retire <= '0;
    end else begin
      if (allocate) begin
        alloc <= alloc + 1'b1;
      end
      if (retire_head) begin
        retire <= retire + 1'b1;
      end
    end
  end

  // Admission. The bytes of every ended order not yet placed are summed,
  // each entry carrying its share, first as a bound from the header and the
  // beat count, then exactly once the offset engine has sized it.
  logic [12:0]                 queued_bytes;
  logic [9:0]                  end_bytes;
  logic [9:0]                  end_bound;
  logic signed [13:0]          queued_delta;
  logic [8:0]                  open_body_bound;

  // Bytes counted for a sized message, and the header and strings of an
  // unsized one, which takes at least one slot step.
  assign result_padded = flush_pad(6'((9'(HEADER_BYTES) + result_field_bytes + 9'd31) >> 5) + 6'(string_steps(e_mask[result_index]))) != 10'd0;
  assign result_cost = padded_length(result_length, result_padded);
  assign h_fixed_bytes = 10'(HEADER_BYTES) + 10'(h_string_bytes) + flush_pad(6'd1 + 6'(h_string_steps));

  // a record of K beats has at most 32 (K - 1) field bytes
  logic [8:0] open_body_next;

  assign open_body_bound = (9'(32 * int'(open_count)) < open_field_bound) ? 9'(32 * int'(open_count)) : open_field_bound;
  // the same bound one beat later, for the beat on the input
  assign open_body_next = in_header ? ((h_field_bound < 9'd32) ? h_field_bound : 9'd32)
                        : ((9'(32 * int'(beat_total)) < open_field_bound) ? 9'(32 * int'(beat_total)) : open_field_bound);
  // a header alone counts as the longest one until it is sized
  assign end_bound = in_header ? 10'(SHORT_RECORD_BYTES)
                               : open_fixed_bytes + 10'(open_body_bound);
  // The bytes of the open record, worked out for the beat on the input in
  // case that beat ends it, and used once it is in the input register. An
  // entry being allocated still holds the size of its previous record.
  logic [9:0] open_end_bytes;

  always_ff @(posedge clk) begin
    open_end_bytes <= (~allocate & e_sized[stored_index]) ? padded_length(e_length[stored_index], e_padded[stored_index])
                    : ((in_header ? h_fixed_bytes : open_fixed_bytes)
                       + (in_valid ? 10'(open_body_next) : 10'(open_body_bound)));
  end

  assign end_bytes = in_header ? end_bound : open_end_bytes;

  // An ending order adds its bytes at once; drops, the exact size from the
  // offset engine and finished messages are applied a cycle later, from
  // registered indexes, since they only lower the sum.
  logic                        late_drop;
  logic [QUEUE_BITS-1:0]       late_drop_index;
  logic                        late_size;
  logic [QUEUE_BITS-1:0]       late_size_index;
  logic [9:0]                  late_size_length;
  logic                        late_done;
  logic [QUEUE_BITS-1:0]       late_done_index;
  logic [9:0]                  late_done_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_drop <= 1'b0;
      late_size <= 1'b0;
      late_done <= 1'b0;
    end else begin
      late_drop <= check_drop;
      late_size <= result_valid & e_ended[result_index] & ~e_dropped[result_index]
                 & ~(check_drop & (check_pointer == result_index));
      late_done <= message_done;
    end
  end

  always_ff @(posedge clk) begin
    late_drop_index <= check_pointer;
    late_size_index <= result_index;
    late_size_length <= result_cost;
    late_done_index <= message_index;
    late_done_length <= message_length;
  end

  always_comb begin
    queued_delta = '0;
    if (ending_order) begin
      queued_delta = queued_delta + 14'(end_bytes);
    end
    if (late_drop) begin
      queued_delta = queued_delta - 14'(e_bytes[late_drop_index]);
    end
    if (late_size) begin
      queued_delta = queued_delta + 14'(late_size_length) - 14'(e_bytes[late_size_index]);
    end
    if (late_done) begin
      queued_delta = queued_delta - 14'(e_bytes[late_done_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queued_bytes <= '0;
    end else begin
      queued_bytes <= 13'(14'(queued_bytes) + queued_delta);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (allocate && alloc[QUEUE_BITS-1:0] == QUEUE_BITS'(e)) begin
        e_bytes[e] <= '0;
      end
      if (ending_order && beat_index == QUEUE_BITS'(e)) begin
        e_bytes[e] <= end_bytes;
      end
      if (late_size && late_size_index == QUEUE_BITS'(e)) begin
        e_bytes[e] <= late_size_length;
      end
      if ((late_drop && late_drop_index == QUEUE_BITS'(e)) || (late_done && late_done_index == QUEUE_BITS'(e))) begin
        e_bytes[e] <= '0;
      end
    end
  end

  // idle: nothing received or queued
  assign idle = expect_header & ~in_valid & (alloc == retire);

  // Beats ahead of a new record at the egress: the egress level, at least
  // one, and the unsent bytes. Worked out one cycle ahead from the sums
  // before that cycle's changes: the MAC taking a beat then is subtracted,
  // and the orders that ended then and now are added. Other changes only
  // lower the count.
  logic [5:0]                  beats_ahead;
  logic                        drain_seen;
  logic [5:0]                  ended_beats;
  logic [5:0]                  ended_seen;

  always_ff @(posedge clk) begin
    logic [13:0] bytes;
    logic [13:0] total;
    if (rst) begin
      beats_ahead <= '0;
      drain_seen <= 1'b0;
      ended_seen <= '0;
    end else begin
      bytes = 14'(window_bytes) + 14'(queued_bytes)
            - (current_valid ? 14'(current_placed) : 14'd0)
            - (message_done ? 14'(message_length) : 14'd0)
            - (late_done ? 14'(late_done_length) : 14'd0);
      total = ((egress_level == 9'd0) ? 14'd1 : 14'(egress_level)) + ((bytes + 14'd31) >> 5);
      beats_ahead <= (total > 14'd63) ? 6'd63 : 6'(total);
      drain_seen <= egress_drain;
      ended_seen <= ended_beats;
    end
  end

  assign ended_beats = ending_order ? 6'((end_bytes + 10'd31) >> 5) : 6'd0;

  // Cycles until the aligner has placed every ended order: each order adds
  // its steps after the later of the bound and the time it can be placed.
  // The aligner takes a slot a step and about two strings a step; where the
  // egress is slower, the beat count above is the limit instead.
  logic [5:0]                  finish_bound;
  logic [5:0]                  finish_next;
  logic [5:0]                  end_ready;
  logic [5:0]                  reads_now;

  function automatic logic [5:0] ready_after(input logic [3:0] beats, input logic [5:0] reads);
    logic [5:0] offsets;
    offsets = (beats >= 4'(READY_EDGE - 2)) ? 6'd2 : 6'(READY_EDGE) - 6'(beats);
    // string data arrives four edges after the last operation ahead
    return (reads != 6'd0 && reads + 6'd4 > offsets) ? reads + 6'd4 : offsets;
  endfunction

  // The aligner spends at least three cycles on each record behind which
  // another waits, since the next message's place is known only two cycles
  // after that message becomes the head. After a shorter message the next is
  // taken a cycle after the final step, or worked out again after a flush,
  // and a record that gives no message is skipped with the same wait.
  function automatic logic [5:0] aligner_cycles(input logic [5:0] steps);
    return (steps < 6'd3) ? 6'd3 : steps;
  endfunction

  logic [5:0]                  end_steps;

  assign end_ready = ready_after(beat_total, reads_now);
  assign end_steps = ending_order
                   ? aligner_cycles(((~in_header & e_sized[beat_index]) ? 6'((e_field_end[beat_index] + 9'd31) >> 5)
                                                                       : (in_header ? 6'd1 : 6'(beat_total)))
                                    + 6'(in_header ? h_string_steps : open_string_steps))
                   : 6'd3;

  always_comb begin
    logic [5:0] decayed;
    logic [6:0] total;
    decayed = (finish_bound == 6'd0) ? 6'd0 : finish_bound - 6'd1;
    total = 7'((ending_order && end_ready > decayed) ? end_ready : decayed) + 7'(end_steps);
    if (ending) begin
      finish_next = (total > 7'd63) ? 6'd63 : 6'(total);
    end else begin
      finish_next = decayed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_bound <= '0;
    end else begin
      finish_bound <= finish_next;
    end
  end

  // Edges until the MAC samples the beat that will hold the next message
  // byte, and that byte's lane. The egress sends a beat a cycle, so each
  // ended order starts at the later of that beat and its own first beat
  // and moves the position on by its bytes. Once that beat has been
  // sampled it was closed with tlast, so the next message starts in lane 0.
  // A one-beat order is costed as the longest and set to its own size in
  // the next cycle, unless another order ends then, since the later start
  // may already have hidden it.
  logic [8:0]                  sample_bound;
  logic [4:0]                  sample_lane;
  logic [4:0]                  sample_next_lane;
  logic [8:0]                  sample_decayed;
  logic [8:0]                  end_start;
  logic                        short_ended;

  assign sample_decayed = (sample_bound == 9'd0) ? 9'd0 : sample_bound - 9'd1;
  assign sample_next_lane = (sample_bound == 9'd0) ? 5'd0 : sample_lane;
  assign end_start = 9'(end_ready) + 9'd2;

  always_ff @(posedge clk) begin
    logic [10:0] lane_sum;
    logic [13:0] position;
    if (rst) begin
      sample_bound <= '0;
      sample_lane <= '0;
      short_ended <= 1'b0;
    end else begin
      lane_sum = 11'(sample_next_lane) + 11'(end_bytes);
      if (ending_order) begin
        position = {((sample_decayed > end_start) ? sample_decayed : end_start), 5'd0} + 14'(lane_sum);
      end else if (short_ended) begin
        position = {sample_decayed, sample_next_lane} + 14'(open_fixed_bytes) - 14'(SHORT_RECORD_BYTES);
      end else begin
        position = {sample_decayed, sample_next_lane};
      end
      sample_bound <= position[13:5];
      sample_lane <= position[4:0];
      short_ended <= ending_order & in_header;
    end
  end

  // Cycles until the compactor is free: a start cycle and the passes
  // of each ended order, after its field layout can arrive.
  logic [5:0]                  compact_bound;
  logic [5:0]                  compact_next;
  logic [4:0]                  end_passes;

  // Passes still owed when a record of K beats ends: the compactor takes a
  // pass a cycle from the edge after the layout arrives, so that K - 6 of
  // them are done by then, and the last beat's pass is always left.
  function automatic logic [4:0] pass_bound(input logic [3:0] beats);
    logic [4:0] all_passes;
    logic [4:0] done;
    all_passes = (beats <= 4'd1) ? 5'd0 : 5'(beats) - 5'd1;
    done = (beats > 4'(LAYOUT_EDGE - 1)) ? 5'(beats) - 5'(LAYOUT_EDGE - 1) : 5'd0;
    return (all_passes > done + 5'd1) ? all_passes - done : ((all_passes != 5'd0) ? 5'd1 : 5'd0);
  endfunction

  function automatic logic [5:0] layout_wait(input logic [3:0] beats);
    return (beats >= 4'(LAYOUT_EDGE)) ? 6'd0 : 6'(LAYOUT_EDGE) - 6'(beats);
  endfunction

  assign end_passes = pass_bound(beat_total);

  always_comb begin
    logic [5:0] decayed;
    logic [5:0] wait_cycles;
    logic [6:0] total;
    decayed = (compact_bound == 6'd0) ? 6'd0 : compact_bound - 6'd1;
    wait_cycles = layout_wait(beat_total);
    total = 7'((decayed > wait_cycles) ? decayed : wait_cycles) + 7'd1 + 7'(end_passes);
    if (ending_order) begin
      compact_next = (total > 7'd63) ? 6'd63 : 6'(total);
    end else begin
      compact_next = decayed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compact_bound <= '0;
    end else begin
      compact_bound <= compact_next;
    end
  end

  // string pool operations ahead, and string sets taken or about to be
  logic [5:0]                  reads_pending;
  logic [2:0]                  sets_in_flight;
  logic [2:0]                  sets_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_pending <= '0;
      sets_in_flight <= '0;
    end else begin
      reads_pending <= reads_now - 6'(string_read | string_write) - 6'(string_skip & e_load[string_entry]);
      sets_in_flight <= sets_now - 3'(set_free[0]) - 3'(set_free[1]);
    end
  end

  assign reads_now = reads_pending + (allocate ? 6'(h_reads) + 6'(h_load) : 6'd0);
  assign sets_now = sets_in_flight + 3'(allocate & h_uses_set);

  // The ready decision does not wait for the decode of a header in the
  // input register: that header counts as four string reads, a string set,
  // a short record of five beats and three aligner steps.
  // A record that ends in the input register is costed as worked out a
  // cycle earlier, for the beat then on the input.
  logic [5:0]                  adm_reads;
  logic [2:0]                  adm_sets;
  logic [5:0]                  adm_ended_beats;
  logic [5:0]                  adm_finish;
  logic [5:0]                  adm_ready;
  logic [5:0]                  open_beats_seen;
  logic [5:0]                  open_steps_seen;
  logic [5:0]                  open_ready_seen;

  // a record that gives no message is not waited for
  always_ff @(posedge clk) begin
    open_beats_seen <= open_beats;
    open_steps_seen <= aligner_cycles(open_steps);
    open_ready_seen <= ((in_valid & in_header) ? h_order : open_order) ? open_ready : 6'd0;
  end

  assign adm_reads = reads_pending + (allocate ? 6'(STRINGS) : 6'd0);
  assign adm_sets = sets_in_flight + 3'(allocate & h_order);
  assign adm_ended_beats = ending_order ? (in_header ? 6'(SHORT_BEATS) : open_beats_seen) : 6'd0;

  assign adm_ready = in_header ? ready_after(4'd1, adm_reads) : open_ready_seen;

  always_comb begin
    logic [5:0] decayed;
    logic [6:0] total;
    decayed = (finish_bound == 6'd0) ? 6'd0 : finish_bound - 6'd1;
    total = 7'((decayed > adm_ready) ? decayed : adm_ready) + (in_header ? 7'd3 : 7'(open_steps_seen));
    if (ending) begin
      adm_finish = (total > 7'd63) ? 6'd63 : 6'(total);
    end else begin
      adm_finish = decayed;
    end
  end

  // The open record, if the beat now on the input ends it. With its header
  // still in the input register only its beat count is known.
  logic [5:0]                  open_beats;
  logic [5:0]                  open_steps;
  logic [5:0]                  open_ready;
  logic [4:0]                  open_passes;
  logic [5:0]                  open_wait;
  logic [3:0]                  open_total;
  logic                        open_known;

  assign open_total = (beat_total == 4'hF) ? 4'hF : beat_total + 1'b1;
  assign open_known = ~in_header & e_sized[stored_index];
  assign open_beats = in_header ? 6'((HEADER_BYTES + 32 + STRINGS * (1 + STRING_BYTES) + 31) / 32)
                    : (open_known ? 6'((e_length[stored_index] + (e_padded[stored_index] ? 10'd62 : 10'd31)) >> 5)
                                  : 6'((end_bound + (in_valid ? 10'd32 : 10'd0) + 10'd31) >> 5));
  assign open_steps = in_header ? 6'd4
                    : ((open_known ? 6'((e_field_end[stored_index] + 9'd31) >> 5) : 6'(in_valid ? open_total : beat_total))
                       + 6'(open_string_steps));
  assign open_ready = ready_after(in_valid ? open_total : beat_total, adm_reads);
  assign open_passes = pass_bound(in_valid ? open_total : beat_total);
  assign open_wait = layout_wait(in_valid ? open_total : beat_total);

  // the three cases for a header taken at the edge after next
  logic [6:0]                  beats_now;
  logic [5:0]                  sample_beats;
  logic [9:0]                  sample_chain;
  logic [9:0]                  sample_start;
  logic                        rule_idle;
  logic                        rule_end;
  logic                        rule_short;
  logic                        latency_rule;
  logic                        ok_idle;
  logic                        ok_body;
  logic                        ok_end;
  logic                        ok_short;
  logic                        ready_next;
  logic [QUEUE_BITS+1:0]       queue_count;

  // one bit wider than its terms, so that a saturated count cannot wrap
  assign beats_now = 7'(beats_ahead) - 7'(drain_seen) + 7'(ended_seen) + 7'(adm_ended_beats);

  // the sample bound with the order ending in the input register
  assign sample_beats = in_header ? 6'((10'(sample_next_lane) + 10'(SHORT_RECORD_BYTES)) >> 5) : open_beats_seen;
  assign sample_chain = 10'(sample_decayed) + (ending_order ? 10'(sample_beats) : 10'd0);
  assign sample_start = ending_order ? 10'(adm_ready) + 10'd2 + 10'(sample_beats) : 10'd0;

  assign rule_idle = (beats_now <= 7'(ADMIT_BEATS)) & (adm_finish <= 6'(ADMIT_STEPS))
                   & (sample_chain <= 10'(ADMIT_SAMPLE)) & (sample_start <= 10'(ADMIT_SAMPLE))
                   & (compact_next <= 6'(ADMIT_COMPACT)) & (adm_reads <= 6'(ADMIT_READS))
                   & (adm_sets <= 3'd1);

  // the open record costs the aligner at least three cycles, checked
  // beside its steps to keep the minimum off this path
  assign rule_end = (7'(beats_now) + 7'(open_beats) <= 7'(ADMIT_BEATS))
                  & (7'(adm_finish) + 7'(open_steps) <= 7'(ADMIT_STEPS))
                  & (7'(open_ready) + 7'(open_steps) <= 7'(ADMIT_STEPS))
                  & (adm_finish <= 6'(ADMIT_STEPS - 3)) & (open_ready <= 6'(ADMIT_STEPS - 3))
                  & (7'(compact_next) + 7'(open_passes) + 7'd1 <= 7'(ADMIT_COMPACT))
                  & (7'(open_wait) + 7'(open_passes) + 7'd1 <= 7'(ADMIT_COMPACT))
                  & (sample_chain + 10'(open_beats) <= 10'(ADMIT_SAMPLE))
                  & (sample_start + 10'(open_beats) <= 10'(ADMIT_SAMPLE))
                  & (7'(open_ready) + 7'd3 + 7'(open_beats) <= 7'(ADMIT_SAMPLE))
                  & (adm_reads <= 6'(ADMIT_READS))
                  & (adm_sets <= 3'd1);

  // A one-beat order on the input is sampled from twelve edges on and may
  // take five beats, so with this pipeline the last sample term never holds
  // and no header is taken right behind such an order while the rule is on.
  assign rule_short = (7'(beats_now) + 7'(SHORT_BEATS) <= 7'(ADMIT_BEATS))
                    & (7'(adm_finish) + 7'd3 <= 7'(ADMIT_STEPS))
                    & (7'(ready_after(4'd1, adm_reads + 6'(STRINGS))) + 7'd3 <= 7'(ADMIT_STEPS))
                    & (7'(compact_next) + 7'd1 <= 7'(ADMIT_COMPACT))
                    & (sample_chain + 10'(SHORT_BEATS) <= 10'(ADMIT_SAMPLE))
                    & (sample_start + 10'(SHORT_BEATS) <= 10'(ADMIT_SAMPLE))
                    & (7'(ready_after(4'd1, adm_reads + 6'(STRINGS))) + 7'd3 + 7'(SHORT_BEATS) <= 7'(ADMIT_SAMPLE))
                    & (7'(adm_reads) + 7'(STRINGS) <= 7'(ADMIT_READS))
                    & (adm_sets == 3'd0);

  // the rule is waived while the MAC holds m_axis_tready low
  assign latency_rule = m_axis_tready;

  // Room for the next beat, and for a header and a string load's data; the
  // input register and the beat on the input may take entries first. Each
  // is worked out for a beat taken and for none, so that the stream inputs
  // only choose between them.
  logic [QUEUE_BITS:0]         queue_used;
  logic                        load_room;
  logic                        load_next_now;
  logic                        load_next_idle;
  logic                        room_body_take;
  logic                        room_body_idle;
  logic                        room_header_take;
  logic                        room_header_keep;

  assign queue_used = alloc - retire;
  assign queue_count = (QUEUE_BITS + 2)'(queue_used) + (QUEUE_BITS + 2)'(allocate);
  assign room_body_take = body_free > (BODY_BITS + 1)'(body_expect);
  assign room_body_idle = body_free != '0;
  assign room_header_take = (queue_count < (QUEUE_BITS + 2)'(QUEUE_DEPTH - 1)) & load_room;
  assign room_header_keep = (queue_count < (QUEUE_BITS + 2)'(QUEUE_DEPTH)) & load_room;

  // the data beat of a string load needs the load register free
  assign load_room = ~(load_busy | (in_valid & in_load_data));
  assign load_next_now = expect_header & (s_axis_tdata[0] == KIND_LOAD);
  assign load_next_idle = ~expect_header & beat_load & (beat_count == 4'd1);

  // a register access that waited for the template port gets the next cycle
  assign ok_idle = room_header_keep & ~template_wait & (~latency_rule | rule_idle);
  assign ok_body = room_body_take & (load_room | ~load_next_now);
  assign ok_end = room_header_keep & ~template_wait & (~latency_rule | rule_end);
  assign ok_short = room_header_take & ~template_wait & (~latency_rule | rule_short);

  always_comb begin
    if (accept) begin
      if (s_axis_tlast) begin
        ready_next = expect_header ? ok_short : ok_end;
      end else begin
        ready_next = ok_body;
      end
    end else begin
      ready_next = expect_header ? ok_idle : (room_body_idle & (load_room | ~load_next_idle));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next & ~hold;
    end
  end

endmodule
