module oen
  import oen_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  // ingress stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  // egress stream
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  // register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  // the chains are stitched to scan_in in the layout, so the RTL leaves it open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo
);


  // core reset
  logic                              rst_n_sync;
  logic                              rst;

  oen_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // scan chains are stitched in the layout; their ends replace the tail
  logic [15:0]                       scan_tail;

  assign scan_tail = '0;
  assign scan_out = {16{scan_en}} & scan_tail;

  // ingress to the rest
  logic                              body_store;
  logic                              body_expect;
  logic [BODY_BITS:0]                body_free;
  logic                              template_valid;
  logic                              template_pending;
  logic                              template_accept;
  logic                              template_wait;
  logic [7:0]                        template_number;
  logic [QUEUE_BITS-1:0]             template_index;
  logic [FIELDS-1:0]                 template_bitmap;
  logic [7:0]                        template_string_bytes;
  logic                              pool_valid;
  logic                              pool_write;
  logic [7:0]                        pool_index;
  logic [31:0][7:0]                  pool_data;
  logic [31:0][7:0]                  pool_read_data;
  logic                              capture_valid;
  logic                              capture_set;
  logic [1:0]                        capture_slot;
  logic [QUEUE_DEPTH-1:0]            entry_valid;
  logic [QUEUE_DEPTH-1:0]            entry_order;
  logic [QUEUE_DEPTH-1:0]            entry_sized;
  logic [QUEUE_DEPTH-1:0]            entry_ended;
  logic [QUEUE_DEPTH-1:0][3:0]       entry_stored;
  logic [QUEUE_DEPTH-1:0]            entry_released;
  logic [QUEUE_DEPTH-1:0]            entry_dropped;
  logic [QUEUE_DEPTH-1:0]            entry_strings_ready;
  logic [QUEUE_DEPTH-1:0]            entry_uses_set;
  logic                              release_now;
  logic [QUEUE_BITS-1:0]             release_now_index;
  logic [QUEUE_BITS-1:0]             head;
  logic [9:0]                        head_length;
  logic [8:0]                        head_field_end;
  logic [STRINGS-1:0]                head_mask;
  logic [STRINGS-1:0][5:0]           head_string_length;
  logic [STRINGS-1:0][8:0]           head_string_offset;

  // template store to offset engine
  logic                              width_valid;
  logic                              width_ready;
  logic [FIELDS-1:0][3:0]            width;
  logic [QUEUE_BITS-1:0]             width_index;
  logic [7:0]                        width_template;
  logic [FIELDS-1:0]                 width_bitmap;
  logic [7:0]                        width_string_bytes;

  // offset engine to packer and ingress
  logic                              layout_valid;
  logic                              layout_ready;
  logic [FIELDS-1:0][8:0]            layout_slot;
  logic [FIELDS-1:0][8:0]            layout_end;
  logic [FIELDS-1:0]                 layout_present;
  logic [FIELDS-1:0][4:0]            layout_rotate;
  logic [FIELDS-1:0][4:0]            layout_message;
  logic [BODY_BEATS-1:0]             layout_passes;
  logic [4:0]                        layout_field_bytes;
  logic [QUEUE_BITS-1:0]             layout_index;
  logic [7:0]                        layout_template;
  logic [9:0]                        layout_length;
  logic                              result_valid;
  logic [QUEUE_BITS-1:0]             result_index;
  logic                              result_field_error;
  logic [3:0]                        result_beats;
  logic [4:0]                        result_remainder;
  logic [8:0]                        result_field_bytes;
  logic [9:0]                        result_length;

  // packer
  logic                              pk_valid;
  logic [255:0]                      pk_data;
  logic [31:0]                       pk_keep;
  logic                              pk_last;
  logic                              pk_ready;
  logic [QUEUE_BITS-1:0]             aligner_pointer;
  logic                              compactor_busy;
  logic [QUEUE_BITS-1:0]             compactor_index;
  logic [1:0]                        set_free;
  logic                              message_done;
  logic [QUEUE_BITS-1:0]             message_index;
  logic [9:0]                        message_length;
  logic                              current_valid;
  logic [8:0]                        current_placed;
  logic [6:0]                        window_bytes;
  logic                              packer_idle;
  logic                              ingress_idle;

  // egress
  logic [8:0]                        egress_level;
  logic                              egress_empty;
  logic                              egress_tready_q;

  // register port
  logic                              tpl_wr_req;
  logic [7:0]                        tpl_wr_addr;
  logic [127:0]                      tpl_wr_data;
  logic                              tpl_wr_done;
  logic                              tpl_rd_req;
  logic [7:0]                        tpl_rd_addr;
  logic                              tpl_rd_done;
  logic [127:0]                      tpl_rd_data;
  logic                              ev_record;
  logic                              ev_load;
  logic [4:0]                        ev_drop;
  logic [7:0]                        ev_drop_id;

  // memory BIST
  logic                              bist_start;
  logic                              bist_done;
  logic                              bist_busy;
  logic [9:0]                        bist_fail;
  logic                              bist_active;
  logic [5:0]                        sp_ce;
  logic [5:0]                        sp_we;
  logic [5:0][7:0]                   sp_addr;
  logic [5:0][63:0]                  sp_wdata;
  logic [5:0][63:0]                  sp_rdata;
  logic [3:0]                        tp_we;
  logic [3:0][6:0]                   tp_waddr;
  logic [3:0][63:0]                  tp_wdata;
  logic [3:0]                        tp_re;
  logic [3:0][6:0]                   tp_raddr;
  logic [3:0][63:0]                  tp_rdata;

  oen_ingress u_ingress (
    .clk                   (clk),
    .rst                   (rst),
    .hold                  (bist_active),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tkeep          (s_axis_tkeep),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tready         (s_axis_tready),
    .body_store            (body_store),
    .body_expect           (body_expect),
    .body_free             (body_free),
    .template_valid        (template_valid),
    .template_pending      (template_pending),
    .template_accept       (template_accept),
    .template_wait         (template_wait),
    .template_number       (template_number),
    .template_index        (template_index),
    .template_bitmap       (template_bitmap),
    .template_string_bytes (template_string_bytes),
    .result_valid          (result_valid),
    .result_index          (result_index),
    .result_field_error    (result_field_error),
    .result_beats          (result_beats),
    .result_remainder      (result_remainder),
    .result_field_bytes    (result_field_bytes),
    .result_length         (result_length),
    .pool_valid            (pool_valid),
    .pool_write            (pool_write),
    .pool_index            (pool_index),
    .pool_data             (pool_data),
    .capture_valid         (capture_valid),
    .capture_set           (capture_set),
    .capture_slot          (capture_slot),
    .entry_valid           (entry_valid),
    .entry_order           (entry_order),
    .entry_sized           (entry_sized),
    .entry_ended           (entry_ended),
    .entry_stored          (entry_stored),
    .entry_released        (entry_released),
    .entry_dropped         (entry_dropped),
    .entry_strings_ready   (entry_strings_ready),
    .entry_uses_set        (entry_uses_set),
    .release_now           (release_now),
    .release_now_index     (release_now_index),
    .head                  (head),
    .head_length           (head_length),
    .head_field_end        (head_field_end),
    .head_mask             (head_mask),
    .head_string_length    (head_string_length),
    .head_string_offset    (head_string_offset),
    .aligner_pointer       (aligner_pointer),
    .compactor_busy        (compactor_busy),
    .compactor_index       (compactor_index),
    .set_free              (set_free),
    .message_done          (message_done),
    .message_index         (message_index),
    .message_length        (message_length),
    .current_valid         (current_valid),
    .current_placed        (current_placed),
    .window_bytes          (window_bytes),
    .egress_level          (egress_level),
    .egress_drain          (m_axis_tvalid & egress_tready_q),
    .m_axis_tready         (m_axis_tready),
    .ev_record             (ev_record),
    .ev_load               (ev_load),
    .ev_drop               (ev_drop),
    .ev_drop_id            (ev_drop_id),
    .idle                  (ingress_idle)
  );

  oen_template_store u_template_store (
    .clk                (clk),
    .rst                (rst),
    .test_mode          (test_mode),
    .read_valid         (template_valid),
    .read_pending_any   (template_pending),
    .read_accept        (template_accept),
    .access_wait        (template_wait),
    .read_number        (template_number),
    .read_index         (template_index),
    .read_bitmap        (template_bitmap),
    .read_string_bytes  (template_string_bytes),
    .width_valid        (width_valid),
    .width_ready        (width_ready),
    .width              (width),
    .width_index        (width_index),
    .width_template     (width_template),
    .width_bitmap       (width_bitmap),
    .width_string_bytes (width_string_bytes),
    .tpl_wr_req         (tpl_wr_req),
    .tpl_wr_addr        (tpl_wr_addr),
    .tpl_wr_data        (tpl_wr_data),
    .tpl_wr_done        (tpl_wr_done),
    .tpl_rd_req         (tpl_rd_req),
    .tpl_rd_addr        (tpl_rd_addr),
    .tpl_rd_done        (tpl_rd_done),
    .tpl_rd_data        (tpl_rd_data),
    .bist_sel           (bist_active),
    .bist_ce            (sp_ce[1:0]),
    .bist_we            (sp_we[1:0]),
    .bist_addr          (sp_addr[1:0]),
    .bist_wdata         (sp_wdata[1:0]),
    .bist_rdata         (sp_rdata[1:0])
  );

  oen_offset_engine u_offset_engine (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .in_valid           (width_valid),
    .in_ready           (width_ready),
    .in_width           (width),
    .in_index           (width_index),
    .in_template        (width_template),
    .in_present         (width_bitmap),
    .in_string_bytes    (width_string_bytes),
    .out_valid          (layout_valid),
    .out_ready          (layout_ready),
    .out_slot           (layout_slot),
    .out_present        (layout_present),
    .out_rotate         (layout_rotate),
    .out_message        (layout_message),
    .out_end            (layout_end),
    .out_passes         (layout_passes),
    .out_field_bytes    (layout_field_bytes),
    .out_index          (layout_index),
    .out_template       (layout_template),
    .out_length         (layout_length),
    .result_valid       (result_valid),
    .result_index       (result_index),
    .result_field_error (result_field_error),
    .result_beats       (result_beats),
    .result_remainder   (result_remainder),
    .result_field_bytes (result_field_bytes),
    .result_length      (result_length)
  );

  oen_string_pool u_string_pool (
    .clk        (clk),
    .test_mode  (test_mode),
    .op_valid   (pool_valid),
    .op_write   (pool_write),
    .op_index   (pool_index),
    .op_data    (pool_data),
    .read_data  (pool_read_data),
    .bist_sel   (bist_active),
    .bist_ce    (sp_ce[5:2]),
    .bist_we    (sp_we[5:2]),
    .bist_addr  (sp_addr[5:2]),
    .bist_wdata (sp_wdata[5:2]),
    .bist_rdata (sp_rdata[5:2])
  );

  oen_packer u_packer (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .body_data           (s_axis_tdata),
    .body_store          (body_store),
    .body_expect         (body_expect),
    .body_free           (body_free),
    .layout_valid        (layout_valid),
    .layout_ready        (layout_ready),
    .layout_slot         (layout_slot),
    .layout_end          (layout_end),
    .layout_present      (layout_present),
    .layout_rotate       (layout_rotate),
    .layout_message      (layout_message),
    .layout_passes       (layout_passes),
    .layout_field_bytes  (layout_field_bytes),
    .layout_index        (layout_index),
    .layout_template     (layout_template),
    .layout_length       (layout_length),
    .entry_valid         (entry_valid),
    .entry_order         (entry_order),
    .entry_sized         (entry_sized),
    .entry_ended         (entry_ended),
    .entry_stored        (entry_stored),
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
    .capture_valid       (capture_valid),
    .capture_set         (capture_set),
    .capture_slot        (capture_slot),
    .capture_data        (pool_read_data),
    .pk_valid            (pk_valid),
    .pk_data             (pk_data),
    .pk_keep             (pk_keep),
    .pk_last             (pk_last),
    .pk_ready            (pk_ready),
    .egress_queued       (egress_level > 9'd1),
    .egress_backlog      (egress_level > 9'd2),
    .aligner_pointer     (aligner_pointer),
    .compactor_busy      (compactor_busy),
    .compactor_index     (compactor_index),
    .set_free            (set_free),
    .message_done        (message_done),
    .message_index       (message_index),
    .message_length      (message_length),
    .current_valid       (current_valid),
    .current_placed      (current_placed),
    .window_bytes        (window_bytes),
    .idle                (packer_idle)
  );

  oen_egress u_egress (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .pk_valid      (pk_valid),
    .pk_data       (pk_data),
    .pk_keep       (pk_keep),
    .pk_last       (pk_last),
    .pk_ready      (pk_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .level         (egress_level),
    .empty         (egress_empty),
    .tready_q      (egress_tready_q),
    .bist_sel      (bist_active),
    .bist_we       (tp_we),
    .bist_waddr    (tp_waddr),
    .bist_wdata    (tp_wdata),
    .bist_re       (tp_re),
    .bist_raddr    (tp_raddr),
    .bist_rdata    (tp_rdata)
  );

  oen_regs u_regs (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_err      (cfg_err),
    .cfg_rdata    (cfg_rdata),
    .clk          (clk),
    .rst          (rst),
    .tpl_wr_req   (tpl_wr_req),
    .tpl_wr_addr  (tpl_wr_addr),
    .tpl_wr_data  (tpl_wr_data),
    .tpl_wr_done  (tpl_wr_done),
    .tpl_rd_req   (tpl_rd_req),
    .tpl_rd_addr  (tpl_rd_addr),
    .tpl_rd_done  (tpl_rd_done),
    .tpl_rd_data  (tpl_rd_data),
    .ev_record    (ev_record),
    .ev_message   (message_done),
    .ev_load      (ev_load),
    .ev_drop      (ev_drop),
    .ev_drop_id   (ev_drop_id),
    .egress_level (egress_level),
    .core_idle    (ingress_idle & packer_idle & egress_empty)
  );

  oen_mbist u_mbist (
    .clk      (clk),
    .rst      (rst),
    .start    (bist_start),
    .done     (bist_done),
    .busy     (bist_busy),
    .fail     (bist_fail),
    .active   (bist_active),
    .sp_ce    (sp_ce),
    .sp_we    (sp_we),
    .sp_addr  (sp_addr),
    .sp_wdata (sp_wdata),
    .sp_rdata (sp_rdata),
    .tp_we    (tp_we),
    .tp_waddr (tp_waddr),
    .tp_wdata (tp_wdata),
    .tp_re    (tp_re),
    .tp_raddr (tp_raddr),
    .tp_rdata (tp_rdata)
  );

  oen_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_busy  (bist_busy),
    .bist_fail  (bist_fail)
  );

endmodule
