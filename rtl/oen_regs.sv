module oen_regs (
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  input  logic         clk,
  input  logic         rst,
  output logic         tpl_wr_req,
  output logic [7:0]   tpl_wr_addr,
  output logic [127:0] tpl_wr_data,
  input  logic         tpl_wr_done,
  output logic         tpl_rd_req,
  output logic [7:0]   tpl_rd_addr,
  input  logic         tpl_rd_done,
  input  logic [127:0] tpl_rd_data,
  input  logic         ev_record,
  input  logic         ev_message,
  input  logic         ev_load,
  input  logic [4:0]   ev_drop,
  input  logic [7:0]   ev_drop_id,
  input  logic [8:0]   egress_level,
  input  logic         core_idle
);

  localparam logic [31:0] IDENTIFIER = 32'h4F45_4E01;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_TPL_COMMIT = 8'h08;
  localparam logic [7:0] ADDR_TPL_FETCH = 8'h09;
  localparam logic [7:0] ADDR_LAST_ERROR = 8'h18;
  localparam logic [5:0] PAGE_TPL_DATA = 6'h01;
  localparam logic [5:0] PAGE_TPL_RDATA = 6'h03;
  localparam logic [4:0] PAGE_COUNTERS = 5'h02;

  localparam int COUNT_RECORDS = 0;
  localparam int COUNT_MESSAGES = 1;
  localparam int COUNT_LOADS = 2;
  localparam int COUNT_DROPS = 3;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CORE,
    PORT_CLOSE
  } port_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECIDE,
    CORE_COMMIT,
    CORE_FETCH,
    CORE_ANSWER
  } core_state_t;

  logic              port_reset_n;
  logic              port_reset;
  port_state_t       port_state;
  logic              ack_pulse;
  logic              port_error;
  logic [31:0]       port_rdata;
  logic [3:0][31:0]  staging;
  logic              staging_access;
  logic              local_read;
  logic              local_write;
  logic              core_access;
  logic              codes_valid;
  logic [31:0]       local_rdata;
  logic              core_request;
  logic [7:0]        request_address;
  logic [7:0]        request_value;
  logic              answer_seen;

  logic              responder_reset_n;
  logic              responder_reset;
  core_state_t       core_state;
  logic              request_seen;
  logic              core_answer;
  logic [31:0]       answer_data;
  logic              answer_error;
  logic              access_in_reset;
  logic [7:0]        access_address;
  logic [7:0]        access_value;
  logic [127:0]      access_template;
  logic [31:0]       read_value;
  logic              clear_counters;

  logic [7:0][31:0]  counters;
  logic [2:0]        last_error_cause;
  logic [7:0]        last_error_id;
  logic [2:0]        drop_cause;
  logic [127:0]      template_readback;

  // register port reset
  oen_sync u_port_reset_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (port_reset_n)
  );

  assign port_reset = ~port_reset_n;

  // the responder takes its reset from the register port copy, not from the
  // pin, so that a short pulse never resets it without the port and no
  // request is performed or answered twice
  oen_sync u_responder_reset_sync (
    .clk (clk),
    .d   (port_reset_n),
    .q   (responder_reset_n)
  );

  assign responder_reset = ~responder_reset_n;

  // handshake crossings
  oen_sync u_request_sync (
    .clk (clk),
    .d   (core_request),
    .q   (request_seen)
  );

  oen_sync u_answer_sync (
    .clk (cfg_clk),
    .d   (core_answer),
    .q   (answer_seen)
  );

  // request decode
  always_comb begin
    staging_access = cfg_addr[7:2] == PAGE_TPL_DATA;
    local_read = ~cfg_we & ((cfg_addr == ADDR_ID) | staging_access);
    local_write = cfg_we & staging_access;
    core_access = cfg_we ? (cfg_addr == ADDR_CONTROL) | (cfg_addr == ADDR_TPL_COMMIT) | (cfg_addr == ADDR_TPL_FETCH)
                         : (cfg_addr == ADDR_STATUS) | (cfg_addr[7:2] == PAGE_TPL_RDATA) |
                           (cfg_addr[7:3] == PAGE_COUNTERS) | (cfg_addr == ADDR_LAST_ERROR);
    codes_valid = 1'b1;
    for (int j = 0; j < 8; j++) begin
      if (cfg_wdata[4*j +: 4] > 4'd8) begin
        codes_valid = 1'b0;
      end
    end
    local_rdata = (cfg_addr == ADDR_ID) ? IDENTIFIER : staging[cfg_addr[1:0]];
  end

  // register port side
  always_ff @(posedge cfg_clk) begin
    if (port_reset) begin
      port_state <= PORT_IDLE;
      core_request <= 1'b0;
      ack_pulse <= 1'b0;
      port_error <= 1'b0;
      port_rdata <= '0;
      staging <= '0;
    end else begin
      ack_pulse <= 1'b0;
      port_error <= 1'b0;
      port_rdata <= '0;
      case (port_state)
        PORT_IDLE: begin
          if (cfg_req && !answer_seen) begin
            if (core_access) begin
              core_request <= 1'b1;
              port_state <= PORT_CORE;
            end else begin
              ack_pulse <= 1'b1;
              port_state <= PORT_CLOSE;
              if (local_read) begin
                port_rdata <= local_rdata;
              end else if (local_write && codes_valid) begin
                staging[cfg_addr[1:0]] <= cfg_wdata;
              end else begin
                port_error <= 1'b1;
              end
            end
          end
        end
        PORT_CORE: begin
          if (answer_seen) begin
            ack_pulse <= 1'b1;
            port_error <= answer_error;
            port_rdata <= answer_data;
            core_request <= 1'b0;
            port_state <= PORT_CLOSE;
          end
        end
        default: begin
          if (!cfg_req) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // held for the responder while the request is open
  always_ff @(posedge cfg_clk) begin
    if (port_state == PORT_IDLE && cfg_req && !answer_seen && core_access) begin
      request_address <= cfg_addr;
      request_value <= cfg_wdata[7:0];
    end
  end

  assign cfg_ack = ack_pulse;
  assign cfg_err = port_error;
  assign cfg_rdata = port_rdata;

  // core side responder, kept out of the core reset
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      access_in_reset <= rst;
      access_address <= request_address;
      access_value <= request_value;
      access_template <= staging;
    end
  end

  always_comb begin
    read_value = '0;
    if (access_address == ADDR_STATUS) begin
      read_value = {15'd0, core_idle, 7'd0, egress_level};
    end else if (access_address[7:2] == PAGE_TPL_RDATA) begin
      read_value = template_readback[32*access_address[1:0] +: 32];
    end else if (access_address[7:3] == PAGE_COUNTERS) begin
      read_value = counters[access_address[2:0]];
    end else if (access_address == ADDR_LAST_ERROR) begin
      read_value = {16'd0, last_error_id, 5'd0, last_error_cause};
    end
  end

  always_ff @(posedge clk) begin
    if (responder_reset) begin
      core_state <= CORE_IDLE;
      core_answer <= 1'b0;
      answer_error <= 1'b0;
      answer_data <= '0;
      tpl_wr_req <= 1'b0;
      tpl_rd_req <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_DECIDE;
          end
        end
        CORE_DECIDE: begin
          answer_error <= access_in_reset;
          answer_data <= '0;
          if (access_in_reset) begin
            core_answer <= 1'b1;
            core_state <= CORE_ANSWER;
          end else if (access_address == ADDR_TPL_COMMIT) begin
            tpl_wr_req <= 1'b1;
            core_state <= CORE_COMMIT;
          end else if (access_address == ADDR_TPL_FETCH) begin
            tpl_rd_req <= 1'b1;
            core_state <= CORE_FETCH;
          end else begin
            answer_data <= read_value;
            core_answer <= 1'b1;
            core_state <= CORE_ANSWER;
          end
        end
        CORE_COMMIT: begin
          if (tpl_wr_done) begin
            tpl_wr_req <= 1'b0;
            core_answer <= 1'b1;
            core_state <= CORE_ANSWER;
          end
        end
        CORE_FETCH: begin
          if (tpl_rd_done) begin
            tpl_rd_req <= 1'b0;
            core_answer <= 1'b1;
            core_state <= CORE_ANSWER;
          end
        end
        default: begin
          if (!request_seen) begin
            core_answer <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  assign tpl_wr_addr = access_value;
  assign tpl_wr_data = access_template;
  assign tpl_rd_addr = access_value;

  // template read back
  always_ff @(posedge clk) begin
    if (rst) begin
      template_readback <= '0;
    end else if (core_state == CORE_FETCH && tpl_rd_done) begin
      template_readback <= tpl_rd_data;
    end
  end

  // counters and last error
  assign clear_counters = (core_state == CORE_DECIDE) & ~access_in_reset &
                          (access_address == ADDR_CONTROL) & access_value[0];

  always_comb begin
    drop_cause = '0;
    for (int c = 4; c >= 0; c--) begin
      if (ev_drop[c]) begin
        drop_cause = 3'(c + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_counters) begin
      counters <= '0;
      last_error_cause <= '0;
      last_error_id <= '0;
    end else begin
      counters[COUNT_RECORDS] <= counters[COUNT_RECORDS] + {31'd0, ev_record};
      counters[COUNT_MESSAGES] <= counters[COUNT_MESSAGES] + {31'd0, ev_message};
      counters[COUNT_LOADS] <= counters[COUNT_LOADS] + {31'd0, ev_load};
      for (int c = 0; c < 5; c++) begin
        counters[COUNT_DROPS + c] <= counters[COUNT_DROPS + c] + {31'd0, ev_drop[c]};
      end
      if (ev_drop != 5'd0) begin
        last_error_cause <= drop_cause;
        last_error_id <= ev_drop_id;
      end
    end
  end

endmodule
