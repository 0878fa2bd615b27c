module oen_mbist (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  output logic             done,
  output logic             busy,
  output logic [9:0]       fail,
  output logic             active,
  output logic [5:0]       sp_ce,
  output logic [5:0]       sp_we,
  output logic [5:0][7:0]  sp_addr,
  output logic [5:0][63:0] sp_wdata,
  input  logic [5:0][63:0] sp_rdata,
  output logic [3:0]       tp_we,
  output logic [3:0][6:0]  tp_waddr,
  output logic [3:0][63:0] tp_wdata,
  output logic [3:0]       tp_re,
  output logic [3:0][6:0]  tp_raddr,
  input  logic [3:0][63:0] tp_rdata
);

  localparam int SINGLE_PORT = 6;
  localparam int TWO_PORT = 4;
  localparam int MACROS = SINGLE_PORT + TWO_PORT;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] DRAIN_LAST = 2'd2;

  // test schedule: group of each macro, and the half of the 256-word walk
  // that each 128-word macro takes (bit m for macro m)
  // Template store bank 1, where the supply drop peaks, runs with the string
  // pool banks farthest from it, and its neighbours (template store bank 0
  // and string pool bank 0) run in the other group.
  localparam logic LAST_GROUP = 1'b1;
  localparam logic [MACROS-1:0] MACRO_GROUP = 10'b11_0011_0010;
  localparam logic [MACROS-1:0] MACRO_HALF = 10'b10_1000_0000;

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    DRAIN,
    FINISHED
  } state_t;

  state_t      state;
  logic        start_sync;
  logic        start_last;
  logic        start_rise;
  logic        owner;
  logic [1:0]  drain_count;

  logic        group;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        pair_write;

  logic        down;
  logic        paired;
  logic        write_step;
  logic        address_last;
  logic        step_last;
  logic        walk_last;
  logic [MACROS-1:0] selected;

  logic [MACROS-1:0] issue_read;
  logic [MACROS-1:0] issue_write;
  logic [7:0]  issue_address;
  logic        issue_data;

  logic [MACROS-1:0] check;
  logic        check_expect;
  logic [MACROS-1:0][63:0] read_data;
  logic [MACROS-1:0] mismatch;

  // start from the tap
  oen_sync u_start_sync (
    .clk (clk),
    .d   (start),
    .q   (start_sync)
  );

  // the last level follows the start bit through a core reset, so a reset
  // never turns a start bit that is still set into a new run
  always_ff @(posedge clk) begin
    start_last <= start_sync;
  end

  assign start_rise = start_sync & ~start_last;

  // march c- sequence
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign down = (element == 3'd3) || (element == 3'd4);
  assign paired = (element != 3'd0) && (element != LAST_ELEMENT);
  assign write_step = (element == 3'd0) || (paired && pair_write);
  assign address_last = down ? (address == 8'h00) : (address == 8'hFF);
  assign step_last = !paired || pair_write;
  assign walk_last = step_last && address_last && (element == LAST_ELEMENT) && (group == LAST_GROUP);

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      selected[m] = (group == MACRO_GROUP[m]) && ((m < SINGLE_PORT) || (address[7] == MACRO_HALF[m]));
    end
  end

  // controller
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      owner <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_rise) begin
            state <= WALK;
            owner <= 1'b1;
          end
        end
        WALK: begin
          if (!start_sync) begin
            state <= IDLE;
            owner <= 1'b0;
          end else if (walk_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!start_sync) begin
            state <= IDLE;
            owner <= 1'b0;
          end else if (drain_count == DRAIN_LAST) begin
            state <= FINISHED;
            owner <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          if (!start_sync) begin
            state <= IDLE;
            done <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      drain_count <= drain_count + 2'd1;
    end else begin
      drain_count <= 2'd0;
    end
  end

  // address and data generator, shared by every macro of a group
  always_ff @(posedge clk) begin
    if (state != WALK) begin
      group <= 1'b0;
      element <= 3'd0;
      address <= 8'h00;
      pair_write <= 1'b0;
    end else if (!step_last) begin
      pair_write <= 1'b1;
    end else begin
      pair_write <= 1'b0;
      if (!address_last) begin
        address <= down ? address - 8'd1 : address + 8'd1;
      end else if (element != LAST_ELEMENT) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'h00;
      end else begin
        group <= group + 1'b1;
        element <= 3'd0;
        address <= 8'h00;
      end
    end
  end

  // operation registers at the macro inputs
  always_ff @(posedge clk) begin
    if (rst || state != WALK) begin
      issue_read <= '0;
      issue_write <= '0;
    end else begin
      issue_read <= write_step ? '0 : selected;
      issue_write <= write_step ? selected : '0;
    end
  end

  always_ff @(posedge clk) begin
    issue_address <= address;
    issue_data <= element[0];
  end

  for (genvar m = 0; m < SINGLE_PORT; m++) begin : g_single_port
    assign sp_ce[m] = issue_read[m] | issue_write[m];
    assign sp_we[m] = issue_write[m];
    assign sp_addr[m] = issue_address;
    assign sp_wdata[m] = {32{issue_data, ~issue_data}};
    assign read_data[m] = sp_rdata[m];
  end

  for (genvar m = 0; m < TWO_PORT; m++) begin : g_two_port
    assign tp_we[m] = issue_write[SINGLE_PORT + m];
    assign tp_waddr[m] = issue_address[6:0];
    assign tp_wdata[m] = {32{issue_data, ~issue_data}};
    assign tp_re[m] = issue_read[SINGLE_PORT + m];
    assign tp_raddr[m] = issue_address[6:0];
    assign read_data[SINGLE_PORT + m] = tp_rdata[m];
  end

  // compare, one cycle after the read edge
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= '0;
    end else begin
      check <= issue_read;
    end
  end

  // odd elements write 1 and read 0, even elements the other way round
  always_ff @(posedge clk) begin
    check_expect <= ~issue_data;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] <= check[m] && (read_data[m] != {32{check_expect, ~check_expect}});
    end
  end

  // a core reset leaves the fail bits alone, because the tap may be capturing
  // them behind a done that has not yet fallen in tck
  always_ff @(posedge clk) begin
    if (!start_sync || start_rise) begin
      fail <= '0;
    end else if (state == WALK || state == DRAIN) begin
      fail <= fail | mismatch;
    end
  end

  assign busy = owner;
  assign active = owner;

endmodule
