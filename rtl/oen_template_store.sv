module oen_template_store
  import oen_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,

  // header reads
  input  logic                        read_valid,
  input  logic                        read_pending_any,
  output logic                        read_accept,
  output logic                        access_wait,
  input  logic [7:0]                  read_number,
  input  logic [QUEUE_BITS-1:0]       read_index,
  input  logic [FIELDS-1:0]           read_bitmap,
  input  logic [7:0]                  read_string_bytes,

  // width codes, registered after the macros
  output logic                        width_valid,
  input  logic                        width_ready,
  output logic [FIELDS-1:0][3:0]      width,
  output logic [QUEUE_BITS-1:0]       width_index,
  output logic [7:0]                  width_template,
  output logic [FIELDS-1:0]           width_bitmap,
  output logic [7:0]                  width_string_bytes,

  // register port: commit and fetch
  input  logic                        tpl_wr_req,
  input  logic [7:0]                  tpl_wr_addr,
  input  logic [127:0]                tpl_wr_data,
  output logic                        tpl_wr_done,
  input  logic                        tpl_rd_req,
  input  logic [7:0]                  tpl_rd_addr,
  output logic                        tpl_rd_done,
  output logic [127:0]                tpl_rd_data,

  // memory BIST, fields 0-15 in macro 0 and 16-31 in macro 1
  input  logic                        bist_sel,
  input  logic [1:0]                  bist_ce,
  input  logic [1:0]                  bist_we,
  input  logic [1:0][7:0]             bist_addr,
  input  logic [1:0][63:0]            bist_wdata,
  output logic [1:0][63:0]            bist_rdata
);

  localparam int ENTRY_BITS = QUEUE_BITS + 8 + FIELDS + 8;

  // Port arbitration: a header read goes first, and a fetch takes a cycle
  // without one. A commit also waits until no accepted header has its read
  // still to come, since a read held back for room in the width entries must
  // still get the old template.
  logic                        commit_wanted;
  logic                        fetch_wanted;
  logic                        commit;
  logic                        fetch;
  logic                        header_read;
  logic                        port_ce;
  logic                        port_we;
  logic [7:0]                  port_addr;
  logic                        fetch_pending;
  logic                        read_pending;
  logic [ENTRY_BITS-1:0]       read_tag;
  logic [1:0][63:0]            macro_rdata;

  // two width entries, so that a read in flight always finds room
  logic [1:0][FIELDS-1:0][3:0] slot_width;
  logic [1:0][ENTRY_BITS-1:0]  slot_tag;
  logic [1:0]                  slot_valid;
  logic                        slot_head;
  logic                        slot_tail;
  logic [1:0]                  slot_count;

  assign commit_wanted = tpl_wr_req & ~tpl_wr_done;
  assign fetch_wanted = tpl_rd_req & ~tpl_rd_done & ~fetch_pending;
  assign slot_count = 2'(slot_valid[0]) + 2'(slot_valid[1]);
  assign header_read = read_valid & (slot_count + 2'(read_pending) < 2'd2);
  assign read_accept = header_read;
  assign commit = commit_wanted & ~read_pending_any;
  assign fetch = fetch_wanted & ~commit_wanted & ~header_read;

  // The ingress takes no header in the cycle after an access has waited, so
  // that back-to-back headers cannot hold the port from it for long.
  assign access_wait = (commit_wanted & read_pending_any) | (fetch_wanted & header_read);

  assign port_ce = commit | fetch | header_read;
  assign port_we = commit;
  assign port_addr = header_read ? read_number : (commit ? tpl_wr_addr : tpl_rd_addr);

  for (genvar m = 0; m < 2; m++) begin : g_bank
    oen_sram_sp_256x64 u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (port_ce),
      .we         (port_we),
      .addr       (port_addr),
      .wdata      (tpl_wr_data[64*m +: 64]),
      .rdata      (macro_rdata[m]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce[m]),
      .bist_we    (bist_we[m]),
      .bist_addr  (bist_addr[m]),
      .bist_wdata (bist_wdata[m])
    );
  end

  assign bist_rdata = macro_rdata;

  // the write and the read complete one edge after the port takes them
  always_ff @(posedge clk) begin
    if (rst) begin
      tpl_wr_done <= 1'b0;
      fetch_pending <= 1'b0;
      tpl_rd_done <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      tpl_wr_done <= commit;
      fetch_pending <= fetch;
      tpl_rd_done <= fetch_pending;
      read_pending <= header_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      tpl_rd_data <= {macro_rdata[1], macro_rdata[0]};
    end
    if (header_read) begin
      read_tag <= {read_index, read_number, read_bitmap, read_string_bytes};
    end
  end

  // width entries, filled in turn and emptied in turn
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_head <= 1'b0;
      slot_tail <= 1'b0;
    end else begin
      if (read_pending) begin
        slot_valid[slot_tail] <= 1'b1;
        slot_tail <= ~slot_tail;
      end
      if (width_valid && width_ready) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head <= ~slot_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      slot_width[slot_tail] <= {macro_rdata[1], macro_rdata[0]};
      slot_tag[slot_tail] <= read_tag;
    end
  end

  assign width_valid = slot_valid[slot_head];
  assign width = slot_width[slot_head];
  assign {width_index, width_template, width_bitmap, width_string_bytes} = slot_tag[slot_head];

endmodule
