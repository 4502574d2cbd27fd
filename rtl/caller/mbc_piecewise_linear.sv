module mbc_piecewise_linear (
  input  logic [7:0] value,
  input  logic       tanh,
  output logic [7:0] result
);

  logic       negative;
  logic [7:0] magnitude;
  logic [8:0] point;
  logic [7:0] curve;
  logic [7:0] sigmoid;
  logic [6:0] tanh_magnitude;
  logic [7:0] tanh_result;

  // tanh reads the sigmoid table at twice the input
  assign negative = value[7];
  assign magnitude = negative ? 8'd0 - value : value;
  assign point = tanh ? {magnitude, 1'b0} : {1'b0, magnitude};

  always_comb begin
    if (point >= 9'd80) begin
      curve = 8'd128;
    end else if (point >= 9'd38) begin
      curve = 8'd108 + 8'(point[8:2]);
    end else if (point >= 9'd16) begin
      curve = 8'd80 + point[7:0];
    end else begin
      curve = 8'd64 + {point[6:0], 1'b0};
    end
  end

  assign sigmoid = negative ? 8'd128 - curve : curve;

  // 2 f - 128, limited to 127
  assign tanh_magnitude = curve[7] ? 7'd127 : {curve[5:0], 1'b0};
  assign tanh_result = negative ? 8'd0 - {1'b0, tanh_magnitude} : {1'b0, tanh_magnitude};

  assign result = tanh ? tanh_result : sigmoid;

endmodule
