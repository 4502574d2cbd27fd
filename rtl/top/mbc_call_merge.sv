module mbc_call_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      caller_valid,
  output logic [7:0]      ready_next,
  input  logic [56:0]     west_chain,
  input  logic [56:0]     east_chain,
  output logic [7:0]      record_pending,
  output logic            call_valid,
  input  logic            call_ready,
  output logic [63:0]     call_data
);

  logic [7:0]      caller_ready;
  logic [7:0]      waiting;
  logic [7:0]      pick;
  logic [2:0]      pick_index;
  logic [2:0]      grant_index;
  logic [7:0]      taken;
  logic            start;
  logic            space_held;
  logic            taken_held;
  logic [2:0]      index_held;
  logic [56:0]     west_held;
  logic [56:0]     east_held;
  logic [56:0]     merged_record;
  logic            space_next;
  logic [7:0]      sent_from;
  logic [7:0][1:0] pending_count;

  // a record seen but not taken is still there a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= caller_valid & ~caller_ready;
    end
  end

  mbc_round_robin u_round_robin (
    .request(waiting & ~caller_ready),
    .last(grant_index),
    .grant(pick),
    .grant_index(pick_index)
  );

  // A record takes a cycle along the band to a register and another to the output stage. The ports keep copies
  // of the ready register, loaded from ready_next, which must not wait for the ready input. A record is therefore
  // taken only on the output stage's registered promise of space, and only when no earlier record is still on its
  // way, so at most every third cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_held <= 1'b0;
    end else begin
      space_held <= space_next;
    end
  end

  assign start = (|pick) && space_held && !(|caller_ready) && !taken_held;
  assign ready_next = pick & {8{start}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      caller_ready <= '0;
      grant_index <= 3'd7;
    end else begin
      caller_ready <= ready_next;
      if (start) begin
        grant_index <= pick_index;
      end
    end
  end

  assign taken = caller_valid & caller_ready;

  // The ports mask their records with the ready. The east half's register stands in the middle of the band and
  // the west half's at the output stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_held <= 1'b0;
    end else begin
      taken_held <= |taken;
    end
  end

  always_ff @(posedge clk) begin
    index_held <= grant_index;
    west_held <= west_chain;
    east_held <= east_chain;
  end

  // A record leaves bits 31, 27 and 23:22 at zero, and the instance field (30:28) is filled in here.
  assign merged_record = west_held | east_held;

  mbc_link_out #(
    .WIDTH(64)
  ) u_out (
    .clk(clk),
    .rst_n(rst_n),
    .push(taken_held),
    .push_data({merged_record[56:25], 1'b0, index_held, 1'b0, merged_record[24:22], 2'd0, merged_record[21:0]}),
    .space_next(space_next),
    .out_valid(call_valid),
    .out_ready(call_ready),
    .out_data(call_data)
  );

  // records of each caller still in the top
  assign sent_from = {7'd0, call_valid && call_ready} << call_data[30:28];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        pending_count[i] <= pending_count[i] + 2'(taken[i]) - 2'(sent_from[i]);
      end
    end
  end

  // A record in the caller's port stage counts as well. The stage's head is valid whenever it holds a record, so
  // caller_valid covers both of its entries.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      record_pending[i] = caller_valid[i] || (pending_count[i] != 2'd0);
    end
  end

endmodule
