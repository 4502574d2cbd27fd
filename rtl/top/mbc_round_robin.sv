module mbc_round_robin (
  input  logic [7:0] request,
  input  logic [2:0] last,
  output logic [7:0] grant,
  output logic [2:0] grant_index
);

  logic [7:0] after_last;
  logic [7:0] upper;
  logic [7:0] upper_first;
  logic [7:0] request_first;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      after_last[i] = 3'(i) > last;
    end
  end

  assign upper = request & after_last;

  // lowest request above the last grant, else the lowest overall, both found side by side
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      upper_first[i] = upper[i] && !(|(upper & ((8'd1 << i) - 8'd1)));
      request_first[i] = request[i] && !(|(request & ((8'd1 << i) - 8'd1)));
    end
  end

  assign grant = (|upper) ? upper_first : request_first;

  assign grant_index[0] = |(grant & 8'b1010_1010);
  assign grant_index[1] = |(grant & 8'b1100_1100);
  assign grant_index[2] = |(grant & 8'b1111_0000);

endmodule
