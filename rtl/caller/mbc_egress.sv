module mbc_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         result_valid,
  input  logic [2:0]   result_label,
  input  logic [31:0]  result_score,
  input  logic [31:0]  result_meta,
  input  logic         result_last,
  input  logic         pulse_take,
  output logic         engine_hold,
  input  logic         state_store_done,

  output logic         read_request,
  output logic         read_half,
  output logic [5:0]   read_slot,
  input  logic         read_grant,
  input  logic [511:0] state_read_data,

  output logic         sto_valid,
  input  logic         sto_ready,
  output logic [127:0] sto_data,
  output logic         sto_last,
  output logic         call_valid,
  input  logic         call_ready,
  output logic [63:0]  call_data,
  output logic         crd_well,
  output logic         call_sent
);

  localparam int RECORDS = 4;
  localparam int CHUNKS = 2;

  logic [56:0]        records [RECORDS];
  logic [1:0]         record_write_pointer;
  logic [1:0]         record_read_pointer;
  logic [2:0]         record_count;
  logic [2:0]         record_count_next;
  logic               record_push;
  logic               record_pop;
  logic [56:0]        record_head;
  logic               call_clk;
  logic [2:0]         records_pending;
  logic [2:0]         records_pending_next;

  logic [7:0]         chunk_pulses;
  logic [7:0]         chunk_calls;
  logic [29:0]        summaries [CHUNKS];
  logic [2:0]         summary_wait [CHUNKS];
  logic               summary_push;
  logic               summary_write_pointer;
  logic               summary_read_pointer;
  logic [1:0]         summary_count;
  logic [1:0]         summary_count_next;
  logic [29:0]        summary_head;
  logic [1:0]         stores_ready;
  logic [1:0]         in_flight;
  logic [1:0]         in_flight_next;

  logic               sending;
  logic [2:0]         beat;
  logic [1:0]         read_stage;
  logic               header_load;
  logic               sto_clk;
  logic [255:0]       read_half_data;
  logic [127:0]       beat_data;
  logic [127:0]       header;

  // call records
  assign record_push = result_valid & (result_label != 3'd0);
  assign record_pop = ~call_valid & (record_count != 3'd0);
  assign record_count_next = record_count + 3'(record_push) - 3'(record_pop);
  assign records_pending_next = records_pending + 3'(record_push) - 3'(call_sent);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write_pointer <= 2'd0;
      record_read_pointer <= 2'd0;
      record_count <= 3'd0;
      records_pending <= 3'd0;
      call_valid <= 1'b0;
      call_sent <= 1'b0;
    end else begin
      if (record_push) begin
        record_write_pointer <= record_write_pointer + 2'd1;
      end
      if (record_pop) begin
        record_read_pointer <= record_read_pointer + 2'd1;
      end
      record_count <= record_count_next;
      records_pending <= records_pending_next;
      if (call_valid) begin
        call_valid <= ~call_ready;
      end else begin
        call_valid <= record_count != 3'd0;
      end
      call_sent <= call_valid & call_ready;
    end
  end

  for (genvar entry = 0; entry < RECORDS; entry++) begin : g_record
    logic        record_clk;
    logic [56:0] record;

    mbc_clock_gate u_record_gate (
      .clk(clk),
      .enable(record_push & (record_write_pointer == 2'(entry))),
      .test_en(scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      record <= {result_score, result_label, result_meta[21:0]};
    end

    assign records[entry] = record;
  end

  // the output register is refilled only while it is empty, so call_ready
  // reaches nothing but call_valid and call_sent
  assign record_head = records[record_read_pointer];

  mbc_clock_gate u_call_gate (
    .clk(clk),
    .enable(record_pop),
    .test_en(scan_en),
    .gated_clk(call_clk)
  );

  always_ff @(posedge call_clk) begin
    call_data <= {record_head[56:25], 5'd0, record_head[24:22], 2'd0, record_head[21:0]};
  end

  // chunk summaries
  assign summary_push = result_valid & result_last;
  assign summary_count_next = summary_count + 2'(summary_push) - 2'(crd_well);
  assign in_flight_next = in_flight + 2'(pulse_take) - 2'(result_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_pulses <= 8'd0;
      chunk_calls <= 8'd0;
      summary_write_pointer <= 1'b0;
      summary_read_pointer <= 1'b0;
      summary_count <= 2'd0;
      stores_ready <= 2'd0;
      in_flight <= 2'd0;
      engine_hold <= 1'b0;
    end else begin
      if (summary_push) begin
        chunk_pulses <= 8'd0;
        chunk_calls <= 8'd0;
      end else if (result_valid) begin
        chunk_pulses <= chunk_pulses + 8'd1;
        chunk_calls <= chunk_calls + 8'(record_push);
      end
      if (summary_push) begin
        summary_write_pointer <= ~summary_write_pointer;
      end
      if (crd_well) begin
        summary_read_pointer <= ~summary_read_pointer;
      end
      summary_count <= summary_count_next;
      stores_ready <= stores_ready + 2'(state_store_done) - 2'(crd_well);
      in_flight <= in_flight_next;

      // a record entry and a summary entry are set aside for every pulse in
      // the engine, since each can still give a record and close its chunk
      engine_hold <= (4'(record_count_next) + 4'(in_flight_next) >= 4'(RECORDS))
                   | (3'(summary_count_next) + 3'(in_flight_next) >= 3'(CHUNKS));
    end
  end

  // each summary counts down the records still ahead of its chunk's last one
  for (genvar entry = 0; entry < CHUNKS; entry++) begin : g_summary
    logic        entry_push;
    logic        summary_clk;
    logic [29:0] summary;

    assign entry_push = summary_push & (summary_write_pointer == 1'(entry));

    mbc_clock_gate u_summary_gate (
      .clk(clk),
      .enable(entry_push),
      .test_en(scan_en),
      .gated_clk(summary_clk)
    );

    always_ff @(posedge summary_clk) begin
      summary <= {chunk_calls + 8'(record_push), chunk_pulses + 8'd1, result_meta[31:24], result_meta[21:16]};
    end

    assign summaries[entry] = summary;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        summary_wait[entry] <= 3'd0;
      end else if (entry_push) begin
        summary_wait[entry] <= records_pending_next;
      end else if (call_sent & (summary_wait[entry] != 3'd0)) begin
        summary_wait[entry] <= summary_wait[entry] - 3'd1;
      end
    end
  end

  assign summary_head = summaries[summary_read_pointer];

  // state return, one macro read for each beat
  assign header_load = ~sending & (summary_count != 2'd0) & (summary_wait[summary_read_pointer] == 3'd0)
                     & (stores_ready != 2'd0);
  assign read_request = sending & ~beat[2] & ~sto_valid & (read_stage == 2'b00);
  assign read_half = beat[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      beat <= 3'd0;
      read_stage <= 2'b00;
      read_slot <= 6'd0;
      sto_valid <= 1'b0;
      sto_last <= 1'b0;
      crd_well <= 1'b0;
    end else begin
      if (header_load) begin
        sending <= 1'b1;
      end else if (crd_well) begin
        sending <= 1'b0;
      end
      if (crd_well) begin
        beat <= 3'd0;
        read_slot <= read_slot + 6'd1;
      end else if (read_stage[1]) begin
        beat <= beat + 3'd1;
      end
      read_stage <= {read_stage[0], read_grant};
      if (sto_valid) begin
        sto_valid <= ~sto_ready;
      end else begin
        sto_valid <= header_load | read_stage[1];
      end
      if (header_load | read_stage[1]) begin
        sto_last <= read_stage[1] & (beat == 3'd3);
      end
      crd_well <= sto_valid & sto_ready & sto_last;
    end
  end

  assign header = {88'd0, summary_head[29:22], 8'd0, summary_head[13:6], summary_head[21:14], 2'd0,
                   summary_head[5:0]};
  assign read_half_data = beat[1] ? state_read_data[511:256] : state_read_data[255:0];
  assign beat_data = beat[0] ? read_half_data[255:128] : read_half_data[127:0];

  mbc_clock_gate u_sto_gate (
    .clk(clk),
    .enable(header_load | read_stage[1]),
    .test_en(scan_en),
    .gated_clk(sto_clk)
  );

  always_ff @(posedge sto_clk) begin
    if (read_stage[1]) begin
      sto_data <= beat_data;
    end else begin
      sto_data <= header;
    end
  end

endmodule
