// Tauranga-DRE dynamic-range equalization engine
module tauranga_dre #(
  parameter int NUM_SEGMENTS = 31
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_ana_tdata,
  input  logic        s_ana_tvalid,
  input  logic        s_ana_tlast,
  input  logic [1:0]  s_ana_tuser,
  input  logic [1:0]  s_ana_tid,
  output logic        s_ana_tready,

  input  logic [31:0] s_equ_tdata,
  input  logic        s_equ_tvalid,
  input  logic        s_equ_tlast,
  input  logic        s_equ_tuser,
  input  logic [1:0]  s_equ_tid,
  output logic        s_equ_tready,

  output logic [23:0] m_out_tdata,
  output logic        m_out_tvalid,
  output logic        m_out_tlast,
  output logic [1:0]  m_out_tuser,
  output logic [1:0]  m_out_tid,
  input  logic        m_out_tready,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // The chains are stitched after synthesis, which drives scan_out and
  // consumes scan_in.
  assign scan_out = 8'd0;

  logic rst;

  dre_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // analysis input
  logic        config_valid;
  logic [7:0]  config_addr;
  logic [15:0] config_value;
  logic [5:0]  pending_width_blocks;
  logic [6:0]  pending_height_blocks;
  logic        frame_start;
  logic        frame_slot;
  logic [1:0]  frame_stream;
  logic [15:0] frame_number;
  logic [7:0]  frame_dropped;
  logic [5:0]  frame_width_blocks;
  logic [6:0]  frame_height_blocks;
  logic        frame_close;
  logic        close_short;
  logic        close_line;
  logic [6:0]  close_bands;
  logic        pixel_valid;
  logic [15:0] pixel_even;
  logic [15:0] pixel_odd;
  logic        fold_start;
  logic [1:0]  fold_stream;
  logic [3:0]  fold_hist_shift;
  logic [3:0]  fold_pct_shift;
  logic [15:0] fold_pct_low;
  logic [15:0] fold_pct_high;
  logic        fold_busy;
  logic        init_busy;

  // frame slots
  logic [1:0]                         slot_busy;
  logic [1:0]                         slot_final;
  logic [1:0][5:0]                    slot_width_blocks;
  logic [1:0][6:0]                    slot_height_blocks;
  logic [1:0][6:0]                    slot_bands;
  logic [1:0][1:0]                    slot_stream;
  logic [1:0][15:0]                   slot_frame;
  logic [1:0][15:0]                   slot_low;
  logic [1:0][15:0]                   slot_gain;
  logic [1:0]                         slot_ana_short;
  logic [1:0]                         slot_ana_line;
  logic [1:0][7:0]                    slot_ana_dropped;
  logic [1:0]                         slot_cfg_ignored;
  logic [1:0][3:0]                    slot_hist_shift;
  logic [1:0][3:0]                    slot_pct_shift;
  logic [1:0][15:0]                   slot_pct_low;
  logic [1:0][15:0]                   slot_pct_high;
  logic [1:0][NUM_SEGMENTS-1:0][15:0] slot_seg_start;
  logic [1:0][NUM_SEGMENTS-1:0][15:0] slot_seg_slope;
  logic [1:0][NUM_SEGMENTS-1:0][15:0] slot_seg_offset;
  logic [1:0]                         window_stream;
  logic [15:0]                        window_low;
  logic [15:0]                        window_gain;
  logic                               equ_release;
  logic                               equ_release_slot;
  logic                               bg_final;
  logic                               bg_final_slot;

  dre_ana_rx u_ana_rx (
    .clk                   (clk),
    .rst                   (rst),
    .s_ana_tdata           (s_ana_tdata),
    .s_ana_tvalid          (s_ana_tvalid),
    .s_ana_tlast           (s_ana_tlast),
    .s_ana_tuser           (s_ana_tuser),
    .s_ana_tid             (s_ana_tid),
    .s_ana_tready          (s_ana_tready),
    .config_valid          (config_valid),
    .config_addr           (config_addr),
    .config_value          (config_value),
    .pending_width_blocks  (pending_width_blocks),
    .pending_height_blocks (pending_height_blocks),
    .slot_busy             (slot_busy),
    .slot_final            (slot_final),
    .slot_stream           (slot_stream),
    .slot_hist_shift       (slot_hist_shift),
    .slot_pct_shift        (slot_pct_shift),
    .slot_pct_low          (slot_pct_low),
    .slot_pct_high         (slot_pct_high),
    .frame_start           (frame_start),
    .frame_slot            (frame_slot),
    .frame_stream          (frame_stream),
    .frame_number          (frame_number),
    .frame_dropped         (frame_dropped),
    .frame_width_blocks    (frame_width_blocks),
    .frame_height_blocks   (frame_height_blocks),
    .frame_close           (frame_close),
    .close_short           (close_short),
    .close_line            (close_line),
    .close_bands           (close_bands),
    .pixel_valid           (pixel_valid),
    .pixel_even            (pixel_even),
    .pixel_odd             (pixel_odd),
    .fold_start            (fold_start),
    .fold_stream           (fold_stream),
    .fold_hist_shift       (fold_hist_shift),
    .fold_pct_shift        (fold_pct_shift),
    .fold_pct_low          (fold_pct_low),
    .fold_pct_high         (fold_pct_high),
    .fold_busy             (fold_busy),
    .init_busy             (init_busy)
  );

  dre_config #(
    .NUM_SEGMENTS (NUM_SEGMENTS)
  ) u_config (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .config_valid          (config_valid),
    .config_addr           (config_addr),
    .config_value          (config_value),
    .pending_width_blocks  (pending_width_blocks),
    .pending_height_blocks (pending_height_blocks),
    .start_valid           (frame_start),
    .start_slot            (frame_slot),
    .start_stream          (frame_stream),
    .start_frame           (frame_number),
    .start_dropped         (frame_dropped),
    .window_stream         (window_stream),
    .window_low            (window_low),
    .window_gain           (window_gain),
    .close_valid           (frame_close),
    .close_slot            (frame_slot),
    .close_short           (close_short),
    .close_line            (close_line),
    .close_bands           (close_bands),
    .bg_final              (bg_final),
    .bg_final_slot         (bg_final_slot),
    .equ_release           (equ_release),
    .equ_release_slot      (equ_release_slot),
    .slot_busy             (slot_busy),
    .slot_final            (slot_final),
    .slot_width_blocks     (slot_width_blocks),
    .slot_height_blocks    (slot_height_blocks),
    .slot_bands            (slot_bands),
    .slot_stream           (slot_stream),
    .slot_frame            (slot_frame),
    .slot_low              (slot_low),
    .slot_gain             (slot_gain),
    .slot_ana_short        (slot_ana_short),
    .slot_ana_line         (slot_ana_line),
    .slot_ana_dropped      (slot_ana_dropped),
    .slot_cfg_ignored      (slot_cfg_ignored),
    .slot_hist_shift       (slot_hist_shift),
    .slot_pct_shift        (slot_pct_shift),
    .slot_pct_low          (slot_pct_low),
    .slot_pct_high         (slot_pct_high),
    .slot_seg_start        (slot_seg_start),
    .slot_seg_slope        (slot_seg_slope),
    .slot_seg_offset       (slot_seg_offset)
  );

  // histogram
  logic        bin_read_next;
  logic        bin_read_en;
  logic [6:0]  bin_read_addr;
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;
  logic        bin_clear_next;
  logic        bin_clear_en;
  logic [6:0]  bin_clear_addr;

  dre_hist_bin u_hist_bin_even (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .count_valid    (pixel_valid),
    .count_bin      (pixel_even[15:8]),
    .fold_read_next (bin_read_next),
    .fold_read_en   (bin_read_en),
    .fold_read_addr (bin_read_addr),
    .fold_read_data (even_read_data),
    .clear_next     (bin_clear_next),
    .clear_en       (bin_clear_en),
    .clear_addr     (bin_clear_addr)
  );

  dre_hist_bin u_hist_bin_odd (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .count_valid    (pixel_valid),
    .count_bin      (pixel_odd[15:8]),
    .fold_read_next (bin_read_next),
    .fold_read_en   (bin_read_en),
    .fold_read_addr (bin_read_addr),
    .fold_read_data (odd_read_data),
    .clear_next     (bin_clear_next),
    .clear_en       (bin_clear_en),
    .clear_addr     (bin_clear_addr)
  );

  dre_hist_fold u_hist_fold (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (fold_start),
    .stream         (fold_stream),
    .kh             (fold_hist_shift),
    .kp             (fold_pct_shift),
    .qlo            (fold_pct_low),
    .qhi            (fold_pct_high),
    .busy           (fold_busy),
    .init_busy      (init_busy),
    .bin_read_next  (bin_read_next),
    .bin_read_en    (bin_read_en),
    .bin_read_addr  (bin_read_addr),
    .even_read_data (even_read_data),
    .odd_read_data  (odd_read_data),
    .bin_clear_next (bin_clear_next),
    .bin_clear_en   (bin_clear_en),
    .bin_clear_addr (bin_clear_addr),
    .window_stream  (window_stream),
    .window_low     (window_low),
    .window_gain    (window_gain)
  );

  // background
  logic        coarse_valid;
  logic [15:0] coarse_value;
  logic [5:0]  coarse_col;
  logic [5:0]  coarse_row;
  logic        coarse_done;
  logic [6:0]  bands_complete;
  logic         bg_write_next;
  logic         bg_write_next_slot;
  logic         bg_write_next_odd_row;
  logic         bg_write_en;
  logic         bg_write_slot;
  logic         bg_write_odd_row;
  logic [7:0]   bg_write_addr;
  logic [127:0] bg_write_data;

  dre_pyramid u_pyramid (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .width_blocks   (frame_width_blocks),
    .frame_close    (frame_close),
    .pixel_valid    (pixel_valid),
    .pixel_even     (pixel_even),
    .pixel_odd      (pixel_odd),
    .coarse_valid   (coarse_valid),
    .coarse_value   (coarse_value),
    .coarse_col     (coarse_col),
    .coarse_row     (coarse_row),
    .coarse_done    (coarse_done),
    .bands_complete (bands_complete)
  );

  dre_boxfilter u_boxfilter (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .frame_start           (frame_start),
    .width_blocks          (frame_width_blocks),
    .height_blocks         (frame_height_blocks),
    .frame_slot            (frame_slot),
    .coarse_valid          (coarse_valid),
    .coarse_value          (coarse_value),
    .coarse_col            (coarse_col),
    .coarse_row            (coarse_row),
    .coarse_done           (coarse_done),
    .bands_complete        (bands_complete),
    .bg_write_next         (bg_write_next),
    .bg_write_next_slot    (bg_write_next_slot),
    .bg_write_next_odd_row (bg_write_next_odd_row),
    .bg_write_en           (bg_write_en),
    .bg_write_slot         (bg_write_slot),
    .bg_write_odd_row      (bg_write_odd_row),
    .bg_write_addr         (bg_write_addr),
    .bg_write_data         (bg_write_data),
    .bg_final              (bg_final),
    .bg_final_slot         (bg_final_slot)
  );

  // equalization pass
  dre_equalizer #(
    .NUM_SEGMENTS (NUM_SEGMENTS)
  ) u_equalizer (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .init_busy             (init_busy),
    .s_equ_tdata           (s_equ_tdata),
    .s_equ_tvalid          (s_equ_tvalid),
    .s_equ_tlast           (s_equ_tlast),
    .s_equ_tuser           (s_equ_tuser),
    .s_equ_tid             (s_equ_tid),
    .s_equ_tready          (s_equ_tready),
    .m_out_tdata           (m_out_tdata),
    .m_out_tvalid          (m_out_tvalid),
    .m_out_tlast           (m_out_tlast),
    .m_out_tuser           (m_out_tuser),
    .m_out_tid             (m_out_tid),
    .m_out_tready          (m_out_tready),
    .bg_write_next         (bg_write_next),
    .bg_write_next_slot    (bg_write_next_slot),
    .bg_write_next_odd_row (bg_write_next_odd_row),
    .bg_write_en           (bg_write_en),
    .bg_write_slot         (bg_write_slot),
    .bg_write_odd_row      (bg_write_odd_row),
    .bg_write_addr         (bg_write_addr),
    .bg_write_data         (bg_write_data),
    .slot_width_blocks     (slot_width_blocks),
    .slot_height_blocks    (slot_height_blocks),
    .slot_bands            (slot_bands),
    .slot_stream           (slot_stream),
    .slot_frame            (slot_frame),
    .slot_low              (slot_low),
    .slot_gain             (slot_gain),
    .slot_ana_short        (slot_ana_short),
    .slot_ana_line         (slot_ana_line),
    .slot_ana_dropped      (slot_ana_dropped),
    .slot_cfg_ignored      (slot_cfg_ignored),
    .slot_seg_start        (slot_seg_start),
    .slot_seg_slope        (slot_seg_slope),
    .slot_seg_offset       (slot_seg_offset),
    .slot_final            (slot_final),
    .equ_release           (equ_release),
    .equ_release_slot      (equ_release_slot)
  );

endmodule
