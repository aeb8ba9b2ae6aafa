module ebr_cfg_port (
  input  logic        clk,
  input  logic        rst_n,

  // host side
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,

  // crossing to the core register block
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [9:0]  request_low,
  output logic [9:0]  request_high,
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  localparam logic [9:0] STATUS_ADDRESS = 10'h022;

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    FORWARD,
    ANSWER
  } state_t;

  state_t state;
  logic   host_request;
  logic   request_low_seen;
  logic   acknowledge_sync;
  logic   ready_sync;
  logic   core_reset_seen;
  logic   is_status;
  logic   refuse;
  logic   status_clear;

  // crossings from the core
  ebr_sync u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  ebr_sync u_ready_sync (
    .clk(clk),
    .d(core_ready),
    .q(ready_sync)
  );

  // input registers, and only the write data bits that some register uses; the fields hold from
  // the edge that first samples cfg_req high until the transfer has ended, so that the request
  // decided and forwarded is the one sampled with cfg_req high
  always_ff @(posedge clk) begin
    host_request <= cfg_req;
  end

  always_ff @(posedge clk) begin
    if (!host_request && !request) begin
      request_write <= cfg_write;
      request_address <= cfg_addr;
      request_low <= cfg_wdata[9:0];
      request_high <= cfg_wdata[25:16];
    end
  end

  // a request that has been high since reset is refused
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_low_seen <= 1'b0;
    end else if (!host_request) begin
      request_low_seen <= 1'b1;
    end
  end

  // request decision in IDLE
  assign is_status = request_address == STATUS_ADDRESS;
  assign refuse = !request_low_seen || (!is_status && !ready_sync);
  assign status_clear = state == IDLE && host_request && !refuse && is_status && request_write && request_low[0];

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SETTLE;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else begin
      case (state)
        SETTLE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (host_request && (refuse || is_status)) begin
            cfg_ack <= 1'b1;
            cfg_err <= refuse;
            state <= ANSWER;
          end else if (host_request) begin
            request <= 1'b1;
            state <= FORWARD;
          end
        end
        FORWARD: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_err <= response_error;
            state <= ANSWER;
          end else if (!ready_sync) begin
            request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_err <= 1'b1;
            state <= ANSWER;
          end
        end
        default: begin
          if (!host_request) begin
            cfg_ack <= 1'b0;
            cfg_err <= 1'b0;
            state <= SETTLE;
          end
        end
      endcase
    end
  end

  // read data, 0 outside an answer and on writes and errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (state == IDLE && host_request && !refuse && is_status && !request_write) begin
      cfg_rdata <= {30'd0, ready_sync, core_reset_seen};
    end else if (state == FORWARD && acknowledge_sync) begin
      cfg_rdata <= response_data;
    end else if (state == ANSWER && !host_request) begin
      cfg_rdata <= '0;
    end
  end

  // sticky core reset flag, set again after a clear while the core is still in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end else if (!ready_sync) begin
      core_reset_seen <= 1'b1;
    end else if (status_clear) begin
      core_reset_seen <= 1'b0;
    end
  end

endmodule
