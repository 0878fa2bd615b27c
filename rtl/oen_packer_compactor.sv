module oen_packer_compactor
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

  // field layout of the next order
  input  logic                              layout_valid,
  output logic                              layout_ready,
  input  logic [FIELDS-1:0][8:0]            layout_slot,
  input  logic [FIELDS-1:0][8:0]            layout_end,
  input  logic [FIELDS-1:0]                 layout_present,
  input  logic [FIELDS-1:0][4:0]            layout_rotate,
  input  logic [FIELDS-1:0][4:0]            layout_message,
  input  logic [BODY_BEATS-1:0]             layout_passes,
  input  logic [4:0]                        layout_field_bytes,
  input  logic [7:0]                        layout_template,
  input  logic [9:0]                        layout_length,

  // that order in the record queue
  input  logic                              record_ended,
  input  logic [3:0]                        record_stored,
  input  logic                              record_dropped,

  // progress, for the aligner
  output logic                              progress_active,
  output logic [8:0]                        progress_bytes,
  output logic                              finish,
  output logic [3:0]                        finish_slots,

  // compacted slots
  input  logic [RING_BITS:0]                ring_read,
  output logic [31:0][7:0]                  ring_data
);

  typedef enum logic [1:0] {
    IDLE,
    PASS,
    TAIL
  } state_t;

  state_t                      state;
  logic [RING_BITS:0]          ring_base;
  logic [8:0]                  written;

  // A pass takes two body beats, low and high, and moves the present bytes
  // of both into the ring. The first pass of an order takes beats 0 and 1;
  // each later one the next two beats that hold a present byte. When the
  // two beats hold more than 32 bytes, the pass takes the low beat in one
  // cycle and the high beat in the next.

  // present bytes of each beat, one cycle behind the layout
  logic [BODY_BEATS-1:0][5:0]  beat_bytes;
  logic                        first_fits;

  // pass after the one set up
  logic [BODY_BEATS-1:0]       plan_low;
  logic [BODY_BEATS-1:0]       plan_high;
  logic [BODY_BEATS-1:0]       remaining;

  // pass set up: for each byte of the two beats, whether it moves and how
  // far it rotates
  logic                        setup_valid;
  logic                        setup_first;
  logic [2:0]                  setup_low_beat;
  logic [2:0]                  setup_high_beat;
  logic                        setup_low_need;
  logic                        setup_high_need;
  logic                        setup_fits;
  logic [5:0]                  setup_low_bytes;
  logic [5:0]                  setup_high_bytes;
  logic [63:0]                 setup_move;
  logic [63:0][4:0]            setup_rotate;
  logic                        low_done;

  // beats in front of the crossbar
  logic [31:0][7:0]            low_data;
  logic                        low_valid;
  logic [2:0]                  low_beat;
  logic [31:0][7:0]            high_data;
  logic                        high_valid;
  logic [2:0]                  high_beat;

  // body beats waiting
  logic [BODY_DEPTH-1:0][31:0][7:0] body;
  logic [BODY_BITS:0]          body_write;
  logic [BODY_BITS:0]          body_base;
  logic [BODY_BITS:0]          body_hold;
  logic [BODY_BITS:0]          body_arrived;

  // compacted slots
  logic [RING_DEPTH-1:0][31:0][7:0] ring;

  logic                        start;
  logic                        advance;
  logic                        fire;
  logic                        fire_whole;
  logic                        last_pass;
  logic                        done;
  logic                        room_start;
  logic                        room_pass;
  logic                        fits;
  logic                        low_active;
  logic                        high_active;
  logic [RING_BITS:0]          pass_slot;
  logic [RING_BITS:0]          spill_slot;
  logic [BODY_BEATS-1:0]       pool;
  logic [BODY_BEATS-1:0]       pool_low;
  logic [BODY_BEATS-1:0]       pool_high;
  logic [2:0]                  plan_low_beat;
  logic [2:0]                  plan_high_beat;
  logic [FIELDS-1:0][63:0]     next_mask;
  logic [63:0]                 next_move;
  logic [63:0][4:0]            next_rotate;
  logic [5:0]                  plan_low_bytes;
  logic [5:0]                  plan_high_bytes;
  logic [2:0]                  low_target;
  logic [2:0]                  high_target;
  logic [31:0][7:0]            merged;
  logic [31:0]                 merged_valid;
  logic [5:0]                  pass_bytes;
  logic [8:0]                  written_next;

  // beat sizes: the compacted position of each beat boundary, modulo 32,
  // is that of the field across it; a beat that holds a present byte and
  // comes to 0 holds 32
  logic [BODY_BEATS:0][4:0]    boundary;
  logic [BODY_BEATS-1:0][5:0]  sizes;

  always_comb begin
    boundary[0] = 5'(HEADER_BYTES);
    for (int b = 1; b <= BODY_BEATS; b++) begin
      logic found;
      found = 1'b0;
      boundary[b] = '0;
      for (int f = 0; f < FIELDS; f++) begin
        if (layout_slot[f][8:5] < 4'(b) && layout_end[f][8:5] >= 4'(b)) begin
          found = 1'b1;
          boundary[b] = boundary[b]
                      | (layout_present[f] ? layout_rotate[f] : layout_message[f]);
        end
      end
      if (!found) begin
        boundary[b] = 5'(HEADER_BYTES) + layout_field_bytes;
      end
    end
    for (int b = 0; b < BODY_BEATS; b++) begin
      logic [4:0] size;
      size = boundary[b + 1] - boundary[b];
      sizes[b] = (size == 5'd0 && layout_passes[b]) ? 6'd32 : 6'(size);
    end
  end

  always_ff @(posedge clk) begin
    beat_bytes <= sizes;
    first_fits <= (7'(sizes[0]) + 7'(sizes[1])) <= 7'd32;
  end

  // ring space: the slot written and the one after it must both be free
  assign pass_slot = ring_base + (RING_BITS + 1)'(written[8:5]);
  assign spill_slot = pass_slot + 1'b1;
  assign room_start = (ring_base - ring_read) < (RING_BITS + 1)'(RING_DEPTH);
  // Room for a pass is kept in a register, worked out for the written count
  // of the next cycle with this cycle's read pointer; the aligner only frees
  // slots, so the check errs on the safe side.
  logic [RING_BITS:0] spill_after_fire;
  logic [RING_BITS:0] spill_after_start;
  logic [RING_BITS:0] room_fire_distance;
  logic [RING_BITS:0] room_hold_distance;
  logic [RING_BITS:0] room_start_distance;

  assign spill_after_fire = ring_base + (RING_BITS + 1)'(written_next[8:5]) + 1'b1;
  assign spill_after_start = ring_base + 1'b1;
  assign room_fire_distance = spill_after_fire - ring_read;
  assign room_hold_distance = spill_slot - ring_read;
  assign room_start_distance = spill_after_start - ring_read;

  always_ff @(posedge clk) begin
    if (start) begin
      room_pass <= room_start_distance < (RING_BITS + 1)'(RING_DEPTH);
    end else if (fire) begin
      room_pass <= room_fire_distance < (RING_BITS + 1)'(RING_DEPTH);
    end else begin
      room_pass <= room_hold_distance < (RING_BITS + 1)'(RING_DEPTH);
    end
  end

  // record start writes the message header into its first slot
  assign start = (state == IDLE) & layout_valid & room_start;

  // passes
  assign fits = setup_first ? first_fits : setup_fits;
  assign low_active = setup_low_need & ~low_done;
  assign high_active = setup_high_need & (low_done | fits | ~setup_low_need);

  assign fire = (state == PASS) & setup_valid & room_pass & ~record_dropped
              & (~low_active | (low_valid & (low_beat == setup_low_beat)))
              & (~high_active | (high_valid & (high_beat == setup_high_beat)));
  assign fire_whole = fire & (~low_active | ~setup_high_need | high_active);
  assign last_pass = fire_whole & ~|plan_low;
  assign advance = start | fire_whole;

  // the two beats after those of the plan
  always_comb begin
    pool = (state == IDLE) ? (layout_passes & ~BODY_BEATS'(3)) : remaining;
    pool_low = pool & ~(pool - 1'b1);
    pool_high = (pool & ~pool_low) & ~((pool & ~pool_low) - 1'b1);
  end

  always_ff @(posedge clk) begin
    if (rst || done) begin
      plan_low <= BODY_BEATS'(1);
      plan_high <= BODY_BEATS'(2);
      remaining <= '0;
    end else if (advance) begin
      plan_low <= pool_low;
      plan_high <= pool_high;
      remaining <= pool & ~pool_low & ~pool_high;
    end
  end

  always_comb begin
    plan_low_beat = '0;
    plan_high_beat = '0;
    plan_low_bytes = '0;
    plan_high_bytes = '0;
    for (int b = 0; b < BODY_BEATS; b++) begin
      plan_low_beat = plan_low_beat | (plan_low[b] ? 3'(b) : 3'd0);
      plan_high_beat = plan_high_beat | (plan_high[b] ? 3'(b) : 3'd0);
      plan_low_bytes = plan_low_bytes | (plan_low[b] ? beat_bytes[b] : 6'd0);
      plan_high_bytes = plan_high_bytes | (plan_high[b] ? beat_bytes[b] : 6'd0);
    end
  end

  // Field masks of the planned pass. For each field, its first and end byte
  // against each beat follow the layout alone; the plan picks the beat.
  always_comb begin
    for (int f = 0; f < FIELDS; f++) begin
      logic [BODY_BEATS-1:0] first_before;
      logic [BODY_BEATS-1:0] first_here;
      logic [BODY_BEATS-1:0] end_after;
      logic [BODY_BEATS-1:0] end_here;
      logic [31:0]           first_reached;
      logic [31:0]           end_reached;
      for (int b = 0; b < BODY_BEATS; b++) begin
        first_before[b] = 4'(b) > layout_slot[f][8:5];
        first_here[b] = 4'(b) == layout_slot[f][8:5];
        end_after[b] = 4'(b) < layout_end[f][8:5];
        end_here[b] = 4'(b) == layout_end[f][8:5];
      end
      for (int p = 0; p < 32; p++) begin
        first_reached[p] = 5'(p) >= layout_slot[f][4:0];
        end_reached[p] = 5'(p) < layout_end[f][4:0];
      end
      for (int h = 0; h < 2; h++) begin
        logic [BODY_BEATS-1:0] beat;
        logic past_first;
        logic first_in;
        logic short_of_end;
        logic end_in;
        beat = (h == 0) ? plan_low : plan_high;
        past_first = |(first_before & beat);
        first_in = |(first_here & beat);
        short_of_end = |(end_after & beat);
        end_in = |(end_here & beat);
        for (int p = 0; p < 32; p++) begin
          next_mask[f][32 * h + p] = layout_present[f]
                                   & (past_first | (first_in & first_reached[p]))
                                   & (short_of_end | (end_in & end_reached[p]));
        end
      end
    end
  end

  // Each byte takes the rotation of the field that owns it; the masks never
  // overlap.
  always_comb begin
    next_move = '0;
    next_rotate = '0;
    for (int p = 0; p < 64; p++) begin
      for (int f = 0; f < FIELDS; f++) begin
        next_move[p] = next_move[p] | next_mask[f][p];
        next_rotate[p] = next_rotate[p] | (next_mask[f][p] ? layout_rotate[f] : 5'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_valid <= 1'b0;
      low_done <= 1'b0;
    end else begin
      if (start) begin
        setup_valid <= |layout_passes;
      end else if (fire_whole) begin
        setup_valid <= |plan_low;
      end
      if (advance) begin
        low_done <= 1'b0;
      end else if (fire) begin
        low_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      setup_first <= start;
      setup_low_beat <= plan_low_beat;
      setup_high_beat <= plan_high_beat;
      setup_low_need <= start ? layout_passes[0] : |plan_low;
      setup_high_need <= start ? layout_passes[1] : |plan_high;
      setup_fits <= (7'(plan_low_bytes) + 7'(plan_high_bytes)) <= 7'd32;
      setup_low_bytes <= plan_low_bytes;
      setup_high_bytes <= plan_high_bytes;
      setup_move <= next_move;
      setup_rotate <= next_rotate;
    end
  end

  // Byte crossbar: byte p of a beat lands on byte p + rotation. Each beat
  // goes through on its own, and whether it takes part counts only at the
  // end.
  logic [1:0][31:0][7:0] half_merged;
  logic [1:0][31:0]      half_valid;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int q = 0; q < 32; q++) begin
        half_merged[h][q] = '0;
        half_valid[h][q] = 1'b0;
        for (int p = 0; p < 32; p++) begin
          logic hit;
          hit = setup_move[32 * h + p] & (5'(p) + setup_rotate[32 * h + p] == 5'(q));
          half_merged[h][q] = half_merged[h][q] | (hit ? ((h == 0) ? low_data[p] : high_data[p]) : 8'd0);
          half_valid[h][q] = half_valid[h][q] | hit;
        end
      end
    end
    for (int q = 0; q < 32; q++) begin
      merged[q] = (low_active ? half_merged[0][q] : 8'd0) | (high_active ? half_merged[1][q] : 8'd0);
      merged_valid[q] = (low_active & half_valid[0][q]) | (high_active & half_valid[1][q]);
    end
  end

  // bytes of the pass; those of the first pass are known only once it runs
  always_comb begin
    logic [5:0] low_bytes;
    logic [5:0] high_bytes;
    low_bytes = setup_first ? beat_bytes[0] : setup_low_bytes;
    high_bytes = setup_first ? beat_bytes[1] : setup_high_bytes;
    pass_bytes = (low_active ? low_bytes : 6'd0) + (high_active ? high_bytes : 6'd0);
  end

  assign written_next = written + 9'(pass_bytes);

  // A record is done when its passes are, or when it is dropped, and its
  // stored beat count is final; its slots then stay until the aligner has
  // read or skipped them.
  assign done = ((state == TAIL) & record_ended)
              | ((state == PASS) & record_dropped & record_ended)
              | (last_pass & record_ended)
              | (start & ~|layout_passes & record_ended);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      ring_base <= '0;
      written <= '0;
    end else begin
      if (start) begin
        written <= 9'(HEADER_BYTES);
      end else if (fire) begin
        written <= written_next;
      end
      if (done) begin
        state <= IDLE;
        ring_base <= ring_base + (RING_BITS + 1)'((start ? 9'(HEADER_BYTES + 31) : (fire ? written_next : written) + 9'd31) >> 5);
      end else if (start) begin
        state <= (|layout_passes) ? PASS : TAIL;
      end else if (last_pass) begin
        state <= TAIL;
      end
    end
  end

  assign layout_ready = done;
  assign finish = done;
  assign finish_slots = 4'((start ? 9'(HEADER_BYTES + 31) : (fire ? written_next : written) + 9'd31) >> 5);
  assign progress_active = state != IDLE;
  assign progress_bytes = written;

  // Body beats of the record are counted from body_base. A beat that a pass
  // wants next is taken from the buffer when stored, or straight from the
  // stream input in the cycle it arrives.
  assign body_arrived = record_ended ? (BODY_BITS + 1)'(record_stored) : body_write - body_base;
  assign low_target = ((state == IDLE) || fire_whole) ? plan_low_beat : setup_low_beat;
  assign high_target = ((state == IDLE) || fire_whole) ? plan_high_beat : setup_high_beat;

  oen_packer_lane_beat u_low (
    .clk          (clk),
    .rst          (rst),
    .clear        (done | ((state == IDLE) & ~start)),
    .target       (low_target),
    .body         (body),
    .body_base    (body_base),
    .body_arrived (body_arrived),
    .body_data    (body_data),
    .body_store   (body_store),
    .record_ended (record_ended),
    .beat_valid   (low_valid),
    .beat         (low_beat),
    .beat_data    (low_data)
  );

  oen_packer_lane_beat u_high (
    .clk          (clk),
    .rst          (rst),
    .clear        (done | ((state == IDLE) & ~start)),
    .target       (high_target),
    .body         (body),
    .body_base    (body_base),
    .body_arrived (body_arrived),
    .body_data    (body_data),
    .body_store   (body_store),
    .record_ended (record_ended),
    .beat_valid   (high_valid),
    .beat         (high_beat),
    .beat_data    (high_data)
  );

  // body buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      body_write <= '0;
      body_base <= '0;
    end else begin
      if (body_store) begin
        body_write <= body_write + 1'b1;
      end
      if (done) begin
        body_base <= body_base + (BODY_BITS + 1)'(record_stored);
      end
    end
  end

  // A slot loads only while it is free. The beat on the bus may wait there
  // while s_axis_tready is low, and must not overwrite a held beat (R22).
  for (genvar e = 0; e < BODY_DEPTH; e++) begin : g_body
    logic body_clk;

    oen_clock_gate u_gate (
      .clk     (clk),
      .enable  (body_expect & (body_free != '0) & (body_write[BODY_BITS-1:0] == BODY_BITS'(e))),
      .scan_en (scan_en),
      .gclk    (body_clk)
    );

    logic [31:0][7:0] beat;

    always_ff @(posedge body_clk) begin
      beat <= body_data;
    end

    assign body[e] = beat;
  end

  // Beats before the low one set up are no longer needed. A pass may wait
  // for a beat that has not arrived, or for one that an early tlast never
  // brings, so the hold goes no further than the beats of the record that
  // have arrived.
  logic [BODY_BITS:0] done_beats;

  assign done_beats = ((BODY_BITS + 1)'(setup_low_beat) < body_arrived) ? (BODY_BITS + 1)'(setup_low_beat) : body_arrived;

  always_comb begin
    if (state == PASS) begin
      body_hold = body_base + done_beats;
    end else if (state == TAIL) begin
      body_hold = record_ended ? body_base + (BODY_BITS + 1)'(record_stored) : body_write;
    end else begin
      body_hold = body_base;
    end
  end

  assign body_free = (BODY_BITS + 1)'(BODY_DEPTH) - (body_write - body_hold);

  // ring writes: the header at a start, the merged beats at a pass
  for (genvar s = 0; s < RING_DEPTH; s++) begin : g_ring
    logic        header_here;
    logic        pass_here;
    logic        spill_here;
    logic [31:0] byte_enable;
    logic        ring_clk;

    assign header_here = start & (ring_base[RING_BITS-1:0] == RING_BITS'(s));
    assign pass_here = fire & (pass_slot[RING_BITS-1:0] == RING_BITS'(s));
    assign spill_here = fire & (spill_slot[RING_BITS-1:0] == RING_BITS'(s));

    always_comb begin
      for (int q = 0; q < 32; q++) begin
        byte_enable[q] = (header_here & (q < HEADER_BYTES))
                       | (pass_here & merged_valid[q] & (5'(q) >= written[4:0]))
                       | (spill_here & merged_valid[q] & (5'(q) < written[4:0]));
      end
    end

    oen_clock_gate u_gate (
      .clk     (clk),
      .enable  (header_here | pass_here | spill_here),
      .scan_en (scan_en),
      .gclk    (ring_clk)
    );

    logic [31:0][7:0] slot;

    always_ff @(posedge ring_clk) begin
      for (int q = 0; q < 32; q++) begin
        if (byte_enable[q]) begin
          slot[q] <= header_here ? header_byte(q) : merged[q];
        end
      end
    end

    assign ring[s] = slot;
  end

  // L big-endian, template number, bitmap big-endian
  function automatic logic [7:0] header_byte(input int q);
    logic [6:0][7:0] bytes;
    bytes[0] = 8'(layout_length >> 8);
    bytes[1] = layout_length[7:0];
    bytes[2] = layout_template;
    bytes[3] = layout_present[31:24];
    bytes[4] = layout_present[23:16];
    bytes[5] = layout_present[15:8];
    bytes[6] = layout_present[7:0];
    return bytes[q];
  endfunction

  assign ring_data = ring[ring_read[RING_BITS-1:0]];

endmodule
