// Pending configuration and the two frame slots. Configuration beats write the
// pending set, and the analysis start of frame n copies it, with the stream's
// current window, into slot n mod 2, where it stays until the equalization of
// frame n releases the slot. The curve registers sit in clock-gated banks, a
// bank per register in the pending set and a bank per field in each slot, so
// that no flop carries an enable multiplexer.
module dre_config #(
  parameter int NUM_SEGMENTS = 32
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,

  input  logic                                config_valid,
  input  logic [7:0]                          config_addr,
  input  logic [15:0]                         config_value,
  output logic [5:0]                          pending_width_blocks,
  output logic [6:0]                          pending_height_blocks,

  input  logic                                start_valid,
  input  logic                                start_slot,
  input  logic [1:0]                          start_stream,
  input  logic [15:0]                         start_frame,
  input  logic [7:0]                          start_dropped,
  output logic [1:0]                          window_stream,
  input  logic [15:0]                         window_low,
  input  logic [15:0]                         window_gain,

  input  logic                                close_valid,
  input  logic                                close_slot,
  input  logic                                close_short,
  input  logic                                close_line,
  input  logic [6:0]                          close_bands,

  input  logic                                bg_final,
  input  logic                                bg_final_slot,
  input  logic                                equ_release,
  input  logic                                equ_release_slot,

  output logic [1:0]                          slot_busy,
  output logic [1:0]                          slot_final,

  output logic [1:0][5:0]                     slot_width_blocks,
  output logic [1:0][6:0]                     slot_height_blocks,
  output logic [1:0][6:0]                     slot_bands,
  output logic [1:0][1:0]                     slot_stream,
  output logic [1:0][15:0]                    slot_frame,
  output logic [1:0][15:0]                    slot_low,
  output logic [1:0][15:0]                    slot_gain,
  output logic [1:0]                          slot_ana_short,
  output logic [1:0]                          slot_ana_line,
  output logic [1:0][7:0]                     slot_ana_dropped,
  output logic [1:0]                          slot_cfg_ignored,
  output logic [1:0][3:0]                     slot_hist_shift,
  output logic [1:0][3:0]                     slot_pct_shift,
  output logic [1:0][15:0]                    slot_pct_low,
  output logic [1:0][15:0]                    slot_pct_high,
  output logic [1:0][NUM_SEGMENTS-1:0][15:0]  slot_seg_start,
  output logic [1:0][NUM_SEGMENTS-1:0][15:0]  slot_seg_slope,
  output logic [1:0][NUM_SEGMENTS-1:0][15:0]  slot_seg_offset
);

  // register addresses
  localparam logic [7:0] ADDR_WIDTH      = 8'h00;
  localparam logic [7:0] ADDR_HEIGHT     = 8'h01;
  localparam logic [7:0] ADDR_HIST_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_PCT_SHIFT  = 8'h03;
  localparam logic [7:0] ADDR_PCT_LOW    = 8'h04;
  localparam logic [7:0] ADDR_PCT_HIGH   = 8'h05;
  localparam logic [1:0] PAGE_START      = 2'b01;
  localparam logic [1:0] PAGE_SLOPE      = 2'b10;
  localparam logic [1:0] PAGE_OFFSET     = 2'b11;

  // width and height clamps
  logic [5:0] width_field;
  logic [6:0] height_field;
  logic [5:0] width_clamped;
  logic [6:0] height_clamped;

  assign width_field  = config_value[11:6];
  assign height_field = config_value[11:5];

  always_comb begin
    if (width_field > 6'd32) begin
      width_clamped = 6'd32;
    end else if (width_field == 6'd0) begin
      width_clamped = 6'd1;
    end else begin
      width_clamped = width_field;
    end
  end

  always_comb begin
    if (height_field > 7'd64) begin
      height_clamped = 7'd64;
    end else if (height_field == 7'd0) begin
      height_clamped = 7'd1;
    end else begin
      height_clamped = height_field;
    end
  end

  // pending geometry and histogram settings
  logic [3:0]  pending_hist_shift;
  logic [3:0]  pending_pct_shift;
  logic [15:0] pending_pct_low;
  logic [15:0] pending_pct_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_width_blocks  <= 6'd32;
      pending_height_blocks <= 7'd64;
      pending_hist_shift    <= 4'd3;
      pending_pct_shift     <= 4'd2;
      pending_pct_low       <= 16'd655;
      pending_pct_high      <= 16'd64881;
    end else if (config_valid) begin
      case (config_addr)
        ADDR_WIDTH:      pending_width_blocks  <= width_clamped;
        ADDR_HEIGHT:     pending_height_blocks <= height_clamped;
        ADDR_HIST_SHIFT: pending_hist_shift    <= config_value[3:0];
        ADDR_PCT_SHIFT:  pending_pct_shift     <= config_value[3:0];
        ADDR_PCT_LOW:    pending_pct_low       <= config_value;
        ADDR_PCT_HIGH:   pending_pct_high      <= config_value;
        default:         ;
      endcase
    end
  end

  // Writes to addresses that the register table does not list are dropped,
  // and the flag tells the next frame's trailer that one was seen.
  logic config_unlisted;
  logic ignored_pending;

  assign config_unlisted = (config_addr[7:6] == 2'b00) ? (config_addr[5:0] > ADDR_PCT_HIGH[5:0])
                                                       : (config_addr[5:0] >= 6'(NUM_SEGMENTS));

  always_ff @(posedge clk) begin
    if (rst) begin
      ignored_pending <= 1'b0;
    end else if (start_valid) begin
      ignored_pending <= 1'b0;
    end else if (config_valid && config_unlisted) begin
      ignored_pending <= 1'b1;
    end
  end

  // Pending curve banks. The reset writes zeros through the same gated
  // clocks, so the data bus is forced to zero while the reset is active.
  logic [15:0]                   curve_value;
  logic [NUM_SEGMENTS-1:0][15:0] pending_seg_start;
  logic [NUM_SEGMENTS-1:0][15:0] pending_seg_slope;
  logic [NUM_SEGMENTS-1:0][15:0] pending_seg_offset;

  assign curve_value = rst ? 16'd0 : config_value;

  for (genvar i = 0; i < NUM_SEGMENTS; i++) begin : g_pending
    logic start_write;
    logic slope_write;
    logic offset_write;
    logic start_clock;
    logic slope_clock;
    logic offset_clock;

    assign start_write  = rst || (config_valid && config_addr == {PAGE_START, 6'(i)});
    assign slope_write  = rst || (config_valid && config_addr == {PAGE_SLOPE, 6'(i)});
    assign offset_write = rst || (config_valid && config_addr == {PAGE_OFFSET, 6'(i)});

    dre_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_write),
      .test_enable (scan_en),
      .gated_clk   (start_clock)
    );

    dre_clock_gate u_slope_gate (
      .clk         (clk),
      .enable      (slope_write),
      .test_enable (scan_en),
      .gated_clk   (slope_clock)
    );

    dre_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (offset_write),
      .test_enable (scan_en),
      .gated_clk   (offset_clock)
    );

    logic [15:0] start_register;
    logic [15:0] slope_register;
    logic [15:0] offset_register;

    always_ff @(posedge start_clock) begin
      start_register <= curve_value;
    end

    always_ff @(posedge slope_clock) begin
      slope_register <= curve_value;
    end

    always_ff @(posedge offset_clock) begin
      offset_register <= curve_value;
    end

    assign pending_seg_start[i]  = start_register;
    assign pending_seg_slope[i]  = slope_register;
    assign pending_seg_offset[i] = offset_register;
  end

  // window of the starting frame's stream
  assign window_stream = start_stream;

  // Frame slots. The copy takes the pending set one cycle after the start,
  // which is late enough for a configuration beat accepted just before the
  // start beat and too early for one accepted after it.
  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic copy;
    logic header_clock;
    logic start_clock;
    logic slope_clock;
    logic offset_clock;

    assign copy = start_valid && (start_slot == 1'(k));

    dre_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (copy),
      .test_enable (scan_en),
      .gated_clk   (header_clock)
    );

    dre_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (copy),
      .test_enable (scan_en),
      .gated_clk   (start_clock)
    );

    dre_clock_gate u_slope_gate (
      .clk         (clk),
      .enable      (copy),
      .test_enable (scan_en),
      .gated_clk   (slope_clock)
    );

    dre_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (copy),
      .test_enable (scan_en),
      .gated_clk   (offset_clock)
    );

    logic [5:0]                    width_blocks;
    logic [6:0]                    height_blocks;
    logic [3:0]                    hist_shift;
    logic [3:0]                    pct_shift;
    logic [15:0]                   pct_low;
    logic [15:0]                   pct_high;
    logic [1:0]                    stream;
    logic [15:0]                   frame;
    logic [7:0]                    ana_dropped;
    logic                          cfg_ignored;
    logic [15:0]                   low;
    logic [15:0]                   gain;
    logic [NUM_SEGMENTS-1:0][15:0] seg_start;
    logic [NUM_SEGMENTS-1:0][15:0] seg_slope;
    logic [NUM_SEGMENTS-1:0][15:0] seg_offset;

    always_ff @(posedge header_clock) begin
      width_blocks  <= pending_width_blocks;
      height_blocks <= pending_height_blocks;
      hist_shift    <= pending_hist_shift;
      pct_shift     <= pending_pct_shift;
      pct_low       <= pending_pct_low;
      pct_high      <= pending_pct_high;
      stream        <= start_stream;
      frame         <= start_frame;
      ana_dropped   <= start_dropped;
      cfg_ignored   <= ignored_pending;
      low           <= window_low;
      gain          <= window_gain;
    end

    always_ff @(posedge start_clock) begin
      seg_start <= pending_seg_start;
    end

    always_ff @(posedge slope_clock) begin
      seg_slope <= pending_seg_slope;
    end

    always_ff @(posedge offset_clock) begin
      seg_offset <= pending_seg_offset;
    end

    // analysis results at the close
    logic [6:0] bands;
    logic       ana_short;
    logic       ana_line;

    always_ff @(posedge clk) begin
      if (close_valid && close_slot == 1'(k)) begin
        bands     <= close_bands;
        ana_short <= close_short;
        ana_line  <= close_line;
      end
    end

    // slot state
    logic busy;
    logic final_ready;

    always_ff @(posedge clk) begin
      if (rst) begin
        busy        <= 1'b0;
        final_ready <= 1'b0;
      end else if (copy) begin
        busy        <= 1'b1;
        final_ready <= 1'b0;
      end else if (equ_release && equ_release_slot == 1'(k)) begin
        busy        <= 1'b0;
        final_ready <= 1'b0;
      end else if (bg_final && bg_final_slot == 1'(k)) begin
        final_ready <= 1'b1;
      end
    end

    assign slot_width_blocks[k]  = width_blocks;
    assign slot_height_blocks[k] = height_blocks;
    assign slot_hist_shift[k]    = hist_shift;
    assign slot_pct_shift[k]     = pct_shift;
    assign slot_pct_low[k]       = pct_low;
    assign slot_pct_high[k]      = pct_high;
    assign slot_stream[k]        = stream;
    assign slot_frame[k]         = frame;
    assign slot_ana_dropped[k]   = ana_dropped;
    assign slot_cfg_ignored[k]   = cfg_ignored;
    assign slot_low[k]           = low;
    assign slot_gain[k]          = gain;
    assign slot_seg_start[k]     = seg_start;
    assign slot_seg_slope[k]     = seg_slope;
    assign slot_seg_offset[k]    = seg_offset;
    assign slot_bands[k]         = bands;
    assign slot_ana_short[k]     = ana_short;
    assign slot_ana_line[k]      = ana_line;
    assign slot_busy[k]          = busy;
    assign slot_final[k]         = final_ready;
  end

endmodule
