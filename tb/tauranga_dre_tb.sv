// Top-level testbench of tauranga_dre, checked against the reference model's vectors
module tauranga_dre_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASE_BEATS       = 300000;
  localparam int PRE_BEATS        = 8192;
  localparam int INPUT_DEPTH      = PRE_BEATS + CASE_BEATS + 1;
  localparam int OUTPUT_DEPTH     = CASE_BEATS + 1;
  // Reset of the minimum length. Registers take the synchronized reset at the
  // third rising edge after rst_n falls, so nothing may be ready or valid
  // from the cycle after that edge until the bin memories are cleared.
  localparam int RESET_CYCLES     = 4;
  localparam int RESET_EDGE       = 3;
  localparam int MID_RESETS       = 5;
  localparam int UNLISTED_GAP     = 64;
  localparam int CLEAR_CYCLES     = 128;
  localparam int LATENCY_LIMIT    = 18;
  localparam int THROUGHPUT_FLOOR = 1950;
  localparam int IDLE_LIMIT       = 20000;  // cycles without a transfer
  localparam int DRAIN_CYCLES     = 300;
  localparam int REPORT_LIMIT     = 8;
  localparam int NEVER            = 32'h7fff_ffff;

  // Start of an equalization frame after its analysis frame's last beat. The
  // pyramid's shared SRAM turns through 8 cycles, and its coarse slot is
  // cycle 7 of each turn, counting the cycle after the third rising edge
  // after rst_n rises as cycle 1.
  localparam int ROTATION            = 8;
  localparam int COARSE_SLOT         = 7;
  localparam int COARSE_SLOT_AFTER   = 14;
  localparam int CYCLES_PER_COLUMN   = 4;
  localparam int START_AFTER_SLOT    = 62;
  localparam int START_AFTER_VALID   = 7;
  localparam int START_AFTER_TRAILER = 6;

  // end lines, and fill values that no legal line can hold
  localparam logic [63:0] ANA_END     = '1;
  localparam logic [95:0] EQU_END     = '1;
  localparam logic [31:0] EXP_END     = '1;
  localparam logic [63:0] ANA_MISSING = 64'h0000_0100_0000_0000;
  localparam logic [95:0] EQU_MISSING = 96'h0000_0000_0000_0100_0000_0000;
  localparam logic [31:0] EXP_MISSING = 32'h4000_0000;

  // clock
  real  period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ports
  logic        rst_n        = 1'b0;
  logic [31:0] s_ana_tdata  = '0;
  logic        s_ana_tvalid = 1'b0;
  logic        s_ana_tlast  = 1'b0;
  logic [1:0]  s_ana_tuser  = '0;
  logic [1:0]  s_ana_tid    = '0;
  logic        s_ana_tready;
  logic [31:0] s_equ_tdata  = '0;
  logic        s_equ_tvalid = 1'b0;
  logic        s_equ_tlast  = 1'b0;
  logic [0:0]  s_equ_tuser  = '0;
  logic [1:0]  s_equ_tid    = '0;
  logic        s_equ_tready;
  logic [23:0] m_out_tdata;
  logic        m_out_tvalid;
  logic        m_out_tlast;
  logic [1:0]  m_out_tuser;
  logic [1:0]  m_out_tid;
  logic        m_out_tready = 1'b1;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = '0;
  logic [7:0]  scan_out;

  tauranga_dre dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_ana_tdata  (s_ana_tdata),
    .s_ana_tvalid (s_ana_tvalid),
    .s_ana_tlast  (s_ana_tlast),
    .s_ana_tuser  (s_ana_tuser),
    .s_ana_tid    (s_ana_tid),
    .s_ana_tready (s_ana_tready),
    .s_equ_tdata  (s_equ_tdata),
    .s_equ_tvalid (s_equ_tvalid),
    .s_equ_tlast  (s_equ_tlast),
    .s_equ_tuser  (s_equ_tuser),
    .s_equ_tid    (s_equ_tid),
    .s_equ_tready (s_equ_tready),
    .m_out_tdata  (m_out_tdata),
    .m_out_tvalid (m_out_tvalid),
    .m_out_tlast  (m_out_tlast),
    .m_out_tuser  (m_out_tuser),
    .m_out_tid    (m_out_tid),
    .m_out_tready (m_out_tready),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run options
  string case_name;
  string case_dir = "tests/cases";
  string ready_mode = "always";
  string reset_mode = "none";
  int    seed = 1;
  bit    mid_reset = 1'b0;
  int    mid_resets = 0;

  // vectors: traffic before a mid-run reset sits below PRE_BEATS, the case from PRE_BEATS on
  logic [63:0] ana_beats [INPUT_DEPTH];
  logic [95:0] equ_beats [INPUT_DEPTH];
  logic [31:0] expected  [OUTPUT_DEPTH];
  int          ana_count;
  int          equ_count;
  int          expected_count;
  int          pre_ana_count = 0;
  int          pre_equ_count = 0;
  longint      idle_total = 0;
  int          frame_length [$];
  bit          pixel_line_end [$];

  // pseudo-random numbers (xorshift), reproducible from +seed
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // error counts
  int setup_errors    = 0;
  int mismatches      = 0;
  int extra_beats     = 0;
  int latency_errors  = 0;
  int protocol_errors = 0;
  int reset_errors    = 0;
  int unknown_errors  = 0;
  int start_errors    = 0;
  int run_errors      = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // Vector files. An equ.hex line holds, from the top, the s_ana transfers
  // that the beat waits for (bits 95 to 72), the idle cycles before it, and in
  // bits 44 to 38 of a start the coarse width of its analysis frame when that
  // frame ended with its last counted beat, which is then the beat waited for.
  task automatic load_vectors();
    string folder;
    string names [3];
    bit    ended;

    folder = {case_dir, "/", case_name};
    names = '{"ana.hex", "equ.hex", "exp.hex"};
    foreach (names[i]) begin
      if (!file_exists({folder, "/", names[i]})) begin
        $display("ERROR: cannot read %s/%s", folder, names[i]);
        setup_errors++;
      end
    end
    if (setup_errors != 0) begin
      return;
    end

    for (int i = 0; i < INPUT_DEPTH; i++) begin
      ana_beats[i] = ANA_MISSING;
      equ_beats[i] = EQU_MISSING;
    end
    for (int i = 0; i < OUTPUT_DEPTH; i++) begin
      expected[i] = EXP_MISSING;
    end
    $readmemh({folder, "/ana.hex"}, ana_beats, PRE_BEATS);
    $readmemh({folder, "/equ.hex"}, equ_beats, PRE_BEATS);
    $readmemh({folder, "/exp.hex"}, expected);

    // count up to the end line, and check the unused fields
    ana_count = 0;
    ended = 1'b0;
    for (int i = PRE_BEATS; i < INPUT_DEPTH && !ended; i++) begin
      if (ana_beats[i] == ANA_END) begin
        ended = 1'b1;
      end else if (ana_beats[i] == ANA_MISSING) begin
        break;
      end else if (ana_beats[i][47:38] != 0 || ana_beats[i][32] != 0) begin
        $display("ERROR: ana.hex line %0d has unused bits set: %016h", ana_count, ana_beats[i]);
        setup_errors++;
        ended = 1'b1;
      end else begin
        idle_total += longint'(ana_beats[i][63:48]);
        ana_count++;
      end
    end
    if (!ended) begin
      $display("ERROR: ana.hex ends without its end line after %0d beats", ana_count);
      setup_errors++;
    end

    equ_count = 0;
    ended = 1'b0;
    for (int i = PRE_BEATS; i < INPUT_DEPTH && !ended; i++) begin
      if (equ_beats[i] == EQU_END) begin
        ended = 1'b1;
      end else if (equ_beats[i] == EQU_MISSING) begin
        break;
      end else if (equ_beats[i][55:45] != 0 || equ_beats[i][34] != 0 || equ_beats[i][32] != 0) begin
        $display("ERROR: equ.hex line %0d has unused bits set: %024h", equ_count, equ_beats[i]);
        setup_errors++;
        ended = 1'b1;
      end else if (equ_beats[i][44:38] > 64 || (equ_beats[i][44:38] != 0 && (!equ_beats[i][33] || equ_beats[i][95:72] == 0))) begin
        $display("ERROR: equ.hex line %0d has a coarse width on a beat that is no gated start: %024h", equ_count, equ_beats[i]);
        setup_errors++;
        ended = 1'b1;
      end else begin
        idle_total += longint'(equ_beats[i][71:56]);
        equ_count++;
      end
    end
    if (!ended) begin
      $display("ERROR: equ.hex ends without its end line after %0d beats", equ_count);
      setup_errors++;
    end

    expected_count = 0;
    ended = 1'b0;
    for (int i = 0; i < OUTPUT_DEPTH && !ended; i++) begin
      if (expected[i] == EXP_END) begin
        ended = 1'b1;
      end else if (expected[i] == EXP_MISSING) begin
        break;
      end else if (expected[i][31:30] != 0 || expected[i][24] != 0) begin
        $display("ERROR: exp.hex line %0d has unused bits set: %08h", expected_count, expected[i]);
        setup_errors++;
        ended = 1'b1;
      end else begin
        expected_count++;
      end
    end
    if (!ended) begin
      $display("ERROR: exp.hex ends without its end line after %0d beats", expected_count);
      setup_errors++;
    end
    if (ana_count == 0 || equ_count == 0 || expected_count == 0) begin
      $display("ERROR: case %s is empty (ana %0d, equ %0d, exp %0d beats)", case_name, ana_count, equ_count, expected_count);
      setup_errors++;
    end
  endtask

  // Pixel beats of each expected frame, the beats before its trailer. The
  // equalization beats are matched to output beats by these counts.
  task automatic find_frame_lengths();
    int pixels;
    pixels = 0;
    for (int i = 0; i < expected_count; i++) begin
      if (!expected[i][26]) begin
        pixel_line_end.push_back(expected[i][27]);
        pixels++;
      end else if (pixels != 0) begin
        frame_length.push_back(pixels);
        pixels = 0;
      end
    end
    if (pixels != 0) begin
      frame_length.push_back(pixels);
    end
  endtask

  // Unchecked traffic ahead of each mid-run reset: a 128x64 frame of two
  // bands and a 64x32 frame on both inputs. The second frame's packet ends
  // with a write to an unlisted address, and its start beat comes
  // UNLISTED_GAP cycles later. The transfer counts at which a band, an
  // analysis frame, an equalization frame and that write end are kept, so
  // that a reset can be aimed just behind them.
  int pre_band_end [$];
  int pre_equ_end [$];
  int pre_unlisted_end;

  task automatic build_reset_traffic();
    logic [7:0]  addresses [7];
    logic [15:0] values [7];
    logic [1:0]  streams [2];
    int          widths [2];
    int          heights [2];
    logic [15:0] idle;
    logic [31:0] data;
    int          count;
    int          beats_per_line;
    int          frame_beats;
    int          gates [2];

    // Calls of next_random() get statements of their own, so that every
    // simulator draws them in the same order.
    widths  = '{128, 64};
    heights = '{64, 32};
    addresses = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h41, 8'h81, 8'hc0};
    values[0] = 16'(widths[0]);
    values[1] = 16'(heights[0]);
    values[2] = 16'(random_below(8));
    values[3] = 16'(random_below(4));
    for (int i = 4; i < 7; i++) begin
      values[i] = 16'(next_random());
    end
    count = 0;
    for (int frame = 0; frame < 2; frame++) begin
      // frame size ahead of each frame
      if (frame == 0) begin
        for (int i = 0; i < 7; i++) begin
          ana_beats[count] = {16'h0, 10'h0, 2'b00, i == 6, 2'b10, 1'b0, 8'h00, addresses[i], values[i]};
          count++;
        end
      end else begin
        ana_beats[count] = {16'h0, 10'h0, 2'b00, 1'b0, 2'b10, 1'b0, 8'h00, 8'h00, 16'(widths[frame])};
        count++;
        ana_beats[count] = {16'h0, 10'h0, 2'b00, 1'b0, 2'b10, 1'b0, 8'h00, 8'h01, 16'(heights[frame])};
        count++;
        ana_beats[count] = {16'h0, 10'h0, 2'b00, 1'b1, 2'b10, 1'b0, 8'h00, 8'h3f, 16'h5555};
        count++;
        pre_unlisted_end = count;
      end

      streams[frame]  = 2'(random_below(4));
      beats_per_line = widths[frame] / 2;
      frame_beats    = beats_per_line * heights[frame];
      for (int beat = 0; beat < frame_beats; beat++) begin
        idle = random_below(16) == 0 ? 16'(random_below(4)) : 16'h0;
        data = next_random();
        if (frame == 1 && beat == 0) begin
          idle = 16'(UNLISTED_GAP);
        end
        ana_beats[count] = {idle, 10'h0, streams[frame], beat % beats_per_line == beats_per_line - 1, 1'b0, beat == 0, 1'b0,
                            data};
        count++;
        if ((beat + 1) % (32 * beats_per_line) == 0) begin
          pre_band_end.push_back(count);
        end
      end
      gates[frame] = count;
    end
    pre_ana_count = count;

    count = 0;
    for (int frame = 0; frame < 2; frame++) begin
      beats_per_line = widths[frame] / 2;
      frame_beats    = beats_per_line * heights[frame];
      for (int beat = 0; beat < frame_beats; beat++) begin
        idle = random_below(16) == 0 ? 16'(random_below(4)) : 16'h0;
        data = next_random();
        equ_beats[count] = {24'(beat == 0 ? gates[frame] : 0), idle, 18'h0, streams[frame],
                            beat % beats_per_line == beats_per_line - 1, 1'b0, beat == 0, 1'b0, data};
        count++;
      end
      pre_equ_end.push_back(count);
    end
    pre_equ_count = count;
  endtask

  // Cycle c is the one after rising edge c. Every port is sampled at the
  // falling edge, and the bench drives its inputs just after the rising edge.

  // run state
  bit setup_done  = 1'b0;
  bit finished    = 1'b0;
  int reset_kind [MID_RESETS];
  int reset_mark [MID_RESETS];
  int reset_delay [MID_RESETS];
  int cycle_limit = NEVER;
  int cycle       = 0;

  // reset tracking
  bit rst_was_low      = 1'b0;
  int resets_seen      = 0;
  int reset_fall_cycle = NEVER;
  int first_acted      = NEVER;
  int window_start     = NEVER;
  int window_end       = NEVER;
  bit reset_acted      = 1'b0;
  bit checking         = 1'b0;

  // sources
  bit sources_running = 1'b0;
  bit ana_fire        = 1'b0;
  bit equ_fire        = 1'b0;
  bit ana_offered     = 1'b0;
  bit equ_offered     = 1'b0;
  bit idle_counting   = 1'b0;
  int ana_index;
  int ana_stop;
  int ana_wait;
  int equ_index;
  int equ_stop;
  int equ_wait;
  int ana_transfers;
  int equ_transfers;

  // output ready pattern
  bit ready_level    = 1'b1;
  bit ready_choppy   = 1'b0;
  int ready_left     = 0;

  // checking state
  int     output_count      = 0;
  int     output_pixels     = 0;
  int     stall_count       = 0;
  int     live_count        = 0;
  int     equ_frame         = 0;
  int     equ_remaining     = 0;
  int     accept_cycle  [INPUT_DEPTH];
  int     accept_stalls [INPUT_DEPTH];
  int     reference_latency = -1;
  int     ready_due         = NEVER;
  int     largest_latency   = -1;
  int     unstalled_beats   = 0;
  int     ana_pixel_beats   = 0;
  int     equ_accepted      = 0;
  int     ana_first_offer   = -1;
  int     ana_last_transfer = -1;
  int     equ_first_offer   = -1;
  int     out_last_transfer = -1;
  int     last_progress     = 0;
  int     done_cycle        = NEVER;

  bit     late_valid        = 1'b0;
  logic   previous_valid    = 1'b0;
  bit     output_hold       = 1'b0;
  logic   previous_ready    = 1'b0;
  logic [28:0] previous_payload;

  // start timing state
  int ana_accept_cycle [INPUT_DEPTH];
  int rotation_origin   = 0;
  int equ_valid_cycle   = NEVER;
  int equ_last_transfer = 0;
  int trailer_end_cycle = -1;
  int last_stall_cycle  = -1;

  task automatic clear_statistics();
    output_count      = 0;
    output_pixels     = 0;
    stall_count       = 0;
    live_count        = 0;
    equ_frame         = 0;
    equ_remaining     = 0;
    reference_latency = -1;
    ready_due         = NEVER;
    largest_latency   = -1;
    unstalled_beats   = 0;
    ana_pixel_beats   = 0;
    equ_accepted      = 0;
    ana_first_offer   = -1;
    ana_last_transfer = -1;
    equ_first_offer   = -1;
    out_last_transfer = -1;
  endtask

  task automatic stop_sources();
    sources_running = 1'b0;
    ana_fire        = 1'b0;
    equ_fire        = 1'b0;
    ana_offered     = 1'b0;
    equ_offered     = 1'b0;
  endtask

  task automatic start_sources(bit reset_traffic);
    sources_running = 1'b1;
    ana_transfers   = 0;
    equ_transfers   = 0;
    ana_index       = reset_traffic ? 0 : PRE_BEATS;
    ana_stop        = reset_traffic ? pre_ana_count : PRE_BEATS + ana_count;
    equ_index       = reset_traffic ? 0 : PRE_BEATS;
    equ_stop        = reset_traffic ? pre_equ_count : PRE_BEATS + equ_count;
    ana_wait        = ana_index < ana_stop ? int'(ana_beats[ana_index][63:48]) : 0;
    equ_wait        = equ_index < equ_stop ? int'(equ_beats[equ_index][71:56]) : 0;
  endtask

  // setup and reset sequence
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("ERROR: no +case=NAME given");
      setup_errors++;
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("reset=%s", reset_mode));
    void'($value$plusargs("seed=%d", seed));
    if (ready_mode != "always" && ready_mode != "toggle" && ready_mode != "random" && ready_mode != "hold") begin
      $display("ERROR: +ready=%s is not always, toggle, random or hold", ready_mode);
      setup_errors++;
    end
    if (reset_mode != "none" && reset_mode != "mid") begin
      $display("ERROR: +reset=%s is not mid", reset_mode);
      setup_errors++;
    end
    mid_reset  = reset_mode == "mid";
    mid_resets = mid_reset ? MID_RESETS : 0;
    random_state = 32'(seed) * 32'h9e37_79b9 ^ 32'h2545_f491;
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    if (setup_errors == 0) begin
      load_vectors();
    end
    if (setup_errors != 0) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end else begin
      run_case();
    end
  end

  // Resets of three kinds, in an order that follows the seed: after a random
  // beat, behind the last beat of a band, and behind the last beat of an
  // equalization frame while its trailer is on its way out. The band kind
  // comes twice, once while the pyramid sends the coarse row and the box
  // filter runs, and once anywhere up to the end of the fold. The last reset
  // falls between the unlisted write and the start beat behind it, so the
  // checked case begins with that write pending in the block.
  task automatic plan_resets();
    bit band_early;
    band_early = 1'b1;
    for (int r = 0; r < MID_RESETS; r++) begin
      reset_kind[r] = r == 4 ? 3 : (r == 3 ? 1 : (seed + r) % 3);
      case (reset_kind[r])
        0: begin
          reset_mark[r]  = random_below(pre_ana_count + pre_equ_count);
          reset_delay[r] = random_below(64);
        end
        1: begin
          reset_mark[r]  = pre_band_end[random_below(pre_band_end.size())];
          reset_delay[r] = band_early ? 16 + random_below(64) : random_below(400);
          band_early     = 1'b0;
        end
        2: begin
          reset_mark[r]  = pre_equ_end[random_below(pre_equ_end.size())];
          reset_delay[r] = random_below(40);
        end
        default: begin
          reset_mark[r]  = pre_unlisted_end;
          reset_delay[r] = 8 + random_below(32);
        end
      endcase
    end
  endtask

  task automatic run_case();
    find_frame_lengths();
    if (mid_reset) begin
      build_reset_traffic();
      plan_resets();
    end
    cycle_limit = 100000 + 8 * (ana_count + equ_count + expected_count) + 32'(idle_total) + mid_resets * 40000;
    $display("vectors: %0d analysis beats, %0d equalization beats, %0d output beats in %0d frames; ready %s, seed %0d, reset %s, period %0.3f ns",
             ana_count, equ_count, expected_count, frame_length.size(), ready_mode, seed, reset_mode, period_ns);
    setup_done = 1'b1;

    // reset from time 0, then resets of the minimum length in mid-traffic
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int r = 0; r < mid_resets; r++) begin
      // the sources restart their transfer counts at the first edge after the release
      repeat (2) @(posedge clk);
      case (reset_kind[r])
        0: wait (ana_transfers + equ_transfers >= reset_mark[r]);
        1, 3: wait (ana_transfers >= reset_mark[r]);
        default: wait (equ_transfers >= reset_mark[r]);
      endcase
      repeat (reset_delay[r]) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
      $display("reset %0d in mid-traffic from cycle %0d, %0d cycles after %s, after %0d of %0d s_ana beats and %0d of %0d s_equ beats",
               r + 1, cycle, reset_delay[r], reset_kind[r] == 0 ? "a random beat" : (reset_kind[r] == 1 ? "the end of a band" :
               (reset_kind[r] == 2 ? "the end of an equalization frame" : "an unlisted configuration write")), ana_transfers,
               pre_ana_count, equ_transfers, pre_equ_count);
      if (reset_kind[r] == 3 && ana_transfers != reset_mark[r]) begin
        run_errors++;
        $display("ERROR: reset %0d was aimed between the unlisted write and the next start beat, but s_ana took %0d beats after the write",
                 r + 1, ana_transfers - reset_mark[r]);
      end
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  // sources and ready pattern, just after the rising edge
  always @(posedge clk) begin
    cycle++;
    idle_counting = 1'b0;

    if (!rst_n && !rst_was_low) begin
      resets_seen++;
      reset_fall_cycle = cycle;
      window_start     = cycle + RESET_EDGE - 1;
      window_end       = NEVER;
      if (resets_seen == 1) begin
        first_acted = window_start;
      end
      stop_sources();
      if (mid_reset && resets_seen == mid_resets + 1) begin
        clear_statistics();
      end
    end
    if (rst_n && rst_was_low) begin
      window_end = cycle + RESET_EDGE - 2 + CLEAR_CYCLES;
      start_sources(resets_seen <= mid_resets);
      // This is the first rising edge after rst_n rises, so the next cycle
      // is cycle 0 of the pyramid's rotation.
      rotation_origin   = cycle + 1;
      equ_valid_cycle   = NEVER;
      equ_last_transfer = cycle + 1;
      trailer_end_cycle = -1;
      last_stall_cycle  = -1;
    end
    rst_was_low = !rst_n;
    if (resets_seen == mid_resets + 1 && cycle == window_start) begin
      checking = 1'b1;
    end

    if (sources_running) begin
      if (ana_fire) begin
        ana_fire    = 1'b0;
        ana_offered = 1'b0;
        ana_index++;
        ana_transfers++;
        if (ana_index < ana_stop) begin
          ana_wait = int'(ana_beats[ana_index][63:48]);
        end
      end
      if (!ana_offered && ana_index < ana_stop) begin
        if (ana_wait == 0) begin
          ana_offered = 1'b1;
          {s_ana_tid, s_ana_tlast, s_ana_tuser} <= ana_beats[ana_index][37:33];
          s_ana_tdata <= ana_beats[ana_index][31:0];
        end else begin
          ana_wait--;
          idle_counting = 1'b1;
        end
      end

      if (equ_fire) begin
        equ_fire    = 1'b0;
        equ_offered = 1'b0;
        equ_index++;
        equ_transfers++;
        if (equ_index < equ_stop) begin
          equ_wait = int'(equ_beats[equ_index][71:56]);
        end
      end
      if (!equ_offered && equ_index < equ_stop && int'(equ_beats[equ_index][95:72]) <= ana_transfers) begin
        if (equ_wait == 0) begin
          equ_offered = 1'b1;
          {s_equ_tid, s_equ_tlast} <= equ_beats[equ_index][37:35];
          s_equ_tuser <= equ_beats[equ_index][33];
          s_equ_tdata <= equ_beats[equ_index][31:0];
        end else begin
          equ_wait--;
          idle_counting = 1'b1;
        end
      end
    end

    // Data lines carry noise while tvalid is low, so that the design cannot
    // depend on them.
    s_ana_tvalid <= ana_offered;
    s_equ_tvalid <= equ_offered;
    if (!ana_offered) begin
      {s_ana_tid, s_ana_tlast, s_ana_tuser} <= 5'(next_random());
      s_ana_tdata <= next_random();
    end
    if (!equ_offered) begin
      {s_equ_tid, s_equ_tlast, s_equ_tuser} <= 4'(next_random());
      s_equ_tdata <= next_random();
    end

    // output ready pattern
    case (ready_mode)
      "toggle": begin
        ready_level = !ready_level;
      end
      "random": begin
        if (ready_left == 0) begin
          case (random_below(4))
            0: begin
              ready_choppy = 1'b1;
              ready_left   = 1 + random_below(32);
            end
            1, 2: begin
              ready_choppy = 1'b0;
              ready_level  = 1'b1;
              ready_left   = 1 + random_below(48);
            end
            default: begin
              ready_choppy = 1'b0;
              ready_level  = 1'b0;
              ready_left   = 1 + random_below(8);
            end
          endcase
        end
        if (ready_choppy) begin
          ready_level = random_below(2) == 1;
        end
        ready_left--;
      end
      "hold": begin
        if (ready_left == 0) begin
          ready_level = !ready_level;
          ready_left  = ready_level ? 1 + random_below(200) : 40 + random_below(261);
        end
        ready_left--;
      end
      default: begin
        ready_level = 1'b1;
      end
    endcase
    m_out_tready <= ready_level;
  end

  function automatic string beat_text(logic [31:0] beat);
    return $sformatf("tdata %06h (%0d, %0d) tuser %b tlast %b tid %0d", beat[23:0], beat[11:0], beat[23:12],
                     beat[26:25], beat[27], beat[29:28]);
  endfunction

  // one equalization beat accepted: is it a pixel of an expected frame
  task automatic note_acceptance(int stalls_before);
    equ_accepted++;
    if (equ_remaining == 0 && s_equ_tuser[0] && equ_frame < frame_length.size()) begin
      equ_remaining = frame_length[equ_frame];
      equ_frame++;
    end
    if (equ_remaining != 0) begin
      ready_due = pixel_line_end[live_count] ? NEVER : cycle + 1;
      accept_cycle[live_count]  = cycle;
      accept_stalls[live_count] = stalls_before;
      live_count++;
      equ_remaining--;
    end
  endtask

  // A start beat whose analysis frame ended with its last counted beat is
  // accepted no earlier than e = g + 4 cw + 62, with g the first coarse slot
  // from 14 cycles after that last beat. Without an output stall since
  // the last s_equ transfer it is accepted exactly in the latest of e, 7
  // cycles after it became valid and 6 after the last trailer beat appeared.
  task automatic check_start_timing();
    int columns;
    int last_beat;
    int coarse_slot;
    int earliest;
    int expected;
    bit stall_free;

    columns = int'(equ_beats[equ_index][44:38]);
    if (columns == 0) begin
      return;
    end
    last_beat = ana_accept_cycle[equ_beats[equ_index][95:72] - 1];
    coarse_slot = last_beat + COARSE_SLOT_AFTER;
    while ((coarse_slot - rotation_origin) % ROTATION != COARSE_SLOT) begin
      coarse_slot++;
    end
    earliest = coarse_slot + CYCLES_PER_COLUMN * columns + START_AFTER_SLOT;
    expected = earliest;
    if (equ_valid_cycle + START_AFTER_VALID > expected) begin
      expected = equ_valid_cycle + START_AFTER_VALID;
    end
    if (trailer_end_cycle >= 0 && trailer_end_cycle + START_AFTER_TRAILER > expected) begin
      expected = trailer_end_cycle + START_AFTER_TRAILER;
    end
    stall_free = last_stall_cycle < equ_last_transfer;

    if (cycle < earliest || (stall_free && cycle != expected)) begin
      start_errors++;
      if (start_errors <= REPORT_LIMIT) begin
        $display("ERROR: cycle %0d: start beat of equalization frame %0d accepted %0d cycles after its analysis frame's last beat in cycle %0d; expected %s (%0d coarse columns, coarse slot %0d, valid from %0d, last trailer beat in %0d)",
                 cycle, equ_frame, cycle - last_beat, last_beat,
                 stall_free ? $sformatf("exactly in cycle %0d", expected) : $sformatf("no earlier than cycle %0d", earliest),
                 columns, coarse_slot, equ_valid_cycle, trailer_end_cycle);
      end
    end
  endtask

  // one output beat transferred
  task automatic check_output(int stalls_before);
    logic [31:0] got;
    int          latency;

    got = {2'b00, m_out_tid, m_out_tlast, m_out_tuser, 1'b0, m_out_tdata};
    if (output_count >= expected_count) begin
      extra_beats++;
      if (extra_beats <= REPORT_LIMIT) begin
        $display("ERROR: extra output beat %0d in cycle %0d: %s", output_count, cycle, beat_text(got));
      end
    end else if (got !== expected[output_count]) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("ERROR: output beat %0d in cycle %0d: expected %s", output_count, cycle, beat_text(expected[output_count]));
        $display("ERROR: output beat %0d in cycle %0d:      got %s", output_count, cycle, beat_text(got));
      end
    end

    if (m_out_tuser[1] === 1'b0) begin
      if (output_pixels < live_count) begin
        latency = cycle - accept_cycle[output_pixels];
        if (accept_stalls[output_pixels] == stalls_before) begin
          unstalled_beats++;
          if (reference_latency < 0) begin
            reference_latency = latency;
          end
          if (latency > largest_latency) begin
            largest_latency = latency;
          end
          if (latency != reference_latency) begin
            latency_errors++;
            if (latency_errors <= REPORT_LIMIT) begin
              $display("ERROR: output beat %0d (pixel beat %0d) took %0d cycles without a stall, accepted in cycle %0d, sent in cycle %0d; the first took %0d",
                       output_count, output_pixels, latency, accept_cycle[output_pixels], cycle, reference_latency);
            end
          end
        end
      end
      output_pixels++;
    end
    output_count++;
    out_last_transfer = cycle;
  endtask

  task automatic finish_run(string reason);
    longint ana_span;
    longint equ_span;
    longint ana_rate;
    longint equ_rate;
    int     errors;

    finished = 1'b1;
    if (reason != "") begin
      run_errors++;
      $display("ERROR: %s", reason);
      $display("ERROR: in cycle %0d: s_ana beat %0d of %0d (tvalid %b tready %b), s_equ beat %0d of %0d (tvalid %b tready %b), m_out beat %0d of %0d (tvalid %b tready %b)",
               cycle, ana_index - PRE_BEATS, ana_count, s_ana_tvalid, s_ana_tready, equ_index - PRE_BEATS, equ_count,
               s_equ_tvalid, s_equ_tready, output_count, expected_count, m_out_tvalid, m_out_tready);
    end

    $display("output: %0d of %0d beats received, %0d mismatched, %0d extra", output_count, expected_count, mismatches, extra_beats);
    if (output_count < expected_count) begin
      run_errors++;
      $display("ERROR: %0d expected output beats never arrived, the first is beat %0d: %s", expected_count - output_count,
               output_count, beat_text(expected[output_count]));
    end

    // latency of the beats that met no output stall
    if (reference_latency >= 0) begin
      $display("latency: %0d of %0d pixel beats met no output stall, the first took %0d cycles and the longest %0d", unstalled_beats,
               output_pixels, reference_latency, largest_latency);
      $display("FIGURE equ_latency_cycles %0d", largest_latency);
      if (largest_latency > LATENCY_LIMIT) begin
        latency_errors++;
        $display("ERROR: latency %0d cycles is over the limit of %0d", largest_latency, LATENCY_LIMIT);
      end
    end else begin
      $display("latency: no pixel beat met no output stall, so none was measured");
      if (ready_mode == "always" && output_pixels != 0) begin
        latency_errors++;
        $display("ERROR: m_out_tready was always high, yet no latency was measured");
      end
    end

    // sustained throughput
    if (case_name == "workload") begin
      ana_span = longint'(ana_last_transfer) - longint'(ana_first_offer) + 1;
      equ_span = longint'(out_last_transfer) - longint'(equ_first_offer) + 1;
      if (ana_first_offer < 0 || ana_last_transfer < 0 || equ_first_offer < 0 || out_last_transfer < 0) begin
        run_errors++;
        $display("ERROR: throughput not measured, a pass had no transfer");
      end else begin
        ana_rate = 1000 * 2 * longint'(ana_pixel_beats) / ana_span;
        equ_rate = 1000 * 2 * longint'(equ_accepted) / equ_span;
        $display("throughput: analysis %0d pixels in %0d cycles, equalization %0d pixels in %0d cycles", 2 * ana_pixel_beats, ana_span,
                 2 * equ_accepted, equ_span);
        $display("FIGURE ana_pixels_per_kcycle %0d", ana_rate);
        $display("FIGURE equ_pixels_per_kcycle %0d", equ_rate);
        if (ana_rate < longint'(THROUGHPUT_FLOOR) || equ_rate < longint'(THROUGHPUT_FLOOR)) begin
          run_errors++;
          $display("ERROR: throughput below %0d pixels per 1000 cycles", THROUGHPUT_FLOOR);
        end
      end
    end

    errors = mismatches + extra_beats + latency_errors + protocol_errors + reset_errors + unknown_errors + start_errors
           + run_errors;
    $display("checks: %0d mismatches, %0d extra beats, %0d latency, %0d protocol, %0d reset, %0d unknown, %0d start timing, %0d run errors",
             mismatches, extra_beats, latency_errors, protocol_errors, reset_errors, unknown_errors, start_errors, run_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // sampling and checks, at the falling edge
  always @(negedge clk) begin
    logic [28:0] payload;
    logic        in_window;
    logic        settling;
    int          stalls_before;

    if (setup_done && !finished && cycle >= first_acted) begin
      reset_acted = 1'b1;
    end

    if (reset_acted && !finished) begin
      payload   = {m_out_tid, m_out_tlast, m_out_tuser, m_out_tdata};
      in_window = cycle >= window_start && cycle <= window_end;
      settling  = cycle >= reset_fall_cycle && cycle <= window_end;

      // control outputs known once reset has acted
      if ($isunknown({s_ana_tready, s_equ_tready, m_out_tvalid})) begin
        unknown_errors++;
        if (unknown_errors <= REPORT_LIMIT) begin
          $display("ERROR: cycle %0d: unknown control output, s_ana_tready %b s_equ_tready %b m_out_tvalid %b", cycle,
                   s_ana_tready, s_equ_tready, m_out_tvalid);
        end
      end

      // nothing moves while in reset and while the bin memories are cleared
      assert (!in_window || (s_ana_tready === 1'b0 && s_equ_tready === 1'b0 && m_out_tvalid === 1'b0)) else begin
        reset_errors++;
        if (reset_errors <= REPORT_LIMIT) begin
          $display("ERROR: cycle %0d, %0d cycles after the reset took effect: s_ana_tready %b s_equ_tready %b m_out_tvalid %b, all must be 0 %s",
                   cycle, cycle - window_start, s_ana_tready, s_equ_tready, m_out_tvalid,
                   window_end == NEVER ? "while rst_n is low" : $sformatf("until cycle %0d", window_end));
        end
      end

      // what the start rule looks back at: the s_equ beat's first valid cycle,
      // the last trailer beat's first cycle on m_out, and output stalls
      if (s_equ_tvalid && equ_valid_cycle == NEVER) begin
        equ_valid_cycle = cycle;
      end
      if (m_out_tvalid === 1'b1 && m_out_tuser[1] === 1'b1 && m_out_tlast === 1'b1
          && !(previous_valid === 1'b1 && previous_ready === 1'b0)) begin
        trailer_end_cycle = cycle;
      end
      if (m_out_tvalid === 1'b1 && !m_out_tready) begin
        last_stall_cycle = cycle;
      end

      // output held while stalled
      if (!settling && previous_valid === 1'b1 && previous_ready === 1'b0) begin
        assert (m_out_tvalid === 1'b1) else begin
          protocol_errors++;
          if (protocol_errors <= REPORT_LIMIT) begin
            $display("ERROR: cycle %0d: m_out_tvalid fell without a transfer", cycle);
          end
        end
        assert (m_out_tvalid !== 1'b1 || payload === previous_payload) else begin
          protocol_errors++;
          if (protocol_errors <= REPORT_LIMIT) begin
            $display("ERROR: cycle %0d: m_out beat changed while stalled, from %07h to %07h", cycle, previous_payload, payload);
          end
        end
      end
      previous_valid   = m_out_tvalid;
      previous_ready   = m_out_tready;
      previous_payload = payload;

      // After an output stall, s_equ_tready stays low until the FIFO and the
      // output register are empty. The register is fed from the FIFO before
      // anything else, so both are empty once m_out_tvalid has fallen.
      if (!settling && output_hold) begin
        assert (s_equ_tready === 1'b0) else begin
          protocol_errors++;
          if (protocol_errors <= REPORT_LIMIT) begin
            $display("ERROR: cycle %0d: s_equ_tready high after an output stall, before m_out_tvalid fell", cycle);
          end
        end
      end
      output_hold = !settling && m_out_tvalid === 1'b1 && (!m_out_tready || output_hold);

      ana_fire = sources_running && s_ana_tvalid && s_ana_tready === 1'b1;
      equ_fire = sources_running && s_equ_tvalid && s_equ_tready === 1'b1;
      if (ana_fire) begin
        ana_accept_cycle[ana_transfers] = cycle;
      end
      if (ana_fire || equ_fire || (m_out_tvalid === 1'b1 && m_out_tready) || idle_counting) begin
        last_progress = cycle;
      end

      if (checking) begin
        if (ana_first_offer < 0 && s_ana_tvalid && !s_ana_tuser[1]) begin
          ana_first_offer = cycle;
        end
        if (equ_first_offer < 0 && s_equ_tvalid) begin
          equ_first_offer = cycle;
        end
        if (ana_fire) begin
          ana_last_transfer = cycle;
          if (!s_ana_tuser[1]) begin
            ana_pixel_beats++;
          end
        end

        // Inside a line, with no output stall so far, every beat is taken
        // in the cycle after the one before it. Only a line end, a frame
        // end or an output stall may hold s_equ_tready low.
        if (cycle == ready_due && stall_count == 0 && !settling) begin
          assert (s_equ_tready === 1'b1) else begin
            protocol_errors++;
            if (protocol_errors <= REPORT_LIMIT) begin
              $display("ERROR: cycle %0d: s_equ_tready low inside a line after pixel beat %0d, with no output stall", cycle,
                       live_count - 1);
            end
          end
        end

        stalls_before = stall_count;
        if (m_out_tvalid === 1'b1 && !m_out_tready) begin
          stall_count++;
        end
        // a transfer inside the reset window is reported above and not checked again
        if (equ_fire && !in_window) begin
          check_start_timing();
          note_acceptance(stalls_before);
        end
        if (m_out_tvalid === 1'b1 && m_out_tready && !in_window) begin
          check_output(stalls_before);
        end

        // end of the run, then a quiet spell in which no further beat may appear
        if (done_cycle == NEVER && sources_running && ana_index >= ana_stop && equ_index >= equ_stop && output_count >= expected_count) begin
          done_cycle = cycle;
        end
        if (done_cycle != NEVER && cycle > done_cycle && m_out_tvalid === 1'b1 && !late_valid) begin
          late_valid = 1'b1;
          extra_beats++;
          $display("ERROR: cycle %0d: m_out_tvalid high after the last expected beat", cycle);
        end
        if (done_cycle != NEVER && cycle >= done_cycle + DRAIN_CYCLES) begin
          finish_run("");
        end
      end

      if (equ_fire) begin
        equ_valid_cycle   = NEVER;
        equ_last_transfer = cycle;
      end

      // watchdogs
      if (!finished && cycle - last_progress > IDLE_LIMIT) begin
        finish_run($sformatf("no transfer on any port for %0d cycles", IDLE_LIMIT));
      end
      if (!finished && cycle > cycle_limit) begin
        finish_run($sformatf("the run passed its bound of %0d cycles", cycle_limit));
      end
    end
  end

endmodule
