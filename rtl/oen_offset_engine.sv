module oen_offset_engine
  import oen_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // width codes of one order, as read from the template store
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [FIELDS-1:0][3:0]      in_width,
  input  logic [QUEUE_BITS-1:0]       in_index,
  input  logic [7:0]                  in_template,
  input  logic [FIELDS-1:0]           in_present,
  input  logic [7:0]                  in_string_bytes,

  // field layout for the compactor, held until taken
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [FIELDS-1:0][8:0]      out_slot,
  output logic [FIELDS-1:0]           out_present,
  output logic [FIELDS-1:0][4:0]      out_rotate,
  output logic [FIELDS-1:0][4:0]      out_message,
  output logic [FIELDS-1:0][8:0]      out_end,
  output logic [BODY_BEATS-1:0]       out_passes,
  output logic [4:0]                  out_field_bytes,
  output logic [QUEUE_BITS-1:0]       out_index,
  output logic [7:0]                  out_template,
  output logic [9:0]                  out_length,

  // record results for the checks, one pulse for each order, taken from
  // the second stage so that they never wait for the compactor
  output logic                        result_valid,
  output logic [QUEUE_BITS-1:0]       result_index,
  output logic                        result_field_error,
  output logic [3:0]                  result_beats,
  output logic [4:0]                  result_remainder,
  output logic [8:0]                  result_field_bytes,
  output logic [9:0]                  result_length
);

  localparam int QUADS = FIELDS / 4;

  // stage 1: sums of four widths, all and absent
  logic                       valid_1;
  logic [FIELDS-1:0][3:0]     width_1;
  logic [FIELDS-1:0]          present_1;
  logic [QUADS-1:0][5:0]      quad_all_1;
  logic [QUADS-1:0][5:0]      quad_absent_1;
  logic [QUADS/2-1:0][6:0]    pair_all_1;
  logic [QUADS/2-1:0][6:0]    pair_absent_1;
  logic                       field_error_1;
  logic [QUEUE_BITS-1:0]      index_1;
  logic [7:0]                 template_1;
  logic [7:0]                 string_bytes_1;

  // stage 2: offsets of the quads
  logic                       valid_2;
  logic [FIELDS-1:0][3:0]     width_2;
  logic [FIELDS-1:0]          present_2;
  logic [QUADS-1:0][8:0]      quad_base_2;
  logic [QUADS-1:0][8:0]      quad_gap_2;
  logic [5:0]                 last_all_2;
  logic [5:0]                 last_absent_2;
  logic                       field_error_2;
  logic [QUEUE_BITS-1:0]      index_2;
  logic [7:0]                 template_2;
  logic [7:0]                 string_bytes_2;

  logic                       load_1;
  logic                       load_2;
  logic                       load_3;
  logic                       free_3;

  // pipeline control
  assign free_3 = ~out_valid | out_ready;
  assign load_3 = valid_2 & free_3;
  assign load_2 = valid_1 & (~valid_2 | free_3);
  assign load_1 = in_valid & in_ready;
  assign in_ready = ~valid_1 | ~valid_2 | free_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (load_1) begin
        valid_1 <= 1'b1;
      end else if (load_2) begin
        valid_1 <= 1'b0;
      end
      if (load_2) begin
        valid_2 <= 1'b1;
      end else if (load_3) begin
        valid_2 <= 1'b0;
      end
      if (load_3) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (load_1) begin
      width_1 <= in_width;
      present_1 <= in_present;
      index_1 <= in_index;
      template_1 <= in_template;
      string_bytes_1 <= in_string_bytes;
      field_error_1 <= 1'b0;
      for (int i = 0; i < FIELDS; i++) begin
        if (in_present[i] && in_width[i] == 4'd0) begin
          field_error_1 <= 1'b1;
        end
      end
      for (int q = 0; q < QUADS; q++) begin
        quad_all_1[q] <= 6'(width_sum(in_width, '1, 4 * q, 4));
        quad_absent_1[q] <= 6'(width_sum(in_width, ~in_present, 4 * q, 4));
      end
      for (int h = 0; h < QUADS / 2; h++) begin
        pair_all_1[h] <= 7'(width_sum(in_width, '1, 8 * h, 8));
        pair_absent_1[h] <= 7'(width_sum(in_width, ~in_present, 8 * h, 8));
      end
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (load_2) begin
      width_2 <= width_1;
      present_2 <= present_1;
      index_2 <= index_1;
      template_2 <= template_1;
      string_bytes_2 <= string_bytes_1;
      field_error_2 <= field_error_1;
      last_all_2 <= quad_all_1[QUADS-1];
      last_absent_2 <= quad_absent_1[QUADS-1];
      for (int q = 0; q < QUADS; q++) begin
        quad_base_2[q] <= quad_prefix(quad_all_1, pair_all_1, q);
        quad_gap_2[q] <= quad_prefix(quad_absent_1, pair_absent_1, q);
      end
    end
  end

  function automatic logic [7:0] width_sum(input logic [FIELDS-1:0][3:0] widths, input logic [FIELDS-1:0] counted,
                                           input int first, input int count);
    logic [7:0] total;
    total = '0;
    for (int i = first; i < first + count; i++) begin
      total = total + (counted[i] ? 8'(widths[i]) : 8'd0);
    end
    return total;
  endfunction

  // bytes before quad q, from whole pairs of quads and at most one quad
  function automatic logic [8:0] quad_prefix(input logic [QUADS-1:0][5:0] quads, input logic [QUADS/2-1:0][6:0] pairs,
                                             input int count);
    logic [8:0] total;
    total = '0;
    for (int h = 0; h < QUADS / 2; h++) begin
      if (2 * h + 1 < count) begin
        total = total + 9'(pairs[h]);
      end
    end
    if (count % 2 == 1) begin
      total = total + 9'(quads[count - 1]);
    end
    return total;
  endfunction

  // stage 3: slot offset and rotation of each field
  logic [FIELDS-1:0][8:0]  slot_3;
  logic [FIELDS-1:0][4:0]  rotate_3;
  logic [FIELDS-1:0][4:0]  message_3;
  logic [FIELDS-1:0][8:0]  end_3;
  logic [FIELDS-1:0][7:0]  span_3;
  logic [8:0]              body_bytes_3;
  logic [8:0]              absent_bytes_3;
  logic [8:0]              field_bytes_3;
  logic [BODY_BEATS-1:0]   passes_3;

  always_comb begin
    body_bytes_3 = quad_base_2[QUADS-1] + 9'(last_all_2);
    absent_bytes_3 = quad_gap_2[QUADS-1] + 9'(last_absent_2);
    field_bytes_3 = body_bytes_3 - absent_bytes_3;
    for (int i = 0; i < FIELDS; i++) begin
      logic [8:0] local_all;
      logic [4:0] local_absent;
      logic [4:0] local_present;
      local_all = '0;
      local_absent = '0;
      local_present = '0;
      for (int f = 4 * (i / 4); f < i; f++) begin
        local_all = local_all + 9'(width_2[f]);
        local_absent = local_absent + (present_2[f] ? 5'd0 : 5'(width_2[f]));
        local_present = local_present + (present_2[f] ? 5'(width_2[f]) : 5'd0);
      end
      slot_3[i] = quad_base_2[i/4] + local_all;
      // body byte S(i) lands on compacted byte 7 + M(i), and M(i) = S(i) - gap
      rotate_3[i] = 5'(HEADER_BYTES) - (quad_gap_2[i/4][4:0] + local_absent);
      // and its compacted byte, modulo 32
      message_3[i] = 5'(HEADER_BYTES) + (quad_base_2[i/4][4:0] - quad_gap_2[i/4][4:0]) + local_present;
      end_3[i] = slot_3[i] + 9'(width_2[i]);
      // the field holds a byte of beat b when it starts before the beat's
      // end and ends after its start
      for (int b = 0; b < BODY_BEATS; b++) begin
        span_3[i][b] = present_2[i] && width_2[i] != 4'd0
                     && slot_3[i][8:5] <= 4'(b) && end_3[i] > 9'(32 * b);
      end
    end
    for (int b = 0; b < BODY_BEATS; b++) begin
      passes_3[b] = 1'b0;
      for (int i = 0; i < FIELDS; i++) begin
        passes_3[b] = passes_3[b] | span_3[i][b];
      end
    end
  end

  // the layout is wide and loads once an order
  logic layout_clk;

  oen_clock_gate u_layout_gate (
    .clk     (clk),
    .enable  (load_3),
    .scan_en (scan_en),
    .gclk    (layout_clk)
  );

  always_ff @(posedge layout_clk) begin
    out_slot <= slot_3;
    out_present <= present_2;
    out_rotate <= rotate_3;
    out_message <= message_3;
    out_end <= end_3;
    out_passes <= passes_3;
    out_field_bytes <= field_bytes_3[4:0];
    out_index <= index_2;
    out_template <= template_2;
    out_length <= 10'(HEADER_BYTES) + 10'(field_bytes_3) + 10'(string_bytes_2);
  end

  // results are taken in the cycle after a record enters the second stage,
  // before it can move on
  logic fresh_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_2 <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      fresh_2 <= load_2;
      result_valid <= fresh_2;
    end
  end

  always_ff @(posedge clk) begin
    if (fresh_2) begin
      result_index <= index_2;
      result_field_error <= field_error_2;
      result_beats <= 4'((body_bytes_3 + 9'd31) >> 5);
      result_remainder <= body_bytes_3[4:0];
      result_field_bytes <= field_bytes_3;
      result_length <= 10'(HEADER_BYTES) + 10'(field_bytes_3) + 10'(string_bytes_2);
    end
  end

endmodule
