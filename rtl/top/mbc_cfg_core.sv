module mbc_cfg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        front_request,
  input  logic        front_we,
  input  logic [15:0] front_addr,
  input  logic [31:0] front_wdata,
  output logic        core_busy,
  output logic        core_ack,
  output logic        core_err,
  output logic [31:0] core_rdata,
  output logic        issue,
  output logic [7:0]  target,
  output logic        request_we,
  output logic [11:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic [7:0]  response_ack,
  input  logic        response_err,
  input  logic [31:0] response_rdata,
  input  logic [7:0]  caller_idle,
  input  logic [7:0]  credits_full,
  input  logic        dispatched,
  output logic [7:0]  run
);

  localparam logic [31:0] TOP_ID = 32'h4D42_0108;

  typedef enum logic [1:0] {
    WAIT_REQUEST,
    DECODE,
    WAIT_CALLERS,
    WAIT_RELEASE
  } core_state_t;

  core_state_t state;
  logic        request_seen;
  logic        capture;
  logic        capture_clk;
  logic [3:0]  select;
  logic [7:0]  caller_mask;
  logic        to_top;
  logic        guarded;
  logic        targets_stopped;
  logic        refused;
  logic        top_error;
  logic [31:0] top_rdata;
  logic [7:0]  stopped;
  logic [31:0] chunks;
  logic        counted;
  logic [7:0]  acked;

  // the request synchronizer leaves reset high, so that a request still held from before
  // the reset is only taken after it has been seen low.
  mbc_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(front_request),
    .sync_out(request_seen)
  );

  // access capture
  assign capture = (state == WAIT_REQUEST) && request_seen;

  mbc_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_we <= front_we;
    select <= front_addr[15:12];
    request_addr <= front_addr[11:0];
    request_wdata <= front_wdata;
  end

  // decode and guard
  always_comb begin
    caller_mask = '0;
    if (select == 4'd8) begin
      caller_mask = '1;
    end else if (!select[3]) begin
      caller_mask[select[2:0]] = 1'b1;
    end
  end

  assign to_top = select == 4'hF;
  assign guarded = (request_addr == 12'h004) || (request_addr[11:2] == 10'h002) || (request_addr == 12'h002 && request_we);
  assign targets_stopped = &(stopped | ~caller_mask);
  assign refused = (caller_mask == 8'd0 && !to_top) || (select == 4'd8 && !request_we) || (guarded && !targets_stopped);
  assign top_error = (request_addr[11:2] != 10'd0) || (request_we && request_addr[1:0] != 2'd1);

  always_comb begin
    case (request_addr[1:0])
      2'd0: top_rdata = TOP_ID;
      2'd1: top_rdata = {24'd0, run};
      2'd2: top_rdata = {24'd0, stopped};
      default: top_rdata = chunks;
    endcase
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_RELEASE;
      core_busy <= 1'b1;
      core_ack <= 1'b0;
      issue <= 1'b0;
      run <= '0;
    end else begin
      issue <= 1'b0;
      case (state)
        WAIT_REQUEST: begin
          if (request_seen) begin
            core_busy <= 1'b1;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (refused || to_top) begin
            core_ack <= 1'b1;
            state <= WAIT_RELEASE;
          end else begin
            issue <= 1'b1;
            state <= WAIT_CALLERS;
          end
          if (to_top && !top_error && request_we) begin
            run <= request_wdata[7:0];
          end
        end
        WAIT_CALLERS: begin
          if ((acked | response_ack) == target) begin
            core_ack <= 1'b1;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!request_seen) begin
            core_busy <= 1'b0;
            core_ack <= 1'b0;
            state <= WAIT_REQUEST;
          end
        end
      endcase
    end
  end

  // result for the front
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      target <= caller_mask;
      acked <= '0;
      core_err <= refused || (to_top && top_error);
      core_rdata <= (to_top && !request_we) ? top_rdata : '0;
    end else if (state == WAIT_CALLERS) begin
      acked <= acked | response_ack;
      core_err <= core_err || response_err;
      core_rdata <= core_rdata | (request_we ? '0 : response_rdata);
    end
  end

  // status and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= '1;
      counted <= 1'b0;
      chunks <= '0;
    end else begin
      stopped <= ~run & credits_full & caller_idle;
      counted <= dispatched;
      chunks <= chunks + 32'(counted);
    end
  end

endmodule
