// Display window of one lane: the pixel above the low level, scaled by the
// gain to 12 bits. The 16x16 product is split into two 16x8 halves in the
// first stage and summed with the rounding term in the second.
module dre_window (
  input  logic        clk,
  input  logic [15:0] pixel,
  input  logic [15:0] low,
  input  logic [15:0] gain,
  output logic [11:0] result
);

  // E12 subtract and clamp at zero
  logic [16:0] difference;
  logic [15:0] above_low;

  assign difference = {1'b0, pixel} - {1'b0, low};

  always_ff @(posedge clk) begin
    above_low <= difference[16] ? 16'd0 : difference[15:0];
  end

  // E13 partial products
  logic [23:0] product_low;
  logic [23:0] product_high;

  always_ff @(posedge clk) begin
    product_low  <= above_low * gain[7:0];
    product_high <= above_low * gain[15:8];
  end

  // E14 sum and rounding
  logic [31:0] scaled;
  logic [19:0] scaled_high;

  assign scaled = {8'd0, product_low} + {product_high, 8'd0} + 32'd2048;

  always_ff @(posedge clk) begin
    scaled_high <= scaled[31:12];
  end

  // E15 saturation
  always_ff @(posedge clk) begin
    result <= (scaled_high[19:12] != 8'd0) ? 12'd4095 : scaled_high[11:0];
  end

endmodule
