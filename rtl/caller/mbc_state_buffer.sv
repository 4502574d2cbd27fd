module mbc_state_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         state_load,
  output logic [511:0] state_load_data,
  input  logic         state_store,
  input  logic [511:0] state_store_data,
  output logic         state_store_done,

  input  logic         write_request,
  input  logic         write_half,
  input  logic [5:0]   write_slot,
  input  logic [255:0] write_data,
  output logic         write_grant,

  input  logic         read_request,
  input  logic         read_half,
  input  logic [5:0]   read_slot,
  output logic         read_grant
);

  logic [5:0]   load_slot;
  logic [5:0]   store_slot;
  logic         store_pending;
  logic         store_request;
  logic         store_grant;
  logic [5:0]   address;
  logic [1:0]   enable;
  logic         write;
  logic [1:0]   read_last_cycle;
  logic [255:0] macro_data [2];

  // port priority: engine load, engine store, ingress write, egress read
  assign store_request = state_store | store_pending;
  assign store_grant = store_request & ~state_load;
  assign write_grant = write_request & ~state_load & ~store_request;
  assign read_grant = read_request & ~state_load & ~store_request & ~write_request;

  always_comb begin
    if (state_load) begin
      address = load_slot;
    end else if (store_request) begin
      address = store_slot;
    end else if (write_request) begin
      address = write_slot;
    end else begin
      address = read_slot;
    end
  end

  assign write = store_grant | write_grant;
  assign enable[0] = state_load | store_grant | ((write_grant | read_grant) & ~(write_grant ? write_half : read_half));
  assign enable[1] = state_load | store_grant | ((write_grant | read_grant) & (write_grant ? write_half : read_half));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_slot <= 6'd0;
      store_slot <= 6'd0;
      store_pending <= 1'b0;
      read_last_cycle <= 2'b00;
      state_store_done <= 1'b0;
    end else begin
      if (state_load) begin
        load_slot <= load_slot + 6'd1;
      end
      if (store_grant) begin
        store_slot <= store_slot + 6'd1;
      end
      store_pending <= store_request & ~store_grant;
      read_last_cycle <= enable & ~{2{write}};
      state_store_done <= store_grant;
    end
  end

  // both halves of a slot
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [255:0] read_data;
    logic         capture_clk;
    logic [255:0] captured;

    mbc_state_ram u_ram (
      .clk(clk),
      .enable(enable[half]),
      .write(write),
      .address(address),
      .write_data(store_grant ? state_store_data[256*half +: 256] : write_data),
      .read_data(read_data)
    );

    // the macro outputs go straight into this register, which serves the
    // engine's load and the egress alike
    mbc_clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_last_cycle[half]),
      .test_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= read_data;
    end

    assign macro_data[half] = captured;
  end

  assign state_load_data = {macro_data[1], macro_data[0]};

endmodule
