// Input side of the equalization pass. It applies the acceptance rules of
// s_equ_tready, counts beats and lines, matches the m-th start with analysis
// frame m and its slot, and sends four trailer beats down the pipeline after
// each frame. Beats and trailer beats are tracked down the pipeline, so the
// slot is released when the last trailer beat leaves it.
module dre_equ_rx #(
  parameter int PIPE_STAGES = 14
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  init_busy,

  input  logic [31:0]           s_equ_tdata,
  input  logic                  s_equ_tvalid,
  input  logic                  s_equ_tlast,
  input  logic [0:0]            s_equ_tuser,
  input  logic [1:0]            s_equ_tid,
  output logic                  s_equ_tready,

  input  logic [1:0][5:0]       slot_width_blocks,
  input  logic [1:0][6:0]       slot_height_blocks,
  input  logic [1:0][1:0]       slot_stream,
  input  logic [1:0][15:0]      slot_frame,
  input  logic [1:0]            slot_ana_short,
  input  logic [1:0]            slot_ana_line,
  input  logic [1:0][7:0]       slot_ana_dropped,
  input  logic [1:0]            slot_cfg_ignored,
  input  logic [1:0][15:0]      slot_low,
  input  logic [1:0][15:0]      slot_gain,
  input  logic [1:0]            slot_final,
  output logic                  equ_release,
  output logic                  equ_release_slot,

  output logic                  frame_slot,
  output logic                  frame_slot_next,
  output logic                  frame_prefetch,
  input  logic                  prefetch_done,

  output logic                  beat_valid,
  output logic [9:0]            beat_x,
  output logic [10:0]           beat_y,
  output logic [31:0]           beat_pixels,

  output logic                  out_valid,
  output logic                  out_trailer,
  output logic [1:0]            out_index,
  output logic                  out_first,
  output logic                  out_last,
  output logic [1:0]            out_tid,
  output logic [3:0][23:0]      trailer_word,

  input  logic                  input_block,
  input  logic                  fifo_empty
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    FETCH,
    GO,
    RUN,
    LINE,
    TRAILER
  } state_t;

  state_t      state;
  logic        next_slot;
  logic [9:0]  x_count;
  logic [10:0] y_count;
  logic [1:0]  trailer_count;
  logic        trailer_done;
  logic        equ_short;
  logic        equ_tid;
  logic        equ_start;
  logic        equ_line;
  logic [7:0]  dropped;

  // frame geometry
  logic [9:0]  last_x;
  logic [10:0] last_y;

  assign last_x = {5'(slot_width_blocks[frame_slot] - 6'd1), 5'b11111};
  assign last_y = {6'(slot_height_blocks[frame_slot] - 7'd1), 5'b11111};

  // handshake and looks at the waiting beat
  logic accept;
  logic frame_accept;
  logic drop_accept;
  logic line_end;
  logic frame_end;
  logic look;
  logic start_seen;
  logic close_seen;
  logic continue_seen;
  logic drop_seen;
  logic block;
  logic start_clear;
  logic trailer_last;

  assign accept        = s_equ_tvalid && s_equ_tready;
  assign frame_accept  = accept && (state == GO || state == RUN || state == LINE);
  assign drop_accept   = accept && state == IDLE;
  assign line_end      = x_count == last_x;
  assign frame_end     = line_end && y_count == last_y;
  assign look          = s_equ_tvalid && !s_equ_tready;
  assign start_seen    = look && state == IDLE && s_equ_tuser[0];
  assign close_seen    = look && state == LINE && s_equ_tuser[0];
  assign continue_seen = look && state == LINE && !s_equ_tuser[0];
  assign drop_seen     = look && state == IDLE && !s_equ_tuser[0];
  assign block         = input_block || init_busy;
  assign start_clear   = slot_final[next_slot] && trailer_done && fifo_empty && !block;
  assign trailer_last  = trailer_count == 2'd3;

  // frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_seen) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (start_clear) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (prefetch_done) begin
            state <= GO;
          end
        end
        GO: begin
          if (accept) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (accept && frame_end) begin
            state <= TRAILER;
          end else if (accept && line_end) begin
            state <= LINE;
          end
        end
        LINE: begin
          if (accept) begin
            state <= RUN;
          end else if (close_seen) begin
            state <= TRAILER;
          end
        end
        TRAILER: begin
          if (trailer_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Registered ready. It drops after every line end and every dropped beat,
  // so that the next beat is seen at the port before it is taken.
  logic ready_next;

  always_comb begin
    case (state)
      IDLE:    ready_next = drop_seen;
      FETCH:   ready_next = prefetch_done;
      GO:      ready_next = 1'b1;
      RUN:     ready_next = !(accept && line_end);
      LINE:    ready_next = s_equ_tready || continue_seen;
      default: ready_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s_equ_tready <= 1'b0;
    end else begin
      s_equ_tready <= ready_next && !block;
    end
  end

  // slot of the frame, also a cycle ahead for the background SRAMs' clock gates
  assign frame_slot_next = (state == WAIT && start_clear) ? next_slot : frame_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot      <= 1'b0;
      frame_slot     <= 1'b0;
      frame_prefetch <= 1'b0;
    end else begin
      frame_prefetch <= state == WAIT && start_clear;
      frame_slot     <= frame_slot_next;
      if (state == GO && accept) begin
        next_slot <= !next_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == GO && accept) begin
      out_tid <= s_equ_tid;
    end
  end

  // position counters
  always_ff @(posedge clk) begin
    if (rst) begin
      x_count <= '0;
      y_count <= '0;
    end else if (state == WAIT) begin
      x_count <= '0;
      y_count <= '0;
    end else if (frame_accept) begin
      if (line_end) begin
        x_count <= '0;
        y_count <= y_count + 11'd1;
      end else begin
        x_count <= x_count + 10'd1;
      end
    end
  end

  // frame flags
  always_ff @(posedge clk) begin
    if (rst) begin
      equ_short <= 1'b0;
      equ_tid   <= 1'b0;
      equ_start <= 1'b0;
      equ_line  <= 1'b0;
    end else if (state == GO && accept) begin
      equ_short <= 1'b0;
      equ_tid   <= s_equ_tid != slot_stream[frame_slot];
      equ_start <= 1'b0;
      equ_line  <= s_equ_tlast != line_end;
    end else begin
      if (close_seen) begin
        equ_short <= 1'b1;
      end
      if (frame_accept && state == RUN && s_equ_tuser[0]) begin
        equ_start <= 1'b1;
      end
      if (frame_accept && s_equ_tlast != line_end) begin
        equ_line <= 1'b1;
      end
    end
  end

  // dropped beats since the last trailer
  logic trailer_build;

  assign trailer_build = state == TRAILER && trailer_count == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= '0;
    end else if (trailer_build) begin
      dropped <= '0;
    end else if (drop_accept && dropped != 8'hff) begin
      dropped <= dropped + 8'd1;
    end
  end

  // trailer words
  always_ff @(posedge clk) begin
    if (trailer_build) begin
      trailer_word[0] <= {1'b0, slot_cfg_ignored[frame_slot], slot_ana_line[frame_slot], equ_line, equ_start, equ_tid,
                          slot_ana_short[frame_slot], equ_short, slot_frame[frame_slot]};
      trailer_word[1] <= {8'd0, slot_ana_dropped[frame_slot], dropped};
      trailer_word[2] <= {8'd0, slot_low[frame_slot]};
      trailer_word[3] <= {8'd0, slot_gain[frame_slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trailer_count <= '0;
    end else if (state == TRAILER) begin
      trailer_count <= trailer_count + 2'd1;
    end
  end

  // E1 input register
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= frame_accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_x      <= x_count;
    beat_y      <= y_count;
    beat_pixels <= s_equ_tdata;
  end

  // beat tracking from E1 to E15
  logic [PIPE_STAGES:0] track_valid;
  logic [PIPE_STAGES:0] track_trailer;
  logic [PIPE_STAGES:0] track_first;
  logic [PIPE_STAGES:0] track_last;
  logic [1:0]           track_index [PIPE_STAGES+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[PIPE_STAGES-1:0], frame_accept || state == TRAILER};
    end
  end

  always_ff @(posedge clk) begin
    track_trailer[0] <= state == TRAILER;
    track_first[0]   <= state == GO;
    track_last[0]    <= (state == TRAILER) ? trailer_last : line_end;
    track_index[0]   <= trailer_count;
    for (int i = 1; i <= PIPE_STAGES; i++) begin
      track_trailer[i] <= track_trailer[i-1];
      track_first[i]   <= track_first[i-1];
      track_last[i]    <= track_last[i-1];
      track_index[i]   <= track_index[i-1];
    end
  end

  assign out_valid   = track_valid[PIPE_STAGES];
  assign out_trailer = track_trailer[PIPE_STAGES];
  assign out_index   = track_index[PIPE_STAGES];
  assign out_first   = track_first[PIPE_STAGES];
  assign out_last    = track_last[PIPE_STAGES];

  // slot release after the last trailer beat has left the pipeline
  logic trailer_out;

  assign trailer_out = out_valid && out_trailer && out_index == 2'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      equ_release  <= 1'b0;
      trailer_done <= 1'b1;
    end else begin
      equ_release <= trailer_out;
      if (trailer_out) begin
        trailer_done <= 1'b1;
      end else if (trailer_build) begin
        trailer_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    equ_release_slot <= frame_slot;
  end

endmodule
