// Bilinear background at the two pixels of a beat. The four samples of the
// current position are kept in registers, and the sample that the next step
// of j0 will need is read from the slot SRAMs 16 beats ahead. The first three
// samples of both rows of the next line are read at the start of each line,
// and those of line 0 when the frame is about to start, so no SRAM read lies
// on the pixel path.
module dre_interp (
  input  logic          clk,
  input  logic          rst,

  input  logic [5:0]    width_blocks,
  input  logic [6:0]    bands,
  input  logic          frame_prefetch,
  output logic          prefetch_done,

  input  logic          beat_valid,
  input  logic [9:0]    beat_x,
  input  logic [10:0]   beat_y,
  input  logic [31:0]   beat_pixels,

  output logic          read_next_even,
  output logic          read_next_odd,
  output logic          read_en_even,
  output logic [7:0]    read_addr_even,
  output logic          read_en_odd,
  output logic [7:0]    read_addr_odd,
  input  logic [127:0]  read_data_even,
  input  logic [127:0]  read_data_odd,

  output logic [15:0]   bg_even,
  output logic [15:0]   bg_odd,
  output logic [15:0]   pixel_even,
  output logic [15:0]   pixel_odd
);

  // frame geometry
  logic [5:0] last_column;
  logic [6:0] last_group;
  logic [5:0] last_row;

  assign last_column = {5'(width_blocks - 6'd1), 1'b1};
  assign last_group  = {5'(width_blocks - 6'd1), 2'b11};
  assign last_row    = 6'(bands - 7'd1);

  // samples prefetched by the read engine
  logic [15:0] line_top [3];
  logic [15:0] line_bottom [3];
  logic [5:0]  line_row_top;
  logic [5:0]  line_row_bottom;
  logic [5:0]  line_fy;
  logic [15:0] ahead_top;
  logic [15:0] ahead_bottom;
  logic [5:0]  row_top;
  logic [5:0]  row_bottom;

  // E2 position
  logic       line_start;
  logic       advance;
  logic       fx_zero;
  logic [5:0] fx_even;
  logic [5:0] fx_odd;

  assign line_start = beat_x == 10'd0;
  assign advance    = beat_x[3:0] == 4'b1000 && beat_x[9:4] != 6'd0;
  assign fx_zero    = beat_x[9:3] == 7'd0 || beat_x[9:3] == last_group;
  assign fx_even    = fx_zero ? 6'd0 : {!beat_x[3], beat_x[2:0], 2'b01};
  assign fx_odd     = fx_zero ? 6'd0 : {!beat_x[3], beat_x[2:0], 2'b11};

  // E2 sample selection
  logic [15:0] top_left;
  logic [15:0] top_right;
  logic [15:0] bottom_left;
  logic [15:0] bottom_right;
  logic [15:0] next_top_left;
  logic [15:0] next_top_right;
  logic [15:0] next_bottom_left;
  logic [15:0] next_bottom_right;
  logic [5:0]  fy;
  logic [5:0]  fx_even_2;
  logic [5:0]  fx_odd_2;
  logic [16:0] top_slope;
  logic [16:0] bottom_slope;
  logic [31:0] pixels_2;

  always_comb begin
    if (line_start) begin
      next_top_left     = line_top[0];
      next_top_right    = line_top[1];
      next_bottom_left  = line_bottom[0];
      next_bottom_right = line_bottom[1];
    end else if (advance) begin
      next_top_left     = top_right;
      next_top_right    = ahead_top;
      next_bottom_left  = bottom_right;
      next_bottom_right = ahead_bottom;
    end else begin
      next_top_left     = top_left;
      next_top_right    = top_right;
      next_bottom_left  = bottom_left;
      next_bottom_right = bottom_right;
    end
  end

  // The E2 registers load only with pixel beats, because they also hold the
  // samples of the current position for the next beat.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      top_left     <= next_top_left;
      top_right    <= next_top_right;
      bottom_left  <= next_bottom_left;
      bottom_right <= next_bottom_right;
      top_slope    <= {1'b0, next_top_right} - {1'b0, next_top_left};
      bottom_slope <= {1'b0, next_bottom_right} - {1'b0, next_bottom_left};
      fx_even_2    <= fx_even;
      fx_odd_2     <= fx_odd;
      pixels_2     <= beat_pixels;
      if (line_start) begin
        fy <= line_fy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && line_start) begin
      row_top    <= line_row_top;
      row_bottom <= line_row_bottom;
    end
  end

  // read requests
  logic        request_valid;
  logic        request_line;
  logic        request_frame;
  logic [10:0] request_y;
  logic [5:0]  request_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= frame_prefetch || (beat_valid && (line_start || advance));
    end
  end

  always_ff @(posedge clk) begin
    request_line  <= frame_prefetch || line_start;
    request_frame <= frame_prefetch;
    request_y     <= frame_prefetch ? 11'd0 : beat_y + 11'd1;
    request_group <= beat_x[9:4];
  end

  // rows of the requested line
  logic       above_band;
  logic [6:0] band_step;
  logic [5:0] first_row;
  logic [5:0] first_fy;
  logic [5:0] line_top_row;
  logic [5:0] line_bottom_row;
  logic [5:0] line_weight;

  assign above_band = request_y[10:4] == 7'd0;
  assign band_step  = request_y[10:4] - 7'd1;
  assign first_row  = band_step[6:1];
  assign first_fy   = {band_step[0], request_y[3:0], 1'b1};

  always_comb begin
    if (above_band) begin
      line_top_row = 6'd0;
      line_weight  = 6'd0;
    end else if (first_row >= last_row) begin
      line_top_row = last_row;
      line_weight  = 6'd0;
    end else begin
      line_top_row = first_row;
      line_weight  = first_fy;
    end
  end

  assign line_bottom_row = (line_top_row == last_row) ? line_top_row : line_top_row + 6'd1;

  // column of the requested sample
  logic [6:0] ahead_column;
  logic [5:0] fetch_column;
  logic [5:0] fetch_top;
  logic [5:0] fetch_bottom;
  logic [5:0] even_row;
  logic [5:0] odd_row;

  assign ahead_column = {1'b0, request_group} + 7'd2;
  assign fetch_column = request_line ? 6'd0 : (ahead_column > {1'b0, last_column}) ? last_column : ahead_column[5:0];
  assign fetch_top    = request_line ? line_top_row : row_top;
  assign fetch_bottom = request_line ? line_bottom_row : row_bottom;
  assign even_row     = fetch_top[0] ? fetch_bottom : fetch_top;
  assign odd_row      = fetch_top[0] ? fetch_top : fetch_bottom;

  // read enables, and their next state for the SRAMs' clock gates
  assign read_next_even = request_valid && !(fetch_top[0] && fetch_bottom[0]);
  assign read_next_odd  = request_valid && (fetch_top[0] || fetch_bottom[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en_even <= 1'b0;
      read_en_odd  <= 1'b0;
    end else begin
      read_en_even <= read_next_even;
      read_en_odd  <= read_next_odd;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_even <= {even_row[5:1], fetch_column[5:3]};
    read_addr_odd  <= {odd_row[5:1], fetch_column[5:3]};
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_line) begin
      line_row_top    <= line_top_row;
      line_row_bottom <= line_bottom_row;
      line_fy         <= line_weight;
    end
  end

  // read in flight
  logic       access_valid;
  logic       access_line;
  logic       access_frame;
  logic [2:0] access_lane;
  logic       access_top_odd;
  logic       access_bottom_odd;
  logic       capture_valid;
  logic       capture_line;
  logic       capture_frame;
  logic [2:0] capture_lane;
  logic       capture_top_odd;
  logic       capture_bottom_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid  <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      access_valid  <= request_valid;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_line        <= request_line;
    access_frame       <= request_frame;
    access_lane        <= fetch_column[2:0];
    access_top_odd     <= fetch_top[0];
    access_bottom_odd  <= fetch_bottom[0];
    capture_line       <= access_line;
    capture_frame      <= access_frame;
    capture_lane       <= access_lane;
    capture_top_odd    <= access_top_odd;
    capture_bottom_odd <= access_bottom_odd;
  end

  // capture of the read data
  logic [127:0] top_word;
  logic [127:0] bottom_word;
  logic [1:0]   third_lane;

  assign top_word    = capture_top_odd ? read_data_odd : read_data_even;
  assign bottom_word = capture_bottom_odd ? read_data_odd : read_data_even;

  // a two-sample line repeats its last sample as the third
  assign third_lane = (width_blocks == 6'd1) ? 2'd1 : 2'd2;

  always_ff @(posedge clk) begin
    if (capture_valid && capture_line) begin
      line_top[0]    <= top_word[15:0];
      line_top[1]    <= top_word[31:16];
      line_top[2]    <= top_word[16*third_lane +: 16];
      line_bottom[0] <= bottom_word[15:0];
      line_bottom[1] <= bottom_word[31:16];
      line_bottom[2] <= bottom_word[16*third_lane +: 16];
    end
  end

  // The line start loads the third sample ahead; a read for a step of j0 is
  // never in flight then, since steps are at least eight beats from a line end.
  always_ff @(posedge clk) begin
    if (capture_valid && !capture_line) begin
      ahead_top    <= top_word[16*capture_lane +: 16];
      ahead_bottom <= bottom_word[16*capture_lane +: 16];
    end else if (beat_valid && line_start) begin
      ahead_top    <= line_top[2];
      ahead_bottom <= line_bottom[2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_done <= 1'b0;
    end else begin
      prefetch_done <= capture_valid && capture_frame;
    end
  end

  // E3 horizontal interpolation, E4 row difference, E5 vertical interpolation
  // and rounding, for each lane
  logic [15:0] pixel_lane [2];
  logic [5:0]  fx_lane [2];
  logic [15:0] bg_lane [2];

  assign pixel_lane[0] = pixels_2[15:0];
  assign pixel_lane[1] = pixels_2[31:16];
  assign fx_lane[0]    = fx_even_2;
  assign fx_lane[1]    = fx_odd_2;

  logic [5:0]  fy_3;
  logic [5:0]  fy_4;
  logic [15:0] pixel_3 [2];
  logic [15:0] pixel_4 [2];
  logic [15:0] pixel_5 [2];

  always_ff @(posedge clk) begin
    fy_3 <= fy;
    fy_4 <= fy_3;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [23:0] top_sum;
    logic signed [23:0] bottom_sum;
    logic [21:0]        top_3;
    logic [21:0]        bottom_3;
    logic [21:0]        top_4;
    logic signed [22:0] rise_4;
    logic signed [29:0] vertical_sum;

    assign top_sum    = $signed({2'b00, top_left, 6'd0}) + $signed(top_slope) * $signed({1'b0, fx_lane[lane]});
    assign bottom_sum = $signed({2'b00, bottom_left, 6'd0}) + $signed(bottom_slope) * $signed({1'b0, fx_lane[lane]});

    always_ff @(posedge clk) begin
      top_3          <= top_sum[21:0];
      bottom_3       <= bottom_sum[21:0];
      pixel_3[lane]  <= pixel_lane[lane];
    end

    always_ff @(posedge clk) begin
      top_4         <= top_3;
      rise_4        <= $signed({1'b0, bottom_3}) - $signed({1'b0, top_3});
      pixel_4[lane] <= pixel_3[lane];
    end

    assign vertical_sum = $signed({2'b00, top_4, 6'd0}) + rise_4 * $signed({1'b0, fy_4}) + 30'sd2048;

    always_ff @(posedge clk) begin
      bg_lane[lane] <= vertical_sum[27:12];
      pixel_5[lane] <= pixel_4[lane];
    end
  end

  assign bg_even    = bg_lane[0];
  assign bg_odd     = bg_lane[1];
  assign pixel_even = pixel_5[0];
  assign pixel_odd  = pixel_5[1];

endmodule
