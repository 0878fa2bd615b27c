module oen_egress (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,
  input  logic                 pk_valid,
  input  logic [255:0]         pk_data,
  input  logic [31:0]          pk_keep,
  input  logic                 pk_last,
  output logic                 pk_ready,
  output logic [255:0]         m_axis_tdata,
  output logic [31:0]          m_axis_tkeep,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,
  output logic [8:0]           level,
  output logic                 empty,
  output logic                 tready_q,
  input  logic                 bist_sel,
  input  logic [3:0]           bist_we,
  input  logic [3:0][6:0]      bist_waddr,
  input  logic [3:0][63:0]     bist_wdata,
  input  logic [3:0]           bist_re,
  input  logic [3:0][6:0]      bist_raddr,
  output logic [3:0][63:0]     bist_rdata
);

  localparam int DEPTH = 128;

  logic                    accept;
  logic                    bypass;
  logic                    write;
  logic                    read;
  logic [7:0]              write_pointer;
  logic [7:0]              read_pointer;
  logic [7:0]              write_pointer_next;
  logic [7:0]              read_pointer_next;
  logic [7:0]              stored;
  logic [7:0]              stored_next;
  logic [2:0]              committed;

  logic [255:0]            write_data;
  logic [4:0]              write_count;
  logic [DEPTH-1:0]        last_flag;
  logic [DEPTH-1:0]        partial_flag;
  logic                    read_pending;
  logic                    read_last;
  logic                    read_partial;
  logic [3:0][63:0]        read_data;
  logic [31:0]             read_keep;

  logic [1:0][255:0]       skid_data;
  logic [1:0][31:0]        skid_keep;
  logic [1:0]              skid_last;
  logic                    skid_head;
  logic                    skid_tail;
  logic                    bypass_slot;
  logic [1:0]              skid_count;
  logic [1:0]              arrivals;

  logic                    output_load;
  logic                    output_fill;
  logic [255:0]            output_data;
  logic [31:0]             output_keep;
  logic                    output_last;
  logic                    drain;
  logic [8:0]              level_accept;

  // buffer occupancy
  assign accept = pk_valid & pk_ready;
  assign stored = write_pointer - read_pointer;

  // beats owed to the output stage, a read in flight included. every decision
  // below is taken before the cycle's m_axis_tready is known, so the output
  // register and the two skid entries must hold them and the new beat even
  // if the output stalls.
  assign committed = {2'b00, m_axis_tvalid} + {1'b0, skid_count} + {2'b00, read_pending};

  // a beat goes past the macros when none is stored ahead of it
  assign bypass = accept & (stored == 8'd0) & (committed <= 3'd2);
  assign write = accept & ~bypass;
  assign read = (stored != 8'd0) & (committed <= 3'd2) & ~bist_sel;

  assign write_pointer_next = write_pointer + {7'd0, write};
  assign read_pointer_next = read_pointer + {7'd0, read};
  assign stored_next = write_pointer_next - read_pointer_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
      pk_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      read_pending <= read;
      pk_ready <= (stored_next != 8'(DEPTH)) & ~bist_sel;
    end
  end

  // the macros have no room for the keep bits, so a partial beat stores its
  // byte count in byte 31, which its keep excludes, and two flags per entry
  // mark last and partial beats
  always_comb begin
    // kept bytes, by halving the thermometer code
    write_count = '0;
    for (int b = 4; b >= 0; b--) begin
      write_count[b] = pk_keep[write_count | 5'((1 << b) - 1)];
    end
    write_data = pk_data;
    if (!pk_keep[31]) begin
      write_data[255:248] = {3'b000, write_count};
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      last_flag[write_pointer[6:0]] <= pk_last;
      partial_flag[write_pointer[6:0]] <= ~pk_keep[31];
    end
    if (read) begin
      read_last <= last_flag[read_pointer[6:0]];
      read_partial <= partial_flag[read_pointer[6:0]];
    end
  end

  // buffer macros, bytes 8m to 8m+7 in macro m
  for (genvar m = 0; m < 4; m++) begin : g_bank
    oen_sram_2p_128x64 u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .we         (write),
      .waddr      (write_pointer[6:0]),
      .wdata      (write_data[64*m +: 64]),
      .re         (read),
      .raddr      (read_pointer[6:0]),
      .rdata      (read_data[m]),
      .bist_sel   (bist_sel),
      .bist_we    (bist_we[m]),
      .bist_waddr (bist_waddr[m]),
      .bist_wdata (bist_wdata[m]),
      .bist_re    (bist_re[m]),
      .bist_raddr (bist_raddr[m])
    );
  end

  assign bist_rdata = read_data;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      read_keep[k] = ~read_partial | (5'(k) < read_data[3][60:56]);
    end
  end

  // arrivals (the read beat ahead of a bypass beat) are written into the
  // skid from its tail whatever m_axis_tready does. the head moves on at
  // every load of the output register, so an arrival taken at once leaves
  // only a used slot behind.
  assign skid_tail = skid_head ^ skid_count[0];
  assign bypass_slot = skid_tail ^ read_pending;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (read_pending && skid_tail == e[0]) begin
        skid_data[e] <= read_data;
        skid_keep[e] <= read_keep;
        skid_last[e] <= read_last;
      end else if (bypass && bypass_slot == e[0]) begin
        skid_data[e] <= pk_data;
        skid_keep[e] <= pk_keep;
        skid_last[e] <= pk_last;
      end
    end
  end

  // m_axis_tready reaches only the output register enable, the skid
  // pointers and the level
  assign arrivals = {1'b0, read_pending} + {1'b0, bypass};
  assign output_fill = (skid_count != 2'd0) | (arrivals != 2'd0);
  assign output_load = ~m_axis_tvalid | m_axis_tready;
  assign drain = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_head <= skid_head ^ (output_load & output_fill);
      skid_count <= skid_count + arrivals - {1'b0, output_load & output_fill};
    end
  end

  // output register, loaded from the skid head or else the first arrival
  always_comb begin
    if (skid_count != 2'd0) begin
      output_data = skid_data[skid_head];
      output_keep = skid_keep[skid_head];
      output_last = skid_last[skid_head];
    end else if (read_pending) begin
      output_data = read_data;
      output_keep = read_keep;
      output_last = read_last;
    end else begin
      output_data = pk_data;
      output_keep = pk_keep;
      output_last = pk_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load & output_fill) begin
      m_axis_tdata <= output_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (output_load) begin
        m_axis_tvalid <= output_fill;
      end
      if (output_load & output_fill) begin
        m_axis_tkeep <= output_keep;
        m_axis_tlast <= output_last;
      end
    end
  end

  // beats held, in flight from the macros included
  assign level_accept = level + {8'd0, accept};

  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
      tready_q <= 1'b0;
    end else begin
      level <= drain ? level_accept - 9'd1 : level_accept;
      tready_q <= m_axis_tready;
    end
  end

  assign empty = level == 9'd0;

endmodule
