// Histogram fold, percentile filter and window gain.
//
// After reset we clear both bin memories, one word a cycle. A fold first reads
// both bin memories two bins a cycle, filters the summed counts into the
// stream's recursive histogram in the 256x128 SRAM, clears the bin words behind
// the reads and sums the new histogram. A second pass reads the histogram back
// four bins a cycle and finds the low and high percentile bins against
// thresholds from that total, which are then filtered into the stream's levels
// and turned into the window gain by a sequential divider.
module dre_hist_fold (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [1:0]  stream,
  input  logic [3:0]  kh,
  input  logic [3:0]  kp,
  input  logic [15:0] qlo,
  input  logic [15:0] qhi,
  output logic        busy,
  output logic        init_busy,

  output logic        bin_read_next,
  output logic        bin_read_en,
  output logic [6:0]  bin_read_addr,
  input  logic [63:0] even_read_data,
  input  logic [63:0] odd_read_data,
  output logic        bin_clear_next,
  output logic        bin_clear_en,
  output logic [6:0]  bin_clear_addr,

  input  logic [1:0]  window_stream,
  output logic [15:0] window_low,
  output logic [15:0] window_gain
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DRAIN,
    PHASE_MERGE,
    PHASE_MULTIPLY,
    PHASE_SEARCH,
    PHASE_FILTER,
    PHASE_DIVIDE,
    PHASE_STORE
  } phase_t;

  // lane of the first prefix sum that is not below the threshold
  function automatic logic [1:0] first_reached(input logic [3:0] below);
    if (!below[0]) begin
      return 2'd0;
    end else if (!below[1]) begin
      return 2'd1;
    end else if (!below[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  phase_t      phase;
  logic [4:0]  step;
  logic [3:0]  stream_valid;
  logic [3:0]  store_enable;

  // fold parameters
  logic [1:0]  fold_stream;
  logic        prior_valid;
  logic [3:0]  hist_shift;
  logic [3:0]  pct_shift;
  logic [15:0] quantile_low;
  logic [15:0] quantile_high;

  // read sequencer and pipeline control
  logic        merge_reading;
  logic        merge_reading_next;
  logic        search_reading;
  logic        search_reading_next;
  logic [6:0]  read_index;
  logic [6:0]  read_index_next;
  logic        merge_capture_valid;
  logic        search_capture_valid;
  logic [6:0]  capture_index;
  logic [5:1]  merge_valid;
  logic [6:0]  merge_index [1:5];
  logic [4:1]  search_valid;
  logic [5:0]  search_index [1:4];
  logic        found_low;
  logic        found_high;

  // datapath, on the gated clock
  logic          datapath_clk;
  logic [63:0]   even_word;
  logic [63:0]   odd_word;
  logic [127:0]  histogram_word;
  logic [31:0]   count [2];
  logic [31:0]   prior [2];
  logic [32:0]   difference [2];
  logic [31:0]   prior_delayed [2];
  logic [33:0]   shifted [2];
  logic [31:0]   prior_aligned [2];
  logic [31:0]   filtered [2];
  logic [31:0]   filtered_held [2];
  logic [39:0]   total_sum;
  logic [31:0]   total;
  logic [31:0]   product_low;
  logic [15:0]   multiplier_low;
  logic [31:0]   product_high;
  logic [15:0]   multiplier_high;
  logic [35:0]   remaining_low;
  logic [35:0]   remaining_high;
  logic [32:0]   search_pair_low;
  logic [32:0]   search_pair_high;
  logic [31:0]   search_lane0;
  logic [31:0]   search_lane2;
  logic [33:0]   prefix [4];
  logic [3:0]    below_low;
  logic [3:0]    below_high;
  logic [7:0]    bin_low;
  logic [7:0]    bin_high;
  logic [16:0]   filter_difference_low;
  logic [16:0]   filter_difference_high;
  logic [17:0]   filter_shifted_low;
  logic [17:0]   filter_shifted_high;
  logic [15:0]   new_low;
  logic [15:0]   new_high;
  logic [15:0]   divisor;
  logic          small_range;
  logic [15:0]   remainder;
  logic [15:0]   quotient;

  // per-stream state, on one gated clock per stream
  logic [3:0]        stream_clk;
  logic [3:0][15:0]  level_low;
  logic [3:0][15:0]  level_high;
  logic [3:0][15:0]  gain;

  // histogram SRAM port
  logic          histogram_read_merge;
  logic          histogram_write;
  logic          histogram_ce;
  logic          histogram_ahead;
  logic [7:0]    histogram_addr;
  logic [127:0]  histogram_wdata;
  logic [127:0]  histogram_rdata;

  logic          start_accepted;
  logic          merge_done;
  logic          search_done;

  assign start_accepted = start && phase == PHASE_IDLE && !init_busy;
  assign merge_done     = merge_valid[5] && merge_index[5] == 7'd127;
  assign search_done    = search_valid[4] && search_index[4] == 6'd63;

  // sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      phase          <= PHASE_IDLE;
      step           <= 5'd0;
      busy           <= 1'b0;
      store_enable   <= 4'd0;
      stream_valid   <= 4'd0;
    end else begin
      if (busy) begin
        step <= step + 5'd1;
      end
      case (phase)
        PHASE_IDLE: begin
          if (start_accepted) begin
            phase <= PHASE_DRAIN;
            step  <= 5'd0;
            busy  <= 1'b1;
          end
        end

        // A fold can start in the cycle of the last counted pixel, whose
        // write reaches the bin memory two edges later. The first read
        // waits until then, so it never meets that write.
        PHASE_DRAIN: begin
          if (step == 5'd2) begin
            phase <= PHASE_MERGE;
          end
        end

        PHASE_MERGE: begin
          if (merge_done) begin
            phase <= PHASE_MULTIPLY;
            step  <= 5'd0;
          end
        end

        PHASE_MULTIPLY: begin
          if (step == 5'd17) begin
            phase <= PHASE_SEARCH;
          end
        end

        PHASE_SEARCH: begin
          if (search_done) begin
            phase <= PHASE_FILTER;
            step  <= 5'd0;
          end
        end

        PHASE_FILTER: begin
          if (step == 5'd4) begin
            phase <= PHASE_DIVIDE;
            step  <= 5'd0;
          end
        end

        PHASE_DIVIDE: begin
          if (step == 5'd15) begin
            phase                     <= PHASE_STORE;
            store_enable[fold_stream] <= 1'b1;
          end
        end

        PHASE_STORE: begin
          phase                     <= PHASE_IDLE;
          busy                      <= 1'b0;
          store_enable              <= 4'd0;
          stream_valid[fold_stream] <= 1'b1;
        end
      endcase
    end
  end

  // read sequencer
  // The next-state values also give the bin memories and the histogram SRAM
  // their accesses one cycle ahead, for their clock gates.
  always_comb begin
    merge_reading_next  = merge_reading;
    search_reading_next = search_reading;
    read_index_next     = read_index;
    if (phase == PHASE_DRAIN && step == 5'd2) begin
      merge_reading_next = 1'b1;
      read_index_next    = 7'd0;
    end
    if (phase == PHASE_MERGE) begin
      if (merge_reading) begin
        read_index_next = read_index + 7'd1;
      end
      if (read_index == 7'd127) begin
        merge_reading_next = 1'b0;
      end
    end
    if (phase == PHASE_MULTIPLY && step == 5'd17) begin
      search_reading_next = 1'b1;
      read_index_next     = 7'd0;
    end
    if (phase == PHASE_SEARCH) begin
      if (search_reading) begin
        read_index_next = read_index + 7'd1;
      end
      if (read_index == 7'd63) begin
        search_reading_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_reading  <= 1'b0;
      search_reading <= 1'b0;
      read_index     <= 7'd0;
    end else begin
      merge_reading  <= merge_reading_next;
      search_reading <= search_reading_next;
      read_index     <= read_index_next;
    end
  end

  // fold parameters
  always_ff @(posedge clk) begin
    if (start_accepted) begin
      fold_stream   <= stream;
      prior_valid   <= stream_valid[stream];
      hist_shift    <= stream_valid[stream] ? kh : 4'd0;
      pct_shift     <= stream_valid[stream] ? kp : 4'd0;
      quantile_low  <= qlo;
      quantile_high <= qhi;
    end
  end

  // bin memory clear, all words after reset and each word after its read
  assign bin_clear_next = init_busy ? bin_clear_en && bin_clear_addr != 7'd127 : merge_reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy      <= 1'b1;
      bin_clear_en   <= 1'b1;
      bin_clear_addr <= 7'd0;
    end else begin
      bin_clear_en <= bin_clear_next;
      if (init_busy) begin
        bin_clear_addr <= bin_clear_addr + 7'd1;
        if (bin_clear_addr == 7'd127) begin
          init_busy <= 1'b0;
        end
      end else begin
        bin_clear_addr <= read_index;
      end
    end
  end

  assign bin_read_next = merge_reading_next;
  assign bin_read_en   = merge_reading;
  assign bin_read_addr = read_index;

  // pipeline control
  always_ff @(posedge clk) begin
    if (rst) begin
      merge_capture_valid  <= 1'b0;
      search_capture_valid <= 1'b0;
      merge_valid          <= 5'd0;
      search_valid         <= 4'd0;
    end else begin
      merge_capture_valid  <= merge_reading;
      search_capture_valid <= search_reading;
      merge_valid          <= {merge_valid[4:1], merge_capture_valid};
      search_valid         <= {search_valid[3:1], search_capture_valid};
    end
  end

  always_ff @(posedge clk) begin
    capture_index   <= read_index;
    merge_index[1]  <= capture_index;
    search_index[1] <= capture_index[5:0];
    for (int i = 2; i <= 5; i++) begin
      merge_index[i] <= merge_index[i - 1];
    end
    for (int i = 2; i <= 4; i++) begin
      search_index[i] <= search_index[i - 1];
    end
  end

  dre_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Histogram SRAM. While merging, it is read for even pairs and written
  // after each odd pair. The pipeline from read to write is six cycles, an
  // even number, so a write never falls in a read cycle of the single port.
  assign histogram_read_merge = merge_reading && !read_index[0];
  assign histogram_write      = merge_valid[5] && merge_index[5][0];
  assign histogram_ce         = histogram_read_merge || histogram_write || search_reading;
  assign histogram_ahead      = (merge_reading_next && !read_index_next[0]) || (merge_valid[4] && merge_index[4][0])
                              || search_reading_next;
  assign histogram_wdata      = {filtered[1], filtered[0], filtered_held[1], filtered_held[0]};

  always_comb begin
    if (histogram_write) begin
      histogram_addr = {fold_stream, merge_index[5][6:1]};
    end else if (search_reading) begin
      histogram_addr = {fold_stream, read_index[5:0]};
    end else begin
      histogram_addr = {fold_stream, read_index[6:1]};
    end
  end

  dre_sram_256x128 u_histogram (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .gate_enable (histogram_ahead),
    .addr        (histogram_addr),
    .ce          (histogram_ce),
    .we          (histogram_write),
    .wdata       (histogram_wdata),
    .rdata       (histogram_rdata)
  );

  // Capture both bin words and the histogram word. Without a valid prior the
  // SRAM word is forced to zero here, so nothing unknown enters the fold.
  always_ff @(posedge datapath_clk) begin
    even_word <= even_read_data;
    odd_word  <= odd_read_data;
    if (merge_capture_valid && !capture_index[0]) begin
      histogram_word <= histogram_rdata & {128{prior_valid}};
    end else if (search_capture_valid) begin
      histogram_word <= histogram_rdata;
    end
  end

  // merge: h = min(2**32 - 1, even + odd) beside its prior H
  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [32:0] sum;
      sum         = {1'b0, even_word[32 * lane +: 32]} + {1'b0, odd_word[32 * lane +: 32]};
      count[lane] <= sum[31:0] | {32{sum[32]}};
      prior[lane] <= histogram_word[64 * merge_index[1][0] + 32 * lane +: 32];
    end
  end

  // recursion, with the rounding folded into the last add:
  // H + ((h - H + rnd(k)) >>> k) equals (2 H + 1 + ((2 (h - H)) >>> k)) >> 1
  always_ff @(posedge datapath_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [33:0] sum;
      difference[lane]    <= {1'b0, count[lane]} - {1'b0, prior[lane]};
      prior_delayed[lane] <= prior[lane];
      shifted[lane]       <= $signed({difference[lane], 1'b0}) >>> hist_shift;
      prior_aligned[lane] <= prior_delayed[lane];
      sum                 = {1'b0, prior_aligned[lane], 1'b1} + shifted[lane];
      filtered[lane]      <= sum[32:1];
    end
  end

  // total of the new histogram
  always_ff @(posedge datapath_clk) begin
    if (merge_valid[5] && !merge_index[5][0]) begin
      filtered_held <= filtered;
    end
    if (phase == PHASE_DRAIN) begin
      total_sum <= 40'd0;
    end else if (merge_valid[5]) begin
      total_sum <= total_sum + {8'd0, filtered[0]} + {8'd0, filtered[1]};
    end
  end

  // thresholds (T * q + 2**15) >> 16 by shift and add, low bit first
  always_ff @(posedge datapath_clk) begin
    if (phase == PHASE_MULTIPLY) begin
      if (step == 5'd0) begin
        total           <= (|total_sum[39:32]) ? 32'hffff_ffff : total_sum[31:0];
        product_low     <= 32'd0;
        product_high    <= 32'd0;
        multiplier_low  <= quantile_low;
        multiplier_high <= quantile_high;
      end else if (step <= 5'd16) begin
        logic [32:0] partial_low;
        logic [32:0] partial_high;
        partial_low     = {1'b0, product_low} + ({33{multiplier_low[0]}} & {1'b0, total});
        partial_high    = {1'b0, product_high} + ({33{multiplier_high[0]}} & {1'b0, total});
        product_low     <= partial_low[32:1];
        multiplier_low  <= {partial_low[0], multiplier_low[15:1]};
        product_high    <= partial_high[32:1];
        multiplier_high <= {partial_high[0], multiplier_high[15:1]};
      end
    end
  end

  // search: prefix sums within the word, compared with what is left of each
  // threshold after the words before it
  always_ff @(posedge datapath_clk) begin
    search_pair_low  <= {1'b0, histogram_word[31:0]} + {1'b0, histogram_word[63:32]};
    search_pair_high <= {1'b0, histogram_word[95:64]} + {1'b0, histogram_word[127:96]};
    search_lane0     <= histogram_word[31:0];
    search_lane2     <= histogram_word[95:64];
    prefix[0]        <= {2'd0, search_lane0};
    prefix[1]        <= {1'd0, search_pair_low};
    prefix[2]        <= {1'd0, search_pair_low} + {2'd0, search_lane2};
    prefix[3]        <= {1'd0, search_pair_low} + {1'd0, search_pair_high};
    for (int lane = 0; lane < 4; lane++) begin
      below_low[lane]  <= $signed({2'd0, prefix[lane]}) < $signed(remaining_low);
      below_high[lane] <= $signed({2'd0, prefix[lane]}) < $signed(remaining_high);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (phase == PHASE_MULTIPLY && step == 5'd17) begin
      remaining_low  <= {3'd0, {1'b0, product_low} + {32'd0, multiplier_low[15]}};
      remaining_high <= {3'd0, {1'b0, product_high} + {32'd0, multiplier_high[15]}};
    end else if (search_valid[3]) begin
      if (!remaining_low[35]) begin
        remaining_low <= remaining_low - {2'd0, prefix[3]};
      end
      if (!remaining_high[35]) begin
        remaining_high <= remaining_high - {2'd0, prefix[3]};
      end
    end
  end

  // first bin whose running sum reaches each threshold
  always_ff @(posedge clk) begin
    if (rst) begin
      found_low  <= 1'b0;
      found_high <= 1'b0;
    end else if (phase == PHASE_MULTIPLY) begin
      found_low  <= 1'b0;
      found_high <= 1'b0;
    end else if (search_valid[4]) begin
      found_low  <= found_low || below_low != 4'b1111;
      found_high <= found_high || below_high != 4'b1111;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (search_valid[4] && !found_low) begin
      bin_low <= {search_index[4], first_reached(below_low)};
    end
    if (search_valid[4] && !found_high) begin
      bin_high <= {search_index[4], first_reached(below_high)};
    end
  end

  // level filter, with the same rounding as the histogram
  always_ff @(posedge datapath_clk) begin
    logic [15:0] prior_low;
    logic [15:0] prior_high;
    logic [17:0] sum_low;
    logic [17:0] sum_high;
    prior_low  = prior_valid ? level_low[fold_stream] : 16'd0;
    prior_high = prior_valid ? level_high[fold_stream] : 16'd0;
    sum_low    = {1'b0, prior_low, 1'b1} + filter_shifted_low;
    sum_high   = {1'b0, prior_high, 1'b1} + filter_shifted_high;
    if (phase == PHASE_FILTER) begin
      case (step)
        5'd0: begin
          filter_difference_low  <= {1'b0, bin_low, 8'h00} - {1'b0, prior_low};
          filter_difference_high <= {1'b0, bin_high, 8'hff} - {1'b0, prior_high};
        end
        5'd1: begin
          filter_shifted_low  <= $signed({filter_difference_low, 1'b0}) >>> pct_shift;
          filter_shifted_high <= $signed({filter_difference_high, 1'b0}) >>> pct_shift;
        end
        5'd2: begin
          new_low  <= sum_low[16:1];
          new_high <= sum_high[16:1];
        end
        default: begin
        end
      endcase
    end
  end

  // gain: G = min(65535, (16773120 + (R >> 1)) // R), where every R below
  // 256 saturates and every R from 256 up gives a 16-bit quotient. The
  // quotient bits enter the dividend register from the right.
  always_ff @(posedge datapath_clk) begin
    logic [16:0] range;
    logic [24:0] dividend;
    logic [17:0] trial;
    range    = {1'b0, new_high} - {1'b0, new_low};
    dividend = 25'd16773120 + {10'd0, divisor[15:1]};
    trial    = {1'b0, remainder, quotient[15]} - {2'd0, divisor};
    if (phase == PHASE_FILTER && step == 5'd3) begin
      divisor     <= $signed(range) > 17'sd0 ? range[15:0] : 16'd1;
      small_range <= $signed(range) < 17'sd256;
    end
    if (phase == PHASE_FILTER && step == 5'd4) begin
      remainder <= {7'd0, dividend[24:16]};
      quotient  <= dividend[15:0];
    end
    if (phase == PHASE_DIVIDE) begin
      remainder <= trial[17] ? {remainder[14:0], quotient[15]} : trial[15:0];
      quotient  <= {quotient[14:0], !trial[17]};
    end
  end

  // per-stream levels and gain
  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic [15:0] stored_low;
    logic [15:0] stored_high;
    logic [15:0] stored_gain;

    dre_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stream_clk[s])
    );

    always_ff @(posedge stream_clk[s]) begin
      stored_low  <= new_low;
      stored_high <= new_high;
      stored_gain <= small_range ? 16'hffff : quotient;
    end

    assign level_low[s]  = stored_low;
    assign level_high[s] = stored_high;
    assign gain[s]       = stored_gain;
  end

  // Until its first fold a stream has the full window (low 0, gain 256).
  assign window_low  = stream_valid[window_stream] ? level_low[window_stream] : 16'd0;
  assign window_gain = stream_valid[window_stream] ? gain[window_stream] : 16'd256;

endmodule
