// Pyramid level 2 to 5, with its line buffer in the shared SRAM
//
// Each input value pair gives a rounded horizontal average. On even rows the
// averages are packed four to a word and written, on odd rows the stored word
// is prefetched and the rounded vertical average goes to the next level.
// Level 5 writes both rows (the odd one at word 16 up), so that the top can
// send a coarse row only once its band is complete.
module dre_pyramid_level #(
  parameter int LEVEL = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [5:0]  width_blocks,

  input  logic        in_valid,
  input  logic [15:0] in_value,
  input  logic [9:0]  in_col,
  input  logic [4:0]  in_line,

  output logic        out_valid,
  output logic [15:0] out_value,
  output logic [9:0]  out_col,
  output logic [4:0]  out_line,

  output logic        mem_request,
  output logic        mem_request_next,
  output logic        mem_write,
  output logic [6:0]  mem_word,
  output logic [63:0] mem_wdata,
  input  logic        mem_grant,
  input  logic [63:0] mem_rdata,

  output logic        band_written,
  output logic        busy
);

  localparam bit LAST = (LEVEL == 5);

  logic        gated_clk;
  logic        h_valid;
  logic [15:0] h_value;
  logic [9:0]  h_col;
  logic [4:0]  h_line;
  logic        read_pending;
  logic        read_target;
  logic        request_band;
  logic [15:0] pair_first;
  logic [16:0] pair_sum;
  logic [15:0] lanes [4];
  logic [63:0] stored [2];
  logic [9:0]  last_col;
  logic [6:0]  last_word;
  logic        row_odd;
  logic [1:0]  lane;
  logic [6:0]  word;
  logic        word_end;
  logic        new_write;
  logic        new_read;
  logic        follow_read;
  logic [6:0]  write_word;
  logic [15:0] upper;
  logic [16:0] vertical_sum;

  // Line geometry
  assign last_col  = ({4'd0, width_blocks} << (6 - LEVEL)) - 10'd1;
  assign last_word = last_col[8:2];

  dre_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | h_valid | read_pending),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Horizontal pair
  assign pair_sum = {1'b0, pair_first} + {1'b0, in_value} + 17'd1;

  always_ff @(posedge gated_clk) begin
    if (in_valid && !in_col[0]) begin
      pair_first <= in_value;
    end
    h_value <= pair_sum[16:1];
    h_col   <= {1'b0, in_col[9:1]};
    h_line  <= in_line;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= in_valid && in_col[0];
    end
  end

  // Word position of the average
  assign row_odd  = h_line[LEVEL-1];
  assign lane     = h_col[1:0];
  assign word     = h_col[8:2];
  assign word_end = (lane == 2'd3) || (h_col == last_col);

  always_ff @(posedge gated_clk) begin
    if (h_valid && (LAST || !row_odd)) begin
      lanes[lane] <= h_value;
    end
  end

  // Memory requests
  // A level has one request at a time. The slot plan serves it within 8
  // cycles, well before the level can form its next request.
  assign new_write   = h_valid && word_end && (LAST || !row_odd);
  assign new_read    = !LAST && h_valid && row_odd && (lane == 2'd0) && (word != last_word);
  assign follow_read = !LAST && mem_grant && mem_write && (mem_word == 7'd0);

  // The odd row of level 5 goes to words 16 to 31 of its area
  assign write_word = LAST ? {2'b00, row_odd, word[3:0]} : word;

  // next request, also for the clock gate of the shared SRAM
  assign mem_request_next = new_write || new_read || follow_read || (mem_request && !mem_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_request <= 1'b0;
    end else begin
      mem_request <= mem_request_next;
    end
  end

  // After the first word of an even row is written, the same word is read
  // back into the buffer of the odd row, so that the odd row starts with it.
  always_ff @(posedge clk) begin
    if (new_write) begin
      mem_write    <= 1'b1;
      mem_word     <= write_word;
      request_band <= LAST && row_odd && (h_col == last_col);
    end else if (new_read) begin
      mem_write    <= 1'b0;
      mem_word     <= word + 7'd1;
      request_band <= 1'b0;
    end else if (follow_read) begin
      mem_write    <= 1'b0;
      mem_word     <= 7'd0;
      request_band <= 1'b0;
    end
  end

  assign mem_wdata    = {lanes[3], lanes[2], lanes[1], lanes[0]};
  assign band_written = mem_grant && request_band;

  // Read data capture
  // No reset: the request that a grant needs is cleared by reset.
  always_ff @(posedge clk) begin
    read_pending <= mem_grant && !mem_write;
  end

  always_ff @(posedge clk) begin
    if (mem_grant) begin
      read_target <= mem_word[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      stored[read_target] <= mem_rdata;
    end
  end

  // Vertical average on odd rows
  generate
    if (LAST) begin : g_last
      assign out_valid = 1'b0;
      assign out_value = 16'd0;
      assign out_col   = 10'd0;
      assign out_line  = 5'd0;
      assign upper        = 16'd0;
      assign vertical_sum = 17'd0;
    end else begin : g_inner
      logic        valid_q;
      logic [15:0] value_q;
      logic [9:0]  col_q;
      logic [4:0]  line_q;

      assign upper        = stored[word[0]][16*lane +: 16];
      assign vertical_sum = {1'b0, upper} + {1'b0, h_value} + 17'd1;

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= h_valid && row_odd;
        end
      end

      always_ff @(posedge gated_clk) begin
        value_q <= vertical_sum[16:1];
        col_q   <= h_col;
        line_q  <= h_line;
      end

      assign out_valid = valid_q;
      assign out_value = value_q;
      assign out_col   = col_q;
      assign out_line  = line_q;
    end
  endgenerate

  // Work that can still complete a band: values on their way to level 5,
  // and the level 5 write that ends a band
  assign busy = h_valid | (LAST ? mem_request : out_valid);

endmodule
