module mbc_cfg_front (
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_err,
  output logic        front_request,
  output logic        front_we,
  output logic [15:0] front_addr,
  output logic [31:0] front_wdata,
  input  logic        core_busy,
  input  logic        core_ack,
  input  logic        core_err,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    WAIT_CORE,
    WAIT_RELEASE
  } front_state_t;

  front_state_t state;
  logic         request_port;
  logic         request_held;
  logic         core_running;
  logic         core_busy_seen;
  logic         core_ack_seen;

  // port capture
  // the request is acted on one cycle after its capture, so that a rise of rst_n before the
  // request has already reached the running flag.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      request_port <= 1'b0;
      request_held <= 1'b0;
    end else begin
      request_port <= cfg_req;
      request_held <= request_port;
    end
  end

  // the host holds we, addr and wdata while cfg_req is high, so these flops also hold the
  // request for the core.
  always_ff @(posedge cfg_clk) begin
    front_we <= cfg_we;
    front_addr <= cfg_addr;
    front_wdata <= cfg_wdata;
  end

  // core status
  // busy and running leave a cfg_clk reset set, so that an access still open in the core is
  // never answered by the acknowledge of the next one.
  mbc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_running_sync (
    .clk(cfg_clk),
    .rst_n(cfg_reset_n),
    .async_in(rst_n),
    .sync_out(core_running)
  );

  mbc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_busy_sync (
    .clk(cfg_clk),
    .rst_n(cfg_reset_n),
    .async_in(core_busy),
    .sync_out(core_busy_seen)
  );

  mbc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_ack_sync (
    .clk(cfg_clk),
    .rst_n(cfg_reset_n),
    .async_in(core_ack),
    .sync_out(core_ack_seen)
  );

  // handshake
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      state <= WAIT_REQUEST;
      front_request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (request_held && !core_running) begin
            cfg_ack <= 1'b1;
            cfg_err <= 1'b1;
            cfg_rdata <= '0;
            state <= WAIT_RELEASE;
          end else if (request_held && !core_busy_seen) begin
            front_request <= 1'b1;
            state <= WAIT_CORE;
          end
        end
        WAIT_CORE: begin
          if (!core_running) begin
            front_request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_err <= 1'b1;
            cfg_rdata <= '0;
            state <= WAIT_RELEASE;
          end else if (core_ack_seen) begin
            front_request <= 1'b0;
            cfg_ack <= 1'b1;
            cfg_err <= core_err;
            cfg_rdata <= core_err ? '0 : core_rdata;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!request_held) begin
            cfg_ack <= 1'b0;
            state <= WAIT_REQUEST;
          end
        end
      endcase
    end
  end

endmodule
