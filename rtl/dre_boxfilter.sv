// Two passes of the 5x5 box filter on the coarse grid, writing the background
//
// Each coarse column is a step of 4 cycles: pass 1 reads and writes its word
// of the row SRAM in cycles 0 and 1, pass 2 (two columns behind) in cycles 2
// and 3. A word holds the last four rows of a column, and the column sums of
// five columns are kept in registers for the horizontal sum. On the last row
// of a frame, or after an early close, nothing is written back: from one read
// of each word pass 1 forms its last three rows and pass 2 its last five,
// with the last row repeated past the edge.
module dre_boxfilter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         frame_start,
  input  logic [5:0]   width_blocks,
  input  logic [6:0]   height_blocks,
  input  logic         frame_slot,

  input  logic         coarse_valid,
  input  logic [15:0]  coarse_value,
  input  logic [5:0]   coarse_col,
  input  logic [5:0]   coarse_row,
  input  logic         coarse_done,
  input  logic [6:0]   bands_complete,

  output logic         bg_write_next,
  output logic         bg_write_next_slot,
  output logic         bg_write_next_odd_row,
  output logic         bg_write_en,
  output logic         bg_write_slot,
  output logic         bg_write_odd_row,
  output logic [7:0]   bg_write_addr,
  output logic [127:0] bg_write_data,
  output logic         bg_final,
  output logic         bg_final_slot
);

  // Frame geometry
  logic [6:0] cols;
  logic [6:0] rows;
  logic       slot;
  logic       slot_next;

  assign slot_next = frame_start ? frame_slot : slot;

  always_ff @(posedge clk) begin
    slot <= slot_next;
    if (frame_start) begin
      cols <= {width_blocks, 1'b0};
      rows <= height_blocks;
    end
  end

  assign bg_write_slot = slot;
  assign bg_final_slot = slot;

  // Sample buffer
  // Samples come at least 4 cycles apart and each waits at most 3 cycles
  // for its step, so one entry is enough.
  logic        hold_valid;
  logic [15:0] hold_value;
  logic [6:0]  hold_col;
  logic        launch;
  logic        launch_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (coarse_valid) begin
      hold_valid <= 1'b1;
    end else if (launch_sample) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      hold_value <= coarse_value;
      hold_col   <= {1'b0, coarse_col};
    end
  end

  // Row set-up
  // A row is either a streamed row (written back, or merged with the flush
  // when it is the last row of the frame) or a flush after an early close.
  logic       row_active;
  logic       self_paced;
  logic       close_pending;
  logic [6:0] close_bands;
  logic [6:0] step;
  logic [1:0] phase;
  logic       engine_busy;
  logic       start_stream;
  logic       start_flush;
  logic       start_row;
  logic [6:0] setup_row;
  logic       setup_merged;
  logic       setup_flush;
  logic [1:0] setup_clamped;
  logic [1:0] setup_first_new;
  logic [1:0] setup_new_rows;
  logic       setup_write_back;

  logic       stored1_valid;
  logic       stored2_valid;
  logic       z_stored;
  logic       zero_input;
  logic       write_back;
  logic       pass2_on;
  logic       row_final;
  logic [1:0] select_a;
  logic [1:0] select_b;
  logic [1:0] select_last;
  logic [2:0] last_stream;
  logic [7:0] out_row_base;

  // Rows come at least 15 lines apart, and the close only after the last
  // sample has been sent, so neither start can meet a running row.
  assign start_stream = coarse_valid && (coarse_col == 6'd0);
  assign start_flush  = close_pending && !row_active && !engine_busy;
  assign start_row    = start_stream || start_flush;

  assign setup_row        = start_stream ? {1'b0, coarse_row} : close_bands;
  assign setup_merged     = start_stream && (setup_row == rows - 7'd1);
  assign setup_flush      = !start_stream && (setup_row != 7'd0);
  assign setup_write_back = start_stream && !setup_merged;
  assign setup_clamped      = (setup_row >= 7'd2) ? 2'd2 : setup_row[1:0];
  assign setup_first_new      = setup_write_back ? 2'd0 : 2'd2 - setup_clamped;
  assign setup_new_rows        = setup_write_back ? 2'd1 : (setup_flush ? setup_clamped : setup_clamped + 2'd1);

  always_ff @(posedge clk) begin
    if (start_row) begin
      stored1_valid      <= setup_row != 7'd0;
      stored2_valid      <= setup_row >= 7'd3;
      z_stored <= setup_flush;
      zero_input       <= !start_stream && !setup_flush;
      write_back   <= setup_write_back;
      pass2_on     <= !setup_write_back || setup_row >= 7'd2;
      row_final    <= !setup_write_back;
      select_a     <= setup_first_new;
      select_b     <= setup_first_new + ((setup_new_rows >= 2'd2) ? 2'd1 : 2'd0);
      select_last  <= setup_first_new + setup_new_rows - 2'd1;
      last_stream  <= setup_write_back ? 3'd0 : {1'b0, setup_new_rows} + 3'd1;
      out_row_base <= (setup_write_back || setup_row >= 7'd2) ? {1'b0, setup_row} - 8'd4 : -8'sd2;
    end
  end

  // Step sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign launch        = row_active && (phase == 2'd0) && (self_paced || step >= cols || hold_valid);
  assign launch_sample = launch && !self_paced && step < cols;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
      self_paced <= 1'b0;
      step       <= 7'd0;
    end else if (start_row) begin
      row_active <= 1'b1;
      self_paced <= !start_stream;
      step       <= 7'd0;
    end else if (launch_sample) begin
      step       <= hold_col + 7'd1;
    end else if (launch) begin
      row_active <= step != cols + 7'd3;
      step       <= step + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_pending <= 1'b0;
    end else if (coarse_done && bands_complete < rows) begin
      close_pending <= 1'b1;
    end else if (start_flush) begin
      close_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coarse_done) begin
      close_bands <= bands_complete;
    end
  end

  // Step pipeline
  // token[d] marks the step launched d cycles ago. The step number moves
  // along with it every 4 cycles.
  logic [21:1] token;
  logic [6:0]  step_a;
  logic [6:0]  step_b;
  logic [6:0]  step_c;
  logic [6:0]  step_d;
  logic [6:0]  step_e;
  logic [6:0]  step_f;
  logic [6:0]  launch_step;
  logic        engine_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      token <= '0;
    end else begin
      token <= {token[20:1], launch};
    end
  end

  assign engine_busy = |token;

  // A streamed step takes its column from the sample
  assign launch_step = launch_sample ? hold_col : step;

  always_ff @(posedge clk) begin
    if (launch) begin
      step_a <= launch_step;
    end
    if (token[4]) begin
      step_b <= step_a;
    end
    if (token[8]) begin
      step_c <= step_b;
    end
    if (token[12]) begin
      step_d <= step_c;
    end
    if (token[16]) begin
      step_e <= step_d;
    end
    if (token[20]) begin
      step_f <= step_e;
    end
  end

  dre_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (row_active | engine_busy),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // Row SRAM
  // Read data is used in the cycle it arrives, also as write data for the
  // word written back in the next cycle of the step.
  logic        pass1_read;
  logic        pass1_write;
  logic        pass2_read;
  logic        pass2_write;
  logic        pass2_in_row;
  logic [63:0] pass1_wdata;
  logic [63:0] pass2_wdata;
  logic        ram_ce;
  logic [6:0]  ram_addr;
  logic [63:0] ram_rdata;
  logic [6:0]  pass2_word;

  assign pass2_word   = step_c - 7'd2;
  assign pass2_in_row = step_c >= 7'd2 && step_c < cols + 7'd2;
  assign pass1_read   = launch && stored1_valid && launch_step < cols;
  assign pass1_write  = token[1] && write_back && step_a < cols;
  assign pass2_read   = token[10] && pass2_on && stored2_valid && pass2_in_row;
  assign pass2_write  = token[11] && write_back && pass2_on && pass2_in_row;
  assign ram_ce       = pass1_read || pass1_write || pass2_read || pass2_write;

  always_comb begin
    ram_addr = {1'b0, launch_step[5:0]};
    if (pass1_write) begin
      ram_addr = {1'b0, step_a[5:0]};
    end else if (pass2_read || pass2_write) begin
      ram_addr = {1'b1, pass2_word[5:0]};
    end
  end

  // Row SRAM accesses a cycle ahead, for the clock gate
  // A step is launched only in phase 0, so in phase 3 only a row start, a
  // sample or a frame start can change the next launch. Tokens 8, 9 and 10
  // are never set together, so step_c holds while 9 or 10 is set. A row or
  // frame start opens the gate without looking at the new set-up, which costs
  // at most a cycle at each start and keeps the row decode off this path.
  logic       hold_valid_ahead;
  logic [6:0] hold_col_ahead;
  logic       setup_change;
  logic       pass1_read_ahead;
  logic       pass1_write_ahead;
  logic       pass2_read_ahead;
  logic       pass2_write_ahead;
  logic       ram_ahead;

  assign hold_valid_ahead = coarse_valid || hold_valid;
  assign hold_col_ahead   = coarse_valid ? {1'b0, coarse_col} : hold_col;
  assign setup_change     = start_row || frame_start;

  assign pass1_read_ahead  = phase == 2'd3 && (setup_change || (row_active && stored1_valid && step < cols
                                                                && (self_paced || (hold_valid_ahead && hold_col_ahead < cols))));
  assign pass1_write_ahead = launch && (setup_change || (write_back && launch_step < cols));
  assign pass2_read_ahead  = token[9] && (setup_change || (pass2_on && stored2_valid && pass2_in_row));
  assign pass2_write_ahead = token[10] && (setup_change || (write_back && pass2_on && pass2_in_row));
  assign ram_ahead         = pass1_read_ahead || pass1_write_ahead || pass2_read_ahead || pass2_write_ahead;

  dre_sram_128x64 u_row_ram (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .gate_enable (ram_ahead),
    .opening     (setup_change),
    .addr        (ram_addr),
    .ce          (ram_ce),
    .we          (pass1_write || pass2_write),
    .wdata       (pass1_write ? pass1_wdata : pass2_wdata),
    .rdata       (ram_rdata)
  );

  // Pass 1 column sums
  // The window runs over rows s0 (oldest) to s3 stored, then the incoming
  // row z, repeated for the rows past the end.
  logic [15:0] sample;
  logic [15:0] s [4];
  logic [15:0] z;
  logic [16:0] sum_01;
  logic [16:0] sum_23;
  logic [15:0] keep_s1;
  logic [15:0] keep_z;
  logic [17:0] triple_z;
  logic [18:0] column_sum1 [3];
  logic [18:0] window1 [3][5];
  logic        window1_clk;

  always_ff @(posedge engine_clk) begin
    if (launch) begin
      sample <= zero_input ? 16'd0 : hold_value;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      s[i] = stored1_valid ? ram_rdata[16*i +: 16] : sample;
    end
  end

  assign z           = z_stored ? ram_rdata[63:48] : sample;
  assign pass1_wdata = {sample, s[3], s[2], s[1]};

  // Past the right edge these hold, so the last column repeats
  always_ff @(posedge engine_clk) begin
    if (token[1] && step_a < cols) begin
      sum_01   <= {1'b0, s[0]} + {1'b0, s[1]};
      sum_23   <= {1'b0, s[2]} + {1'b0, s[3]};
      keep_s1  <= s[1];
      keep_z   <= z;
      triple_z <= {2'b00, z} + {1'b0, z, 1'b0};
    end
  end

  assign column_sum1[0] = {2'b00, sum_01} + {2'b00, sum_23} + {3'b000, keep_z};
  assign column_sum1[1] = {2'b00, sum_23} + {3'b000, keep_s1} + {2'b00, keep_z, 1'b0};
  assign column_sum1[2] = {2'b00, sum_23} + {1'b0, triple_z};

  // Column 0 fills the window, later columns shift in
  dre_clock_gate u_window1_gate (
    .clk         (clk),
    .enable      (token[2]),
    .test_enable (scan_en),
    .gated_clk   (window1_clk)
  );

  always_ff @(posedge window1_clk) begin
    for (int j = 0; j < 3; j++) begin
      for (int i = 0; i < 4; i++) begin
        window1[j][i] <= (step_a == 7'd0) ? column_sum1[j] : window1[j][i+1];
      end
      window1[j][4] <= column_sum1[j];
    end
  end

  // Pass 2 column sums
  // The window runs over rows q0 to q3 stored, then the new rows a, b and
  // last from pass 1, with last repeated past the end. When pass 2 has no
  // stored row yet, a stands for q0 to q3.
  logic [15:0] pass1_result [3];
  logic [15:0] y_a;
  logic [15:0] y_b;
  logic [15:0] y_last;
  logic [15:0] q [4];
  logic [16:0] sum2_01;
  logic [16:0] sum2_23;
  logic [16:0] sum2_ab;
  logic [15:0] keep_q1;
  logic [15:0] keep_q3;
  logic [15:0] keep_a;
  logic [15:0] keep_last;
  logic [17:0] triple_last;
  logic [18:0] column_sum2 [5];
  logic [18:0] window2 [5][5];
  logic        window2_clk;

  always_comb begin
    case (select_a)
      2'd0:    y_a = pass1_result[0];
      2'd1:    y_a = pass1_result[1];
      default: y_a = pass1_result[2];
    endcase
    case (select_b)
      2'd0:    y_b = pass1_result[0];
      2'd1:    y_b = pass1_result[1];
      default: y_b = pass1_result[2];
    endcase
    case (select_last)
      2'd0:    y_last = pass1_result[0];
      2'd1:    y_last = pass1_result[1];
      default: y_last = pass1_result[2];
    endcase
  end

  // The next step overwrites the pass 1 results from cycle 10 on, so the
  // three new rows are taken in cycle 9 and held to cycle 12.
  always_ff @(posedge engine_clk) begin
    if (token[9] && pass2_in_row) begin
      sum2_ab     <= {1'b0, y_a} + {1'b0, y_b};
      keep_a      <= y_a;
      keep_last   <= y_last;
      triple_last <= {2'b00, y_last} + {1'b0, y_last, 1'b0};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      q[i] = stored2_valid ? ram_rdata[16*i +: 16] : keep_a;
    end
  end

  assign pass2_wdata = {keep_a, q[3], q[2], q[1]};

  always_ff @(posedge engine_clk) begin
    if (token[11] && pass2_in_row) begin
      sum2_01 <= {1'b0, q[0]} + {1'b0, q[1]};
      sum2_23 <= {1'b0, q[2]} + {1'b0, q[3]};
      keep_q1 <= q[1];
      keep_q3 <= q[3];
    end
  end

  assign column_sum2[0] = {2'b00, sum2_01} + {2'b00, sum2_23} + {3'b000, keep_a};
  assign column_sum2[1] = {3'b000, keep_q1} + {2'b00, sum2_23} + {2'b00, sum2_ab};
  assign column_sum2[2] = {2'b00, sum2_23} + {2'b00, sum2_ab} + {3'b000, keep_last};
  assign column_sum2[3] = {3'b000, keep_q3} + {2'b00, sum2_ab} + {2'b00, keep_last, 1'b0};
  assign column_sum2[4] = {2'b00, sum2_ab} + {1'b0, triple_last};

  dre_clock_gate u_window2_gate (
    .clk         (clk),
    .enable      (token[12] && step_c >= 7'd2),
    .test_enable (scan_en),
    .gated_clk   (window2_clk)
  );

  always_ff @(posedge window2_clk) begin
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < 4; i++) begin
        window2[k][i] <= (step_c == 7'd2) ? column_sum2[k] : window2[k][i+1];
      end
      window2[k][4] <= column_sum2[k];
    end
  end

  // Horizontal sums and scaling
  // Lane 1 takes the three pass 1 rows in phases 3, 0 and 1 and pass 2
  // row 4 in phase 2. Lane 2 takes pass 2 rows 0 to 3 in phases 1, 2, 3
  // and 0. A result leaves its lane 3 cycles after it entered.
  logic [18:0] lane1_in [5];
  logic [18:0] lane2_in [5];
  logic [20:0] lane1_sum;
  logic [20:0] lane2_sum;
  logic [15:0] lane1_value;
  logic [15:0] lane2_value;
  logic [1:0]  lane2_stream;

  assign lane2_stream = phase - 2'd1;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      case (phase)
        2'd3:    lane1_in[i] = window1[0][i];
        2'd0:    lane1_in[i] = window1[1][i];
        2'd1:    lane1_in[i] = window1[2][i];
        default: lane1_in[i] = window2[4][i];
      endcase
      lane2_in[i] = window2[{1'b0, lane2_stream}][i];
    end
  end

  always_ff @(posedge engine_clk) begin
    lane1_sum <= {2'b00, lane1_in[0]} + {2'b00, lane1_in[1]} + {2'b00, lane1_in[2]} + {2'b00, lane1_in[3]} + {2'b00, lane1_in[4]};
    lane2_sum <= {2'b00, lane2_in[0]} + {2'b00, lane2_in[1]} + {2'b00, lane2_in[2]} + {2'b00, lane2_in[3]} + {2'b00, lane2_in[4]};
  end

  dre_box_scale u_lane1_scale (
    .clk   (engine_clk),
    .sum   (lane1_sum),
    .value (lane1_value)
  );

  dre_box_scale u_lane2_scale (
    .clk   (engine_clk),
    .sum   (lane2_sum),
    .value (lane2_value)
  );

  // Pass 1 results for pass 2
  always_ff @(posedge engine_clk) begin
    for (int j = 0; j < 3; j++) begin
      if (token[6+j]) begin
        pass1_result[j] <= lane1_value;
      end
    end
  end

  // Background words
  // Output row k shifts its results into a word register of its own. Rows
  // 0 to 3 are written in the cycle after their word is complete, row 4
  // four cycles after, so the rows of a step never meet at the write port.
  // A short last word of a row sits in the upper lanes and is rotated down.
  logic [15:0] word_buffer [5][8];
  logic [4:0]  collect;
  logic [4:0]  word_clk;
  logic [15:0] collect_value [5];
  logic [6:0]  out_step [5];
  logic [4:0]  out_token;
  logic        write_ok [5];
  logic [6:0]  out_column [5];
  logic [7:0]  out_row [5];
  logic        write_any;
  logic [2:0]  write_stream;
  logic [2:0]  write_stream_q;
  logic [2:0]  write_rotate;
  logic [15:0] write_word [8];

  assign collect          = {token[17], token[19], token[18], token[17], token[16]};
  assign collect_value[0] = lane2_value;
  assign collect_value[1] = lane2_value;
  assign collect_value[2] = lane2_value;
  assign collect_value[3] = lane2_value;
  assign collect_value[4] = lane1_value;

  for (genvar k = 0; k < 5; k++) begin : g_word
    dre_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (collect[k]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[k])
    );

    logic [15:0] lanes [8];

    always_ff @(posedge word_clk[k]) begin
      for (int i = 0; i < 7; i++) begin
        lanes[i] <= lanes[i+1];
      end
      lanes[7] <= collect_value[k];
    end

    assign word_buffer[k] = lanes;
  end

  assign out_token   = {token[20], token[19], token[18], token[17], token[16]};
  assign out_step[0] = step_d;
  assign out_step[1] = step_e;
  assign out_step[2] = step_e;
  assign out_step[3] = step_e;
  assign out_step[4] = step_e;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      out_column[k] = out_step[k] - 7'd4;
      out_row[k]    = out_row_base + 8'(k);
      write_ok[k]   = out_token[k] && pass2_on && (3'(k) <= last_stream) && !out_row[k][7]
                    && out_step[k] >= 7'd4 && out_step[k] < cols + 7'd4
                    && (out_column[k][2:0] == 3'd7 || out_column[k] == cols - 7'd1);
    end
  end

  always_comb begin
    write_any    = 1'b0;
    write_stream = 3'd0;
    for (int k = 0; k < 5; k++) begin
      if (write_ok[k]) begin
        write_any    = 1'b1;
        write_stream = 3'(k);
      end
    end
  end

  // write a cycle ahead, for the clock gates of the background store
  assign bg_write_next         = write_any;
  assign bg_write_next_slot    = slot_next;
  assign bg_write_next_odd_row = out_row[write_stream][0];

  // No reset: the steps that lead to a write are cleared by reset
  always_ff @(posedge clk) begin
    bg_write_en <= write_any;
  end

  // A full word has column bits 2:0 at 7, and then the rotate is 0
  always_ff @(posedge clk) begin
    if (write_any) begin
      write_stream_q   <= write_stream;
      write_rotate     <= 3'd7 - out_column[write_stream][2:0];
      bg_write_odd_row <= out_row[write_stream][0];
      bg_write_addr    <= {out_row[write_stream][5:1], out_column[write_stream][5:3]};
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      case (write_stream_q)
        3'd0:    write_word[i] = word_buffer[0][i];
        3'd1:    write_word[i] = word_buffer[1][i];
        3'd2:    write_word[i] = word_buffer[2][i];
        3'd3:    write_word[i] = word_buffer[3][i];
        default: write_word[i] = word_buffer[4][i];
      endcase
    end
    for (int i = 0; i < 8; i++) begin
      bg_write_data[16*i +: 16] = write_word[3'(i) + write_rotate];
    end
  end

  // Final
  always_ff @(posedge clk) begin
    bg_final <= token[21] && row_final && step_f == cols + 7'd3;
  end

endmodule
