module mbc_sequencer #(
  parameter int LANES = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pulse_valid,
  input  logic       pulse_last,
  input  logic       engine_hold,
  input  logic       state_store_done,
  input  logic       last_update,
  input  logic       result_valid,
  output logic       pulse_take,
  output logic       state_load,
  output logic       state_store,
  output logic       engine_idle,
  output logic       running,
  output logic       fetch_valid,
  output logic       fetch_first,
  output logic [4:0] fetch_bytes,
  output logic [6:0] column,
  output logic       output_group,
  output logic       output_start,
  output logic       current_load,
  output logic       current_from_port,
  output logic       lane_restart,
  output logic       lane_capture,
  output logic       lane_unload
);

  localparam int GATE_ROWS = 192;
  localparam int GATE_GROUPS = (GATE_ROWS + LANES - 1) / LANES;
  localparam int LAST_ROWS = GATE_ROWS - (GATE_GROUPS - 1) * LANES;
  localparam int PULSE_CYCLES = GATE_GROUPS * 76 + 64;
  localparam int GROUP_BITS = GATE_GROUPS >= 16 ? 5 : 4;
  localparam logic [GROUP_BITS-1:0] OUTPUT_GROUP = GROUP_BITS'(GATE_GROUPS);
  localparam logic [GROUP_BITS-1:0] LAST_GATE_GROUP = GROUP_BITS'(GATE_GROUPS - 1);

  logic [GROUP_BITS-1:0] group;
  logic [GROUP_BITS-1:0] next_group;
  logic [GROUP_BITS-1:0] following_group;
  logic [6:0]            next_column;
  logic                  next_running;
  logic                  group_end;
  logic                  pulse_end;
  logic                  chunk_open;
  logic                  store_open;
  logic                  result_pending;
  logic [2:0]            take_delay;
  logic [2:0]            port_delay;
  logic [2:0]            restart_delay;
  logic [3:0]            capture_delay;
  logic [3:0]            unload_delay;

  assign pulse_end = running && group_end && output_group;
  assign output_start = running && group_end && group == LAST_GATE_GROUP;
  assign pulse_take = (!running || pulse_end) && pulse_valid && !engine_hold;

  // step order
  always_comb begin
    next_running = running;
    next_group = group;
    next_column = column;
    if (pulse_take) begin
      next_running = 1'b1;
      next_group = '0;
      next_column = 7'd0;
    end else if (pulse_end) begin
      next_running = 1'b0;
    end else if (running && group_end) begin
      next_group = group + 1'b1;
      next_column = output_start ? 7'd12 : 7'd0;
    end else if (running) begin
      next_column = column + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    group <= next_group;
    column <= next_column;
    group_end <= next_column == 7'd75;
    output_group <= next_group == OUTPUT_GROUP;
  end

  // weight fetch of the next step
  assign fetch_valid = next_running;
  assign fetch_first = pulse_take;

  // The byte count of a step is worked out a cycle ahead for a pulse that goes on. A pulse's first step uses the
  // weight store's own count, so pulse_take reaches the read address only through the last select.
  assign following_group = next_column == 7'd75 ? next_group + 1'b1 : next_group;

  always_ff @(posedge clk) begin
    if (following_group == OUTPUT_GROUP) begin
      fetch_bytes <= 5'd7;
    end else if (following_group == LAST_GATE_GROUP) begin
      fetch_bytes <= 5'(LAST_ROWS);
    end else begin
      fetch_bytes <= 5'(LANES);
    end
  end

  // lane controls at the accumulate stage
  // restart leaves a cycle early, because every lane registers its own copy.
  always_ff @(posedge clk) begin
    restart_delay <= {restart_delay[1:0], column == 7'd0 || column == 7'd12};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_delay <= '0;
      unload_delay <= '0;
    end else begin
      capture_delay <= {capture_delay[2:0], running && column == 7'd12};
      unload_delay <= {unload_delay[2:0], running && group_end};
    end
  end

  assign lane_restart = restart_delay[2];
  assign lane_capture = capture_delay[3];
  assign lane_unload = unload_delay[3];

  // pulse and chunk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      chunk_open <= 1'b0;
      take_delay <= '0;
      port_delay <= '0;
      state_store <= 1'b0;
      store_open <= 1'b0;
      result_pending <= 1'b0;
    end else begin
      running <= next_running;
      if (pulse_take) begin
        chunk_open <= !pulse_last;
      end
      take_delay <= {take_delay[1:0], pulse_take};
      port_delay <= {port_delay[1:0], pulse_take && !chunk_open};
      state_store <= last_update && !chunk_open;
      if (state_store) begin
        store_open <= 1'b1;
      end else if (state_store_done) begin
        store_open <= 1'b0;
      end
      if (output_start) begin
        result_pending <= 1'b1;
      end else if (result_valid) begin
        result_pending <= 1'b0;
      end
    end
  end

  // state_load_data arrives two cycles after state_load
  assign state_load = port_delay[0];
  assign current_load = take_delay[2];
  assign current_from_port = port_delay[2];
  assign engine_idle = !running && !result_pending && !store_open;

`ifndef SYNTHESIS
  // The assertions hold once a reset has acted. Before the first one the registers keep their power-up values, and
  // at the top the callers' reset arrives a few cycles late through its synchronizer. The flag serves only the
  // assertions, so it stands with them outside synthesis.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // turn and cycles per pulse
  turn_one_cycle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !$past(output_start) || (running && output_group && column == 7'd12));

  pulse_period: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pulse_end || $past(pulse_take, PULSE_CYCLES));

  store_closed: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !state_store || !store_open);
`endif

endmodule
