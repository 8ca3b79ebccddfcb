// Five-level 2x2 pyramid from two pixels a beat down to the coarse grid
//
// Level 1 averages the two pixels of a beat and keeps even lines in its own
// SRAM. Levels 2 to 5 share the second SRAM through fixed slots of an 8-cycle
// rotation. A coarse row is sent only when its band of 32 lines is complete,
// read back from level 5 and sent one sample every 4 cycles, so a frame that
// closes early never shows the box filter part of a row.
module dre_pyramid (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        frame_start,
  input  logic [5:0]  width_blocks,
  input  logic        frame_close,
  input  logic        pixel_valid,
  input  logic [15:0] pixel_even,
  input  logic [15:0] pixel_odd,

  output logic        coarse_valid,
  output logic [15:0] coarse_value,
  output logic [5:0]  coarse_col,
  output logic [5:0]  coarse_row,
  output logic        coarse_done,
  output logic [6:0]  bands_complete
);

  logic        closing;
  logic [5:0]  blocks;
  logic [5:0]  blocks_next;
  logic [9:0]  beat;
  logic [4:0]  line;
  logic        accept;
  logic [9:0]  beat_now;
  logic [4:0]  line_now;
  logic [10:0] line_beats;
  logic [9:0]  beat_last;

  // Beat position
  // Only beats of an open frame come in, and the first one comes with
  // frame_start, so the counters restart from that beat.
  assign accept      = pixel_valid;
  assign beat_now    = frame_start ? 10'd0 : beat;
  assign line_now    = frame_start ? 5'd0 : line;
  assign blocks_next = frame_start ? width_blocks : blocks;
  assign line_beats  = {blocks_next, 5'd0};
  assign beat_last   = line_beats[9:0] - 10'd1;

  always_ff @(posedge clk) begin
    blocks <= blocks_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 10'd0;
      line <= 5'd0;
    end else if (accept && beat_now == beat_last) begin
      beat <= 10'd0;
      line <= line_now + 5'd1;
    end else if (accept) begin
      beat <= beat_now + 10'd1;
      line <= line_now;
    end
  end

  // Input register
  logic        s1_valid;
  logic [15:0] s1_even;
  logic [15:0] s1_odd;
  logic [9:0]  s1_beat;
  logic [4:0]  s1_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    s1_even <= pixel_even;
    s1_odd  <= pixel_odd;
    s1_beat <= beat_now;
    s1_line <= line_now;
  end

  // Level 1
  logic        level1_clk;
  logic        s2_valid;
  logic [15:0] s2_h;
  logic [9:0]  s2_beat;
  logic [4:0]  s2_line;
  logic [16:0] h1_sum;
  logic        s3_valid;
  logic [15:0] s3_value;
  logic [9:0]  s3_col;
  logic [4:0]  s3_line;
  logic [15:0] level1_lanes [3];
  logic [63:0] level1_stored [2];
  logic        level1_read_pending;
  logic        level1_read_target;
  logic        level1_write;
  logic        level1_read_next;
  logic        level1_read_first;
  logic [7:0]  level1_word;
  logic [7:0]  level1_last_word;
  logic [7:0]  level1_addr;
  logic        level1_ce;
  logic [7:0]  level1_last_word_next;
  logic        level1_ahead;
  logic [63:0] level1_rdata;
  logic [15:0] level1_upper;
  logic [16:0] v1_sum;

  dre_clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (s1_valid | s2_valid | level1_read_pending),
    .test_enable (scan_en),
    .gated_clk   (level1_clk)
  );

  assign h1_sum = {1'b0, s1_even} + {1'b0, s1_odd} + 17'd1;

  // The valid flags one or two stages behind a reset register need no
  // reset of their own, because reset lasts at least four cycles.
  always_ff @(posedge clk) begin
    s2_valid <= s1_valid;
  end

  always_ff @(posedge level1_clk) begin
    s2_h    <= h1_sum[16:1];
    s2_beat <= s1_beat;
    s2_line <= s1_line;
  end

  // Every level 1 access is issued by one beat in stage 2, so a line
  // boundary never puts two accesses into one cycle. Even lines write word
  // k at beat 4k+3, odd lines read word k+1 at beat 4k+1, and beat 5 of an
  // even line reads word 0 back for the odd line that follows.
  assign level1_word       = s2_beat[9:2];
  assign level1_write      = s2_valid && !s2_line[0] && (s2_beat[1:0] == 2'd3);
  assign level1_last_word  = 8'({blocks, 3'd0} - 9'd1);
  assign level1_read_next  = s2_valid && s2_line[0] && (s2_beat[1:0] == 2'd1) && (level1_word != level1_last_word);
  assign level1_read_first = s2_valid && !s2_line[0] && (s2_beat == 10'd5);
  assign level1_ce         = level1_write || level1_read_next || level1_read_first;
  assign level1_addr       = level1_read_next ? level1_word + 8'd1 : (level1_read_first ? 8'd0 : level1_word);

  always_ff @(posedge level1_clk) begin
    if (s2_valid && !s2_line[0] && s2_beat[1:0] != 2'd3) begin
      level1_lanes[s2_beat[1:0]] <= s2_h;
    end
  end

  // The same accesses a cycle ahead, from the beat in stage 1, for the clock
  // gate. Stage 2 takes every valid beat of stage 1.
  assign level1_last_word_next = 8'({blocks_next, 3'd0} - 9'd1);
  assign level1_ahead          = s1_valid && (s1_line[0] ? s1_beat[1:0] == 2'd1 && s1_beat[9:2] != level1_last_word_next
                                                         : s1_beat[1:0] == 2'd3 || s1_beat == 10'd5);

  dre_sram_256x64 u_level1_ram (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .gate_enable (level1_ahead),
    .addr        (level1_addr),
    .ce          (level1_ce),
    .we          (level1_write),
    .wdata       ({s2_h, level1_lanes[2], level1_lanes[1], level1_lanes[0]}),
    .rdata       (level1_rdata)
  );

  always_ff @(posedge clk) begin
    level1_read_pending <= level1_read_next || level1_read_first;
  end

  always_ff @(posedge clk) begin
    if (level1_read_next || level1_read_first) begin
      level1_read_target <= level1_addr[0];
    end
  end

  always_ff @(posedge level1_clk) begin
    if (level1_read_pending) begin
      level1_stored[level1_read_target] <= level1_rdata;
    end
  end

  // Vertical average of level 1
  assign level1_upper = level1_stored[s2_beat[2]][16*s2_beat[1:0] +: 16];
  assign v1_sum       = {1'b0, level1_upper} + {1'b0, s2_h} + 17'd1;

  always_ff @(posedge clk) begin
    s3_valid <= s2_valid && s2_line[0];
  end

  always_ff @(posedge level1_clk) begin
    s3_value <= v1_sum[16:1];
    s3_col   <= s2_beat;
    s3_line  <= s2_line;
  end

  // Levels 2 to 5
  logic        valid_2;
  logic        valid_3;
  logic        valid_4;
  logic [15:0] value_2;
  logic [15:0] value_3;
  logic [15:0] value_4;
  logic [9:0]  col_2;
  logic [9:0]  col_3;
  logic [9:0]  col_4;
  logic [4:0]  line_2;
  logic [4:0]  line_3;
  logic [4:0]  line_4;
  logic [3:0]  request;
  logic [3:0]  request_next;
  logic [3:0]  write;
  logic [6:0]  word [4];
  logic [63:0] wdata [4];
  logic [3:0]  grant;
  logic [3:0]  busy;
  logic [3:0]  band_written;
  logic [63:0] shared_rdata;

  dre_pyramid_level #(.LEVEL(2)) u_level2 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .width_blocks     (blocks),
    .in_valid         (s3_valid),
    .in_value         (s3_value),
    .in_col           (s3_col),
    .in_line          (s3_line),
    .out_valid        (valid_2),
    .out_value        (value_2),
    .out_col          (col_2),
    .out_line         (line_2),
    .mem_request      (request[0]),
    .mem_request_next (request_next[0]),
    .mem_write        (write[0]),
    .mem_word         (word[0]),
    .mem_wdata        (wdata[0]),
    .mem_grant        (grant[0]),
    .mem_rdata        (shared_rdata),
    .band_written     (band_written[0]),
    .busy             (busy[0])
  );

  dre_pyramid_level #(.LEVEL(3)) u_level3 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .width_blocks     (blocks),
    .in_valid         (valid_2),
    .in_value         (value_2),
    .in_col           (col_2),
    .in_line          (line_2),
    .out_valid        (valid_3),
    .out_value        (value_3),
    .out_col          (col_3),
    .out_line         (line_3),
    .mem_request      (request[1]),
    .mem_request_next (request_next[1]),
    .mem_write        (write[1]),
    .mem_word         (word[1]),
    .mem_wdata        (wdata[1]),
    .mem_grant        (grant[1]),
    .mem_rdata        (shared_rdata),
    .band_written     (band_written[1]),
    .busy             (busy[1])
  );

  dre_pyramid_level #(.LEVEL(4)) u_level4 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .width_blocks     (blocks),
    .in_valid         (valid_3),
    .in_value         (value_3),
    .in_col           (col_3),
    .in_line          (line_3),
    .out_valid        (valid_4),
    .out_value        (value_4),
    .out_col          (col_4),
    .out_line         (line_4),
    .mem_request      (request[2]),
    .mem_request_next (request_next[2]),
    .mem_write        (write[2]),
    .mem_word         (word[2]),
    .mem_wdata        (wdata[2]),
    .mem_grant        (grant[2]),
    .mem_rdata        (shared_rdata),
    .band_written     (band_written[2]),
    .busy             (busy[2])
  );

  dre_pyramid_level #(.LEVEL(5)) u_level5 (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .width_blocks     (blocks),
    .in_valid         (valid_4),
    .in_value         (value_4),
    .in_col           (col_4),
    .in_line          (line_4),
    .out_valid        (),
    .out_value        (),
    .out_col          (),
    .out_line         (),
    .mem_request      (request[3]),
    .mem_request_next (request_next[3]),
    .mem_write        (write[3]),
    .mem_word         (word[3]),
    .mem_wdata        (wdata[3]),
    .mem_grant        (grant[3]),
    .mem_rdata        (shared_rdata),
    .band_written     (band_written[3]),
    .busy             (busy[3])
  );

  // Shared SRAM slots
  // Level 2 owns every even cycle of the 8-cycle rotation, level 3 cycles 1
  // and 5, level 4 cycle 3, and level 5 with the coarse read-back cycle 7.
  logic [2:0]  slot;
  logic [2:0]  slot_next;
  logic        emit_request;
  logic        emit_request_next;
  logic        emit_grant;
  logic        emit_half;
  logic [3:0]  emit_word;
  logic        shared_ce;
  logic        shared_ahead;
  logic        shared_we;
  logic [7:0]  shared_addr;
  logic [63:0] shared_wdata;

  assign slot_next = slot + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd0;
    end else begin
      slot <= slot_next;
    end
  end

  assign grant[0]   = request[0] && !slot[0];
  assign grant[1]   = request[1] && (slot[1:0] == 2'b01);
  assign grant[2]   = request[2] && (slot == 3'd3);
  assign grant[3]   = request[3] && (slot == 3'd7);
  assign emit_grant = emit_request && !request[3] && (slot == 3'd7);

  assign shared_ce = |grant || emit_grant;
  assign shared_we = |(grant & write);

  // the same grants a cycle ahead, for the clock gate
  assign shared_ahead = (request_next[0] && !slot_next[0])
                     || (request_next[1] && slot_next[1:0] == 2'b01)
                     || (request_next[2] && slot_next == 3'd3)
                     || ((request_next[3] || emit_request_next) && slot_next == 3'd7);

  always_comb begin
    shared_addr = {3'b111, emit_half, emit_word};
    if (grant[0]) begin
      shared_addr = {1'b0, word[0]};
    end else if (grant[1]) begin
      shared_addr = {2'b10, word[1][5:0]};
    end else if (grant[2]) begin
      shared_addr = {3'b110, word[2][4:0]};
    end else if (grant[3]) begin
      shared_addr = {3'b111, word[3][4:0]};
    end
  end

  always_comb begin
    shared_wdata = wdata[3];
    if (grant[0]) begin
      shared_wdata = wdata[0];
    end else if (grant[1]) begin
      shared_wdata = wdata[1];
    end else if (grant[2]) begin
      shared_wdata = wdata[2];
    end
  end

  dre_sram_256x64 u_shared_ram (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .gate_enable (shared_ahead),
    .addr        (shared_addr),
    .ce          (shared_ce),
    .we          (shared_we),
    .wdata       (shared_wdata),
    .rdata       (shared_rdata)
  );

  // Coarse row read-back
  // Word j of the even and of the odd level 5 row are read 8 cycles apart,
  // every 16 cycles, and their four vertical averages go out 4 cycles apart.
  logic        emit_clk;
  logic        emit_active;
  logic        emit_upper_pending;
  logic        emit_lower_pending;
  logic [4:0]  emit_words;
  logic [3:0]  emit_last_word;
  logic [3:0]  emit_lower_word;
  logic [5:0]  emit_row;
  logic [6:0]  bands;
  logic [63:0] emit_upper;
  logic [15:0] quad [4];
  logic [2:0]  quad_left;
  logic [1:0]  quad_timer;
  logic        quad_send;
  logic [5:0]  send_col;
  logic        pyramid_idle;

  assign emit_words     = blocks[5:1] + {4'd0, blocks[0]};
  assign emit_last_word = 4'(emit_words - 5'd1);
  assign quad_send      = (quad_left != 3'd0) && (quad_timer == 2'd0);

  dre_clock_gate u_emit_gate (
    .clk         (clk),
    .enable      (emit_active),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      bands <= 7'd0;
    end else if (band_written[3]) begin
      bands <= bands + 7'd1;
    end
  end

  assign emit_request_next = band_written[3] || (emit_request && !(emit_grant && emit_half && emit_word == emit_last_word));

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_request <= 1'b0;
    end else begin
      emit_request <= emit_request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      emit_active <= 1'b0;
    end else if (band_written[3]) begin
      emit_active <= 1'b1;
    end else if (!emit_request && !emit_upper_pending && !emit_lower_pending && quad_left == 3'd0) begin
      emit_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (band_written[3]) begin
      emit_row  <= bands[5:0];
      emit_half <= 1'b0;
      emit_word <= 4'd0;
    end else if (emit_grant && emit_half) begin
      emit_half <= 1'b0;
      emit_word <= emit_word + 4'd1;
    end else if (emit_grant) begin
      emit_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    emit_upper_pending <= emit_grant && !emit_half;
    emit_lower_pending <= emit_grant && emit_half;
  end

  always_ff @(posedge clk) begin
    if (emit_grant && emit_half) begin
      emit_lower_word <= emit_word;
    end
  end

  always_ff @(posedge emit_clk) begin
    if (emit_upper_pending) begin
      emit_upper <= shared_rdata;
    end
  end

  // Vertical averages of level 5, sent from lane 0 up
  always_ff @(posedge emit_clk) begin
    if (emit_lower_pending) begin
      for (int i = 0; i < 4; i++) begin
        quad[i] <= 16'((({1'b0, emit_upper[16*i +: 16]} + {1'b0, shared_rdata[16*i +: 16]} + 17'd1) >> 1));
      end
    end else if (quad_send) begin
      quad[0] <= quad[1];
      quad[1] <= quad[2];
      quad[2] <= quad[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_left  <= 3'd0;
      quad_timer <= 2'd0;
    end else if (emit_lower_pending) begin
      quad_left  <= (emit_lower_word == emit_last_word && blocks[0]) ? 3'd2 : 3'd4;
      quad_timer <= 2'd0;
    end else if (quad_left != 3'd0) begin
      quad_left  <= quad_send ? quad_left - 3'd1 : quad_left;
      quad_timer <= quad_timer + 2'd1;
    end
  end

  // Coarse output
  always_ff @(posedge clk) begin
    coarse_valid <= quad_send;
  end

  always_ff @(posedge clk) begin
    if (band_written[3]) begin
      send_col <= 6'd0;
    end else if (quad_send) begin
      send_col <= send_col + 6'd1;
    end
  end

  always_ff @(posedge emit_clk) begin
    if (quad_send) begin
      coarse_value <= quad[0];
      coarse_col   <= send_col;
      coarse_row   <= emit_row;
    end
  end

  assign bands_complete = bands;

  // Frame close
  // The close waits until no value in flight can still complete a band and
  // the last complete row has been sent. A partial band is dropped there.
  assign pyramid_idle = !s1_valid && !s2_valid && !s3_valid && (busy == 4'd0) && !emit_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      closing <= 1'b0;
    end else if (frame_close) begin
      closing <= 1'b1;
    end else if (pyramid_idle) begin
      closing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    coarse_done <= closing && pyramid_idle;
  end

endmodule
