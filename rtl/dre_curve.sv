// Compression curve of one lane. Every segment start is compared with the
// background, the highest segment from 1 up whose start is at most the
// background is selected (segment 0 if none), and the pixel gets the
// segment's offset plus its slope times the distance from the start.
module dre_curve #(
  parameter int NUM_SEGMENTS = 32
) (
  input  logic                          clk,
  input  logic [15:0]                   bg,
  input  logic [15:0]                   pixel,
  input  logic [NUM_SEGMENTS-1:0][15:0] seg_start,
  input  logic [NUM_SEGMENTS-1:0][15:0] seg_slope,
  input  logic [NUM_SEGMENTS-1:0][15:0] seg_offset,
  output logic [15:0]                   result
);

  // E6 compare
  logic [NUM_SEGMENTS-1:0] reached;
  logic [NUM_SEGMENTS-1:0] reached_q;
  logic [15:0]             bg_6;
  logic [15:0]             pixel_6;

  always_comb begin
    reached[0] = 1'b0;
    for (int i = 1; i < NUM_SEGMENTS; i++) begin
      reached[i] = seg_start[i] <= bg;
    end
  end

  always_ff @(posedge clk) begin
    reached_q <= reached;
    bg_6      <= bg;
    pixel_6   <= pixel;
  end

  // E7 priority encode and select
  logic [NUM_SEGMENTS-1:0] higher;
  logic [NUM_SEGMENTS-1:0] chosen;
  logic [15:0]             start_pick;
  logic [15:0]             slope_pick;
  logic [15:0]             offset_pick;

  always_comb begin
    higher[NUM_SEGMENTS-1] = 1'b0;
    for (int i = NUM_SEGMENTS - 2; i >= 0; i--) begin
      higher[i] = higher[i+1] | reached_q[i+1];
    end
  end

  always_comb begin
    chosen[0] = !higher[0];
    for (int i = 1; i < NUM_SEGMENTS; i++) begin
      chosen[i] = reached_q[i] && !higher[i];
    end
  end

  always_comb begin
    start_pick  = '0;
    slope_pick  = '0;
    offset_pick = '0;
    for (int i = 0; i < NUM_SEGMENTS; i++) begin
      start_pick  = start_pick | (seg_start[i] & {16{chosen[i]}});
      slope_pick  = slope_pick | (seg_slope[i] & {16{chosen[i]}});
      offset_pick = offset_pick | (seg_offset[i] & {16{chosen[i]}});
    end
  end

  logic [15:0] start_7;
  logic [15:0] slope_7;
  logic [15:0] offset_7;
  logic [15:0] bg_7;
  logic [15:0] pixel_7;

  always_ff @(posedge clk) begin
    start_7  <= start_pick;
    slope_7  <= slope_pick;
    offset_7 <= offset_pick;
    bg_7     <= bg_6;
    pixel_7  <= pixel_6;
  end

  // E8 distance from the segment start
  logic signed [16:0] distance;
  logic signed [15:0] slope_8;
  logic [15:0]        offset_8;
  logic [15:0]        pixel_8;

  always_ff @(posedge clk) begin
    distance <= $signed({1'b0, bg_7}) - $signed({1'b0, start_7});
    slope_8  <= $signed(slope_7);
    offset_8 <= offset_7;
    pixel_8  <= pixel_7;
  end

  // E9 partial products, distance split at bit 9
  logic signed [25:0] product_low;
  logic signed [23:0] product_high;
  logic [15:0]        offset_9;
  logic [15:0]        pixel_9;

  always_ff @(posedge clk) begin
    product_low  <= slope_8 * $signed({1'b0, distance[8:0]});
    product_high <= slope_8 * $signed(distance[16:9]);
    offset_9     <= offset_8;
    pixel_9      <= pixel_8;
  end

  // E10 product sum with rounding, and pixel plus offset
  logic signed [33:0] product;
  logic signed [25:0] correction;
  logic signed [17:0] base;

  assign product = 34'(product_low) + (34'(product_high) <<< 9) + 34'sd128;

  always_ff @(posedge clk) begin
    correction <= product[33:8];
    base       <= $signed({2'b00, pixel_9}) + 18'(signed'(offset_9));
  end

  // E11 sum and saturation
  logic signed [26:0] total;

  assign total = 27'(base) + 27'(correction);

  always_ff @(posedge clk) begin
    if (total[26]) begin
      result <= 16'd0;
    end else if (total[25:16] != 10'd0) begin
      result <= 16'hffff;
    end else begin
      result <= total[15:0];
    end
  end

endmodule
