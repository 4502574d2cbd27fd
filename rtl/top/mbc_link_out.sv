module mbc_link_out #(
  parameter int WIDTH = 129,
  parameter int CONTROL_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space_next,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DATA_BITS = WIDTH - CONTROL_BITS;

  logic                 spare_valid;
  logic [DATA_BITS-1:0] spare_data;
  logic [DATA_BITS-1:0] head_data;
  logic                 head_free;
  logic                 head_load;
  logic                 spare_load;
  logic                 head_valid_next;
  logic                 spare_valid_next;

  assign head_free = !out_valid || out_ready;
  assign head_load = head_free && (spare_valid || push);
  assign spare_load = push && (spare_valid || !head_free);
  assign head_valid_next = head_load || !head_free;
  assign spare_valid_next = spare_load || (spare_valid && !head_free);

  // a push is only made against space promised a cycle ahead
  assign space_next = !(head_valid_next && spare_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // Both banks load on the ready input in the same cycle. They have no clock gates, because a gate's enable would
  // have to settle a subtree's delay ahead of its registers and leave the input's budget short.
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : push_data[DATA_BITS-1:0];
    end
    if (spare_load) begin
      spare_data <= push_data[DATA_BITS-1:0];
    end
  end

  // control bits such as last are reset, so that they are never unknown while valid is low
  if (CONTROL_BITS > 0) begin : g_control
    logic [CONTROL_BITS-1:0] head_control;
    logic [CONTROL_BITS-1:0] spare_control;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_control <= '0;
        spare_control <= '0;
      end else begin
        if (head_load) begin
          head_control <= spare_valid ? spare_control : push_data[WIDTH-1:DATA_BITS];
        end
        if (spare_load) begin
          spare_control <= push_data[WIDTH-1:DATA_BITS];
        end
      end
    end

    assign out_data = {head_control, head_data};
  end else begin : g_data
    assign out_data = head_data;
  end

endmodule
