// Analysis stream receiver. Every s_ana pin goes straight into the input
// register, and accepted beats wait in a four-entry buffer whose head is
// decoded once a cycle: configuration beats go to the pending set, pixel beats
// of an open frame go to the bin counters and the pyramid, and pixel beats
// outside a frame are dropped and counted. A start beat closes an open frame
// and then waits at the head until the previous fold and background are done
// and its slot has been released by the equalization.
module dre_ana_rx (
  input  logic             clk,
  input  logic             rst,

  input  logic [31:0]      s_ana_tdata,
  input  logic             s_ana_tvalid,
  input  logic             s_ana_tlast,
  input  logic [1:0]       s_ana_tuser,
  input  logic [1:0]       s_ana_tid,
  output logic             s_ana_tready,

  output logic             config_valid,
  output logic [7:0]       config_addr,
  output logic [15:0]      config_value,
  input  logic [5:0]       pending_width_blocks,
  input  logic [6:0]       pending_height_blocks,

  input  logic [1:0]       slot_busy,
  input  logic [1:0]       slot_final,
  input  logic [1:0][1:0]  slot_stream,
  input  logic [1:0][3:0]  slot_hist_shift,
  input  logic [1:0][3:0]  slot_pct_shift,
  input  logic [1:0][15:0] slot_pct_low,
  input  logic [1:0][15:0] slot_pct_high,

  output logic             frame_start,
  output logic             frame_slot,
  output logic [1:0]       frame_stream,
  output logic [15:0]      frame_number,
  output logic [7:0]       frame_dropped,
  output logic [5:0]       frame_width_blocks,
  output logic [6:0]       frame_height_blocks,
  output logic             frame_close,
  output logic             close_short,
  output logic             close_line,
  output logic [6:0]       close_bands,

  output logic             pixel_valid,
  output logic [15:0]      pixel_even,
  output logic [15:0]      pixel_odd,

  output logic             fold_start,
  output logic [1:0]       fold_stream,
  output logic [3:0]       fold_hist_shift,
  output logic [3:0]       fold_pct_shift,
  output logic [15:0]      fold_pct_low,
  output logic [15:0]      fold_pct_high,
  input  logic             fold_busy,
  input  logic             init_busy
);

  // input register
  logic        input_valid;
  logic        input_ready;
  logic [31:0] input_data;
  logic        input_last;
  logic [1:0]  input_user;
  logic [1:0]  input_id;
  logic        push;

  always_ff @(posedge clk) begin
    input_data <= s_ana_tdata;
    input_last <= s_ana_tlast;
    input_user <= s_ana_tuser;
    input_id   <= s_ana_tid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      input_valid <= s_ana_tvalid;
      input_ready <= s_ana_tready;
    end
  end

  assign push = input_valid & input_ready;

  // beat buffer
  logic [36:0] buffer [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fill;
  logic [2:0]  fill_next;
  logic        pop;

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= {input_id, input_user, input_last, input_data};
    end
  end

  assign fill_next = fill + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fill          <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= fill_next;
    end
  end

  // Ready is set only when the buffer can take the beat that may be accepted
  // in this cycle and one more in the next, whatever the head does. The pop
  // of this cycle is left out to keep the head decode off this path, which
  // still leaves ready high while beats stream through.
  always_ff @(posedge clk) begin
    if (rst) begin
      s_ana_tready <= 1'b0;
    end else begin
      s_ana_tready <= !init_busy && (fill + {2'b00, push} + {2'b00, s_ana_tready} <= 3'd3);
    end
  end

  // head decode
  logic [36:0] head;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_last;
  logic        head_config;
  logic        head_start;
  logic        head_plain;

  assign head        = buffer[read_pointer];
  assign head_valid  = fill != 3'd0;
  assign head_data   = head[31:0];
  assign head_last   = head[32];
  assign head_config = head[34];
  assign head_start  = !head[34] && head[33];
  assign head_plain  = !head[34] && !head[33];

  logic frame_open;
  logic start_ready;
  logic take_config;
  logic take_start;
  logic take_pixel;
  logic drop;
  logic close_early;

  assign take_config = head_valid && head_config;
  assign take_start  = head_valid && head_start && !frame_open && start_ready;
  assign close_early = head_valid && head_start && frame_open;
  assign take_pixel  = head_valid && head_plain && frame_open;
  assign drop        = head_valid && head_plain && !frame_open;
  assign pop         = take_config || take_start || take_pixel || drop;

  // beat and line counters
  logic [9:0]  beat_index;
  logic [9:0]  beat_last;
  logic [10:0] line_index;
  logic [10:0] line_last;
  logic        line_end;
  logic        frame_end;
  logic        line_mismatch;
  logic        line_flag;

  assign line_end      = take_pixel && (beat_index == beat_last);
  assign frame_end     = line_end && (line_index == line_last);
  assign line_mismatch = head_last != line_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 10'd0;
      line_index <= 11'd0;
      frame_open <= 1'b0;
      line_flag  <= 1'b0;
    end else begin
      if (take_start) begin
        beat_index <= 10'd1;
        line_index <= 11'd0;
        frame_open <= 1'b1;
        line_flag  <= line_mismatch;
      end else if (take_pixel) begin
        if (line_end) begin
          beat_index <= 10'd0;
          line_index <= line_index + 11'd1;
        end else begin
          beat_index <= beat_index + 10'd1;
        end
        if (frame_end) begin
          frame_open <= 1'b0;
        end
        line_flag <= line_flag || line_mismatch;
      end else if (close_early) begin
        frame_open <= 1'b0;
      end
    end
  end

  // The last beat and line indices are W / 2 - 1 and H - 1.
  always_ff @(posedge clk) begin
    if (take_start) begin
      beat_last <= {pending_width_blocks[4:0] - 5'd1, 5'h1f};
      line_last <= {pending_height_blocks[5:0] - 6'd1, 5'h1f};
    end
  end

  // dropped beats
  logic [7:0] dropped_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_count <= 8'd0;
    end else if (take_start) begin
      dropped_count <= 8'd0;
    end else if (drop && dropped_count != 8'hff) begin
      dropped_count <= dropped_count + 8'd1;
    end
  end

  // frame numbering and frame outputs
  logic [15:0] next_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_frame <= 16'd0;
    end else if (take_start) begin
      next_frame <= next_frame + 16'd1;
    end
  end

  assign frame_slot = frame_number[0];

  always_ff @(posedge clk) begin
    if (take_start) begin
      frame_stream        <= head[36:35];
      frame_number        <= next_frame;
      frame_dropped       <= dropped_count;
      frame_width_blocks  <= pending_width_blocks;
      frame_height_blocks <= pending_height_blocks;
    end
  end

  // A short frame keeps the bands of 32 lines it completed, at least one.
  logic [6:0] complete_bands;

  assign complete_bands = {1'b0, line_index[10:5]};

  always_ff @(posedge clk) begin
    if (frame_end) begin
      close_bands <= frame_height_blocks;
    end else if (close_early) begin
      close_bands <= (complete_bands == 7'd0) ? 7'd1 : complete_bands;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end || close_early) begin
      close_short <= close_early;
      close_line  <= line_flag || (take_pixel && line_mismatch);
    end
  end

  // stage outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      config_valid <= 1'b0;
      pixel_valid  <= 1'b0;
      frame_start  <= 1'b0;
      frame_close  <= 1'b0;
    end else begin
      config_valid <= take_config;
      pixel_valid  <= take_start || take_pixel;
      frame_start  <= take_start;
      frame_close  <= frame_end || close_early;
    end
  end

  logic [31:0] beat_data;

  always_ff @(posedge clk) begin
    beat_data <= head_data;
  end

  assign config_addr  = beat_data[23:16];
  assign config_value = beat_data[15:0];
  assign pixel_even   = beat_data[15:0];
  assign pixel_odd    = beat_data[31:16];

  // Fold launch and wait. The fold starts in the cycle after the close, when
  // the slot copy of a frame closed at once by the next start has landed,
  // and reports busy from the cycle after its start.
  logic fold_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_start <= 1'b0;
      fold_wait  <= 1'b0;
    end else begin
      fold_start <= frame_close;
      if (frame_close) begin
        fold_wait <= 1'b1;
      end else if (!fold_start && !fold_busy) begin
        fold_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_close) begin
      fold_stream     <= slot_stream[frame_slot];
      fold_hist_shift <= slot_hist_shift[frame_slot];
      fold_pct_shift  <= slot_pct_shift[frame_slot];
      fold_pct_low    <= slot_pct_low[frame_slot];
      fold_pct_high   <= slot_pct_high[frame_slot];
    end
  end

  // Start conditions for frame n in slot n mod 2. Slot n - 1 mod 2 is either
  // free or holds frame n - 1, whose background must be final. The flag is
  // cleared in the cycle of a close or a configuration write, so that the
  // fold wait and the pending width and height are seen before a start.
  logic this_slot;
  logic last_slot;
  logic start_ready_next;

  assign this_slot = next_frame[0];
  assign last_slot = !next_frame[0];

  assign start_ready_next = !fold_wait
                         && !frame_close
                         && !close_early
                         && !frame_end
                         && !take_config
                         && !slot_busy[this_slot]
                         && (!slot_busy[last_slot] || slot_final[last_slot]);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ready <= 1'b0;
    end else begin
      start_ready <= start_ready_next;
    end
  end

endmodule
