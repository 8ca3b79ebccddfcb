// Box-filter scaling (sum * 41943 + 2**19) >> 20 in two register stages
module dre_box_scale (
  input  logic        clk,
  input  logic [20:0] sum,
  output logic [15:0] value
);

  logic [27:0] high_part;
  logic [28:0] low_part;
  logic [35:0] product;
  logic [16:0] rounded;

  // 41943 is 0xA3D7, taken as 163 * 256 + 215
  always_ff @(posedge clk) begin
    high_part <= sum * 28'd163;
    low_part  <= sum * 29'd215;
  end

  always_ff @(posedge clk) begin
    product <= {high_part, 8'd0} + {7'd0, low_part};
  end

  // Adding 2**19 only changes bits 19 up, so the rounding is done on them.
  // The largest sum, 25 * 65535, scales to 65535.44, so the result needs no
  // saturation.
  assign rounded = product[35:19] + 17'd1;
  assign value   = rounded[16:1];

endmodule
