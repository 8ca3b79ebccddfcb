// Equalization pass from s_equ to m_out, with the background SRAMs of both
// slots. A pixel beat accepted in cycle a leaves in cycle a + 16 when the
// output is free: one cycle in the input register, four in the
// interpolation, six in the curve, four in the window and one in the output
// register.
module dre_equalizer #(
  parameter int NUM_SEGMENTS = 32
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               init_busy,

  input  logic [31:0]                        s_equ_tdata,
  input  logic                               s_equ_tvalid,
  input  logic                               s_equ_tlast,
  input  logic [0:0]                         s_equ_tuser,
  input  logic [1:0]                         s_equ_tid,
  output logic                               s_equ_tready,

  output logic [23:0]                        m_out_tdata,
  output logic                               m_out_tvalid,
  output logic                               m_out_tlast,
  output logic [1:0]                         m_out_tuser,
  output logic [1:0]                         m_out_tid,
  input  logic                               m_out_tready,

  input  logic                               bg_write_next,
  input  logic                               bg_write_next_slot,
  input  logic                               bg_write_next_odd_row,
  input  logic                               bg_write_en,
  input  logic                               bg_write_slot,
  input  logic                               bg_write_odd_row,
  input  logic [7:0]                         bg_write_addr,
  input  logic [127:0]                       bg_write_data,

  input  logic [1:0][5:0]                    slot_width_blocks,
  input  logic [1:0][6:0]                    slot_height_blocks,
  input  logic [1:0][6:0]                    slot_bands,
  input  logic [1:0][1:0]                    slot_stream,
  input  logic [1:0][15:0]                   slot_frame,
  input  logic [1:0][15:0]                   slot_low,
  input  logic [1:0][15:0]                   slot_gain,
  input  logic [1:0]                         slot_ana_short,
  input  logic [1:0]                         slot_ana_line,
  input  logic [1:0][7:0]                    slot_ana_dropped,
  input  logic [1:0]                         slot_cfg_ignored,
  input  logic [1:0][NUM_SEGMENTS-1:0][15:0] slot_seg_start,
  input  logic [1:0][NUM_SEGMENTS-1:0][15:0] slot_seg_slope,
  input  logic [1:0][NUM_SEGMENTS-1:0][15:0] slot_seg_offset,
  input  logic [1:0]                         slot_final,
  output logic                               equ_release,
  output logic                               equ_release_slot
);
  // Only one frame is in the pipeline at a time, because a start is taken
  // only after the previous trailer has left it. The slot fields are
  // therefore selected by the frame's slot and not per beat.
  logic                          frame_slot;
  logic                          frame_slot_next;
  logic [NUM_SEGMENTS-1:0][15:0] seg_start;
  logic [NUM_SEGMENTS-1:0][15:0] seg_slope;
  logic [NUM_SEGMENTS-1:0][15:0] seg_offset;
  logic [15:0]                   window_low;
  logic [15:0]                   window_gain;

  assign seg_start   = slot_seg_start[frame_slot];
  assign seg_slope   = slot_seg_slope[frame_slot];
  assign seg_offset  = slot_seg_offset[frame_slot];
  assign window_low  = slot_low[frame_slot];
  assign window_gain = slot_gain[frame_slot];

  // E1 input and frame control
  logic             frame_prefetch;
  logic             prefetch_done;
  logic             beat_valid;
  logic [9:0]       beat_x;
  logic [10:0]      beat_y;
  logic [31:0]      beat_pixels;
  logic             out_valid;
  logic             out_trailer;
  logic [1:0]       out_index;
  logic             out_first;
  logic             out_last;
  logic [1:0]       out_tid;
  logic [3:0][23:0] trailer_word;
  logic             input_block;
  logic             fifo_empty;

  dre_equ_rx u_equ_rx (
    .clk                (clk),
    .rst                (rst),
    .init_busy          (init_busy),
    .s_equ_tdata        (s_equ_tdata),
    .s_equ_tvalid       (s_equ_tvalid),
    .s_equ_tlast        (s_equ_tlast),
    .s_equ_tuser        (s_equ_tuser),
    .s_equ_tid          (s_equ_tid),
    .s_equ_tready       (s_equ_tready),
    .slot_width_blocks  (slot_width_blocks),
    .slot_height_blocks (slot_height_blocks),
    .slot_stream        (slot_stream),
    .slot_frame         (slot_frame),
    .slot_ana_short     (slot_ana_short),
    .slot_ana_line      (slot_ana_line),
    .slot_ana_dropped   (slot_ana_dropped),
    .slot_cfg_ignored   (slot_cfg_ignored),
    .slot_low           (slot_low),
    .slot_gain          (slot_gain),
    .slot_final         (slot_final),
    .equ_release        (equ_release),
    .equ_release_slot   (equ_release_slot),
    .frame_slot         (frame_slot),
    .frame_slot_next    (frame_slot_next),
    .frame_prefetch     (frame_prefetch),
    .prefetch_done      (prefetch_done),
    .beat_valid         (beat_valid),
    .beat_x             (beat_x),
    .beat_y             (beat_y),
    .beat_pixels        (beat_pixels),
    .out_valid          (out_valid),
    .out_trailer        (out_trailer),
    .out_index          (out_index),
    .out_first          (out_first),
    .out_last           (out_last),
    .out_tid            (out_tid),
    .trailer_word       (trailer_word),
    .input_block        (input_block),
    .fifo_empty         (fifo_empty)
  );

  // background SRAMs
  logic         read_next_even;
  logic         read_next_odd;
  logic         read_en_even;
  logic [7:0]   read_addr_even;
  logic         read_en_odd;
  logic [7:0]   read_addr_odd;
  logic [127:0] read_data_even;
  logic [127:0] read_data_odd;

  dre_bg_store u_bg_store (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .bg_write_next         (bg_write_next),
    .bg_write_next_slot    (bg_write_next_slot),
    .bg_write_next_odd_row (bg_write_next_odd_row),
    .bg_write_en           (bg_write_en),
    .bg_write_slot         (bg_write_slot),
    .bg_write_odd_row      (bg_write_odd_row),
    .bg_write_addr         (bg_write_addr),
    .bg_write_data         (bg_write_data),
    .read_slot_next        (frame_slot_next),
    .read_next_even        (read_next_even),
    .read_next_odd         (read_next_odd),
    .read_slot             (frame_slot),
    .read_en_even          (read_en_even),
    .read_addr_even        (read_addr_even),
    .read_en_odd           (read_en_odd),
    .read_addr_odd         (read_addr_odd),
    .read_data_even        (read_data_even),
    .read_data_odd         (read_data_odd)
  );

  // E2 to E5 interpolation
  logic [15:0] bg_even;
  logic [15:0] bg_odd;
  logic [15:0] pixel_even;
  logic [15:0] pixel_odd;

  dre_interp u_interp (
    .clk            (clk),
    .rst            (rst),
    .width_blocks   (slot_width_blocks[frame_slot]),
    .bands          (slot_bands[frame_slot]),
    .frame_prefetch (frame_prefetch),
    .prefetch_done  (prefetch_done),
    .beat_valid     (beat_valid),
    .beat_x         (beat_x),
    .beat_y         (beat_y),
    .beat_pixels    (beat_pixels),
    .read_next_even (read_next_even),
    .read_next_odd  (read_next_odd),
    .read_en_even   (read_en_even),
    .read_addr_even (read_addr_even),
    .read_en_odd    (read_en_odd),
    .read_addr_odd  (read_addr_odd),
    .read_data_even (read_data_even),
    .read_data_odd  (read_data_odd),
    .bg_even        (bg_even),
    .bg_odd         (bg_odd),
    .pixel_even     (pixel_even),
    .pixel_odd      (pixel_odd)
  );

  // E6 to E11 curve
  logic [15:0] curved_even;
  logic [15:0] curved_odd;

  dre_curve #(
    .NUM_SEGMENTS (NUM_SEGMENTS)
  ) u_curve_even (
    .clk        (clk),
    .bg         (bg_even),
    .pixel      (pixel_even),
    .seg_start  (seg_start),
    .seg_slope  (seg_slope),
    .seg_offset (seg_offset),
    .result     (curved_even)
  );

  dre_curve #(
    .NUM_SEGMENTS (NUM_SEGMENTS)
  ) u_curve_odd (
    .clk        (clk),
    .bg         (bg_odd),
    .pixel      (pixel_odd),
    .seg_start  (seg_start),
    .seg_slope  (seg_slope),
    .seg_offset (seg_offset),
    .result     (curved_odd)
  );

  // E12 to E15 window
  logic [11:0] window_even;
  logic [11:0] window_odd;

  dre_window u_window_even (
    .clk    (clk),
    .pixel  (curved_even),
    .low    (window_low),
    .gain   (window_gain),
    .result (window_even)
  );

  dre_window u_window_odd (
    .clk    (clk),
    .pixel  (curved_odd),
    .low    (window_low),
    .gain   (window_gain),
    .result (window_odd)
  );

  // E16 output register
  dre_out_tx u_out_tx (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (out_valid),
    .in_trailer   (out_trailer),
    .in_index     (out_index),
    .in_first     (out_first),
    .in_last      (out_last),
    .in_tid       (out_tid),
    .in_pixels    ({window_odd, window_even}),
    .trailer_word (trailer_word),
    .m_out_tdata  (m_out_tdata),
    .m_out_tvalid (m_out_tvalid),
    .m_out_tlast  (m_out_tlast),
    .m_out_tuser  (m_out_tuser),
    .m_out_tid    (m_out_tid),
    .m_out_tready (m_out_tready),
    .input_block  (input_block),
    .fifo_empty   (fifo_empty)
  );

endmodule
