// Whole 2,048 x 2,048 frames of tauranga_dre, streamed from the vector files of model/gen_full_frames.py
module full_frame_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES  = 4;
  localparam int RESET_EDGE    = 3;
  localparam int LATENCY_LIMIT = 18;
  localparam int IDLE_LIMIT    = 20000;  // cycles without a transfer
  localparam int DRAIN_CYCLES  = 300;
  localparam int REPORT_LIMIT  = 8;
  localparam int NEVER         = 32'h7fff_ffff;

  // results of reading one vector line
  localparam int LINE_WORD = 0;
  localparam int LINE_END  = 1;
  localparam int LINE_BAD  = 2;
  localparam int LINE_EOF  = 3;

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

  // Cycle c is the one after rising edge c. Ports are sampled at the falling
  // edge, and the bench drives its inputs just after the rising edge.
  int cycle        = 0;
  bit rst_was_low  = 1'b0;
  bit finished     = 1'b0;

  // error counts
  int vector_errors  = 0;
  int mismatches     = 0;
  int extra_beats    = 0;
  int missing_beats  = 0;
  int latency_errors = 0;
  int unknown_errors = 0;
  int run_errors     = 0;

  // vector files, each read one beat ahead of the port
  string       folder;
  int          ana_file = 0;
  int          equ_file = 0;
  int          exp_file = 0;
  int          ana_lines = 0;
  int          equ_lines = 0;
  int          exp_lines = 0;
  logic [63:0] ana_word;
  logic [63:0] equ_word;
  logic [63:0] exp_word;
  bit          ana_more = 1'b0;
  bit          equ_more = 1'b0;
  bit          exp_more = 1'b0;
  bit          vectors_broken = 1'b0;

  // One line of hex digits, without its line end. Characters are checked one
  // by one because %h would also take x, z and underscores.
  function automatic int read_line(int handle, int digits, output logic [63:0] word);
    string text;
    int    length;
    byte   character;
    logic [3:0] nibble;

    word = '0;
    if ($fgets(text, handle) == 0) begin
      return LINE_EOF;
    end
    length = text.len();
    while (length > 0 && (text.getc(length - 1) == 8'h0a || text.getc(length - 1) == 8'h0d)) begin
      length--;
    end
    if (length != digits) begin
      return LINE_BAD;
    end
    for (int i = 0; i < length; i++) begin
      character = text.getc(i);
      if (character >= "0" && character <= "9") begin
        nibble = 4'(character - "0");
      end else if (character >= "a" && character <= "f") begin
        nibble = 4'(character - "a") + 4'd10;
      end else if (character >= "A" && character <= "F") begin
        nibble = 4'(character - "A") + 4'd10;
      end else begin
        return LINE_BAD;
      end
      word = {word[59:0], nibble};
    end
    if (digits == 16 ? word == '1 : word == 64'hffff_ffff) begin
      return LINE_END;
    end
    return LINE_WORD;
  endfunction

  task automatic vector_fault(string name, int line_number, string text);
    vector_errors++;
    vectors_broken = 1'b1;
    if (vector_errors <= REPORT_LIMIT) begin
      $display("ERROR: cycle %0d: %s/%s line %0d%s %s", cycle, folder, name, line_number,
               line_number < 2 ? "" : $sformatf(" (beat %0d)", line_number - 2), text);
    end
  endtask

  // Nothing may follow the end line.
  task automatic check_file_end(int handle, string name, int line_number);
    string text;
    if ($fgets(text, handle) != 0) begin
      vector_fault(name, line_number + 1, "follows the end line");
    end
  endtask

  task automatic open_vector_file(string name, output int handle);
    string text;

    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      vector_errors++;
      vectors_broken = 1'b1;
      $display("ERROR: cannot read %s/%s", folder, name);
    end else if ($fgets(text, handle) == 0 || text.len() < 2 || text.substr(0, 1) != "//") begin
      vector_fault(name, 1, "is not the comment line that heads a vector file");
    end
  endtask

  // Field layout of each file. An analysis beat holds tid, tlast,
  // configuration, start and tdata in bits 37 to 0. An equalization beat
  // holds the same without configuration, and above them the s_ana transfers
  // that its start beat waits for.
  function automatic string layout_fault(string name, logic [63:0] word);
    case (name)
      "ana.hex": begin
        if (word[63:38] != 0 || word[32] != 1'b0) begin
          return $sformatf("has unused bits set: %016h", word);
        end
      end
      "equ.hex": begin
        if (word[34] != 1'b0 || word[32] != 1'b0) begin
          return $sformatf("has unused bits set: %016h", word);
        end
        if (word[63:38] != 0 && !word[33]) begin
          return $sformatf("gates a beat that is no start: %016h", word);
        end
      end
      default: begin
        if (word[31:30] != 0 || word[24] != 1'b0) begin
          return $sformatf("has unused bits set: %08h", word[31:0]);
        end
      end
    endcase
    return "";
  endfunction

  // the next beat of one file, or none at its end line and on a fault
  task automatic read_beat(int handle, string name, int digits, inout int lines, output logic [63:0] word, output bit more);
    int    result;
    string fault;

    more = 1'b0;
    word = '0;
    if (vectors_broken) begin
      return;
    end
    result = read_line(handle, digits, word);
    lines++;
    case (result)
      LINE_WORD: begin
        fault = layout_fault(name, word);
        if (fault != "") begin
          vector_fault(name, lines + 1, fault);
        end else begin
          more = 1'b1;
        end
      end
      LINE_END: begin
        check_file_end(handle, name, lines + 1);
      end
      LINE_BAD: begin
        vector_fault(name, lines + 1, $sformatf("is not %0d hex digits", digits));
      end
      default: begin
        vector_fault(name, lines + 1, "is missing: the file ends without its end line");
      end
    endcase
  endtask

  task automatic next_ana();
    read_beat(ana_file, "ana.hex", 16, ana_lines, ana_word, ana_more);
  endtask

  task automatic next_equ();
    read_beat(equ_file, "equ.hex", 16, equ_lines, equ_word, equ_more);
  endtask

  task automatic next_exp();
    read_beat(exp_file, "exp.hex", 8, exp_lines, exp_word, exp_more);
  endtask

  // noise on the data lines while tvalid is low (xorshift)
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // sources
  bit sources_running = 1'b0;
  bit ana_fire        = 1'b0;
  bit equ_fire        = 1'b0;
  bit ana_offered     = 1'b0;
  bit equ_offered     = 1'b0;
  int ana_transfers   = 0;
  int equ_transfers   = 0;
  int output_count    = 0;

  // throughput
  int ana_pixel_beats   = 0;
  int ana_first_offer   = -1;
  int ana_last_transfer = -1;
  int equ_first_offer   = -1;
  int out_last_transfer = -1;
  int last_progress     = 0;
  int done_cycle        = NEVER;

  // latency, matched in order of acceptance
  int accept_cycle [$];
  int pixel_beats       = 0;
  int first_latency     = -1;
  int largest_latency   = -1;

  // frames, found from the start bits
  int ana_frame_tid     [$];
  int ana_frame_offered [$];
  int ana_frame_last    [$];
  int equ_frame_offered [$];
  int equ_frame_taken   [$];
  int out_frame_pixel   [$];
  int out_frame_trailer [$];
  bit ana_start_seen    = 1'b0;
  bit equ_start_seen    = 1'b0;
  bit out_frame_open    = 1'b0;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("ERROR: no +vectors=DIR given");
      vector_errors++;
      vectors_broken = 1'b1;
    end else begin
      open_vector_file("ana.hex", ana_file);
      open_vector_file("equ.hex", equ_file);
      open_vector_file("exp.hex", exp_file);
      next_ana();
      next_equ();
      next_exp();
      if (!vectors_broken && (!ana_more || !equ_more || !exp_more)) begin
        $display("ERROR: %s holds a vector file without beats", folder);
        vector_errors++;
        vectors_broken = 1'b1;
      end
    end

    if (vectors_broken) begin
      finished = 1'b1;
      $display("BENCH FAIL");
      $finish;
    end else begin
      $display("vectors: %s, period %0.3f ns", folder, period_ns);
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
  end

  // sources, just after the rising edge
  always @(posedge clk) begin
    cycle++;

    if (rst_n && rst_was_low) begin
      sources_running = 1'b1;
    end
    rst_was_low = !rst_n;

    if (sources_running && !finished) begin
      if (ana_fire) begin
        ana_fire    = 1'b0;
        ana_offered = 1'b0;
        ana_transfers++;
        next_ana();
      end
      if (!ana_offered && ana_more) begin
        ana_offered = 1'b1;
        {s_ana_tid, s_ana_tlast, s_ana_tuser} <= ana_word[37:33];
        s_ana_tdata <= ana_word[31:0];
      end

      if (equ_fire) begin
        equ_fire    = 1'b0;
        equ_offered = 1'b0;
        equ_transfers++;
        next_equ();
      end
      if (!equ_offered && equ_more && int'(equ_word[63:38]) <= ana_transfers) begin
        equ_offered = 1'b1;
        {s_equ_tid, s_equ_tlast} <= equ_word[37:35];
        s_equ_tuser <= equ_word[33];
        s_equ_tdata <= equ_word[31:0];
      end
    end

    // data lines carry noise while tvalid is low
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
  end

  function automatic string beat_text(logic [31:0] beat);
    return $sformatf("tdata %06h (%0d, %0d) tuser %b tlast %b tid %0d", beat[23:0], beat[11:0], beat[23:12],
                     beat[26:25], beat[27], beat[29:28]);
  endfunction

  // one output beat transferred
  task automatic check_output();
    logic [31:0] got;
    int          latency;

    got = {2'b00, m_out_tid, m_out_tlast, m_out_tuser, 1'b0, m_out_tdata};
    if (!exp_more) begin
      extra_beats++;
      if (extra_beats <= REPORT_LIMIT) begin
        $display("ERROR: cycle %0d: extra output beat %0d: %s", cycle, output_count, beat_text(got));
      end
    end else begin
      if (got !== exp_word[31:0]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("ERROR: cycle %0d: output beat %0d: expected %s", cycle, output_count, beat_text(exp_word[31:0]));
          $display("ERROR: cycle %0d: output beat %0d:      got %s", cycle, output_count, beat_text(got));
        end
      end
      next_exp();
    end

    if (m_out_tuser[1] === 1'b0) begin
      if (accept_cycle.size() == 0) begin
        latency_errors++;
        if (latency_errors <= REPORT_LIMIT) begin
          $display("ERROR: cycle %0d: output beat %0d (pixel beat %0d) has no accepted s_equ beat", cycle, output_count,
                   pixel_beats);
        end
      end else begin
        latency = cycle - accept_cycle.pop_front();
        if (first_latency < 0) begin
          first_latency = latency;
        end
        if (latency > largest_latency) begin
          largest_latency = latency;
        end
        if (latency != first_latency) begin
          latency_errors++;
          if (latency_errors <= REPORT_LIMIT) begin
            $display("ERROR: cycle %0d: output beat %0d (pixel beat %0d) took %0d cycles from s_equ, the first took %0d",
                     cycle, output_count, pixel_beats, latency, first_latency);
          end
        end
      end
      pixel_beats++;
      if (!out_frame_open) begin
        out_frame_open = 1'b1;
        out_frame_pixel.push_back(-1);
        out_frame_trailer.push_back(-1);
      end
      out_frame_pixel[out_frame_pixel.size() - 1] = cycle;
    end else if (m_out_tuser[1] === 1'b1 && m_out_tlast === 1'b1) begin
      if (!out_frame_open) begin
        out_frame_pixel.push_back(-1);
        out_frame_trailer.push_back(-1);
      end
      out_frame_trailer[out_frame_trailer.size() - 1] = cycle;
      out_frame_open = 1'b0;
    end
    output_count++;
    out_last_transfer = cycle;
  endtask

  function automatic string cycle_text(int value);
    return value < 0 ? "-" : $sformatf("%0d", value);
  endfunction

  function automatic string span_text(int first, int last);
    return first < 0 || last < 0 ? "-" : $sformatf("%0d", last - first + 1);
  endfunction

  function automatic int entry(int values [$], int index);
    return index < values.size() ? values[index] : -1;
  endfunction

  task automatic report_frames();
    int frames;
    int tid;

    frames = ana_frame_offered.size();
    if (equ_frame_offered.size() > frames) begin
      frames = equ_frame_offered.size();
    end
    if (out_frame_trailer.size() > frames) begin
      frames = out_frame_trailer.size();
    end
    $display("frames: %0d analysis, %0d equalization, %0d output", ana_frame_offered.size(), equ_frame_offered.size(),
             out_frame_trailer.size());
    $display("%5s %3s | %11s %11s %9s | %11s %11s %11s %11s %9s", "frame", "tid", "ana offered", "ana last",
             "cycles", "equ offered", "equ taken", "pixel out", "trailer out", "cycles");
    for (int i = 0; i < frames; i++) begin
      tid = entry(ana_frame_tid, i);
      $display("%5d %3s | %11s %11s %9s | %11s %11s %11s %11s %9s", i, cycle_text(tid),
               cycle_text(entry(ana_frame_offered, i)), cycle_text(entry(ana_frame_last, i)),
               span_text(entry(ana_frame_offered, i), entry(ana_frame_last, i)),
               cycle_text(entry(equ_frame_offered, i)), cycle_text(entry(equ_frame_taken, i)),
               cycle_text(entry(out_frame_pixel, i)), cycle_text(entry(out_frame_trailer, i)),
               span_text(entry(equ_frame_offered, i), entry(out_frame_trailer, i)));
    end
  endtask

  task automatic report_pass(string name, int pixels, int first, int last);
    int  cycles;
    real rate;

    if (first < 0 || last < 0) begin
      if (!vectors_broken) begin
        run_errors++;
        $display("ERROR: %s throughput not measured, the pass had no transfer", name);
      end
      return;
    end
    cycles = last - first + 1;
    rate = 1000.0 * pixels / cycles;
    $display("throughput: %s %0d pixels in %0d cycles, %0.3f pixels per 1000 cycles", name, pixels, cycles, rate);
    $display("FIGURE %s_pixels %0d", name.substr(0, 2), pixels);
    $display("FIGURE %s_cycles %0d", name.substr(0, 2), cycles);
    $display("FIGURE %s_pixels_per_kcycle %0.3f", name.substr(0, 2), rate);
  endtask

  task automatic finish_run(string reason);
    int errors;

    finished = 1'b1;
    if (reason != "") begin
      run_errors++;
      $display("ERROR: cycle %0d: %s", cycle, reason);
      $display("ERROR: cycle %0d: s_ana beat %0d (tvalid %b tready %b), s_equ beat %0d (tvalid %b tready %b), m_out beat %0d (tvalid %b)",
               cycle, ana_transfers, s_ana_tvalid, s_ana_tready, equ_transfers, s_equ_tvalid, s_equ_tready, output_count,
               m_out_tvalid);
    end

    // A broken vector file stops the run, and what was still to come is not judged.
    if (vectors_broken) begin
      $display("stopped in cycle %0d at the fault in the vector files, with s_ana beat %0d, s_equ beat %0d and m_out beat %0d next",
               cycle, ana_transfers, equ_transfers, output_count);
    end else begin
      // the expected beats that never came, counted to the end line
      if (exp_more) begin
        $display("ERROR: cycle %0d: expected output beat %0d never arrived: %s", cycle, output_count,
                 beat_text(exp_word[31:0]));
        while (exp_more) begin
          missing_beats++;
          next_exp();
        end
        $display("ERROR: %0d expected output beats never arrived", missing_beats);
      end
      if (ana_more || equ_more) begin
        run_errors++;
        $display("ERROR: the sources stopped with s_ana beat %0d and s_equ beat %0d still to send", ana_transfers,
                 equ_transfers);
      end
      if (accept_cycle.size() != 0) begin
        latency_errors++;
        $display("ERROR: %0d accepted s_equ beats never left as pixel beats", accept_cycle.size());
      end
    end

    $display("output: %0d beats received, %0d mismatched, %0d extra, %0d missing", output_count, mismatches, extra_beats,
             missing_beats);
    if (first_latency >= 0) begin
      $display("latency: %0d pixel beats checked, the first took %0d cycles and the largest %0d", pixel_beats,
               first_latency, largest_latency);
      $display("FIGURE equ_latency_cycles %0d", largest_latency);
      if (largest_latency > LATENCY_LIMIT) begin
        latency_errors++;
        $display("ERROR: latency of %0d cycles is over the limit of %0d", largest_latency, LATENCY_LIMIT);
      end
    end else if (!vectors_broken) begin
      latency_errors++;
      $display("ERROR: no pixel beat left the block, so no latency was measured");
    end

    report_pass("analysis", 2 * ana_pixel_beats, ana_first_offer, ana_last_transfer);
    report_pass("equalization", 2 * equ_transfers, equ_first_offer, out_last_transfer);
    report_frames();
    $display("cycles: %0d simulated", cycle);
    $display("FIGURE total_cycles %0d", cycle);

    errors = vector_errors + mismatches + extra_beats + missing_beats + latency_errors + unknown_errors + run_errors;
    $display("checks: %0d vector, %0d mismatches, %0d extra beats, %0d missing beats, %0d latency, %0d unknown, %0d run errors",
             vector_errors, mismatches, extra_beats, missing_beats, latency_errors, unknown_errors, run_errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // sampling and checks, at the falling edge
  always @(negedge clk) begin
    if (cycle >= RESET_EDGE && !finished) begin
      // control outputs known once the synchronized reset has acted
      if ($isunknown({s_ana_tready, s_equ_tready, m_out_tvalid})) begin
        unknown_errors++;
        if (unknown_errors <= REPORT_LIMIT) begin
          $display("ERROR: cycle %0d: unknown control output before output beat %0d, s_ana_tready %b s_equ_tready %b m_out_tvalid %b",
                   cycle, output_count, s_ana_tready, s_equ_tready, m_out_tvalid);
        end
      end
      if (m_out_tvalid === 1'b1 && $isunknown({m_out_tid, m_out_tlast, m_out_tuser, m_out_tdata})) begin
        unknown_errors++;
        if (unknown_errors <= REPORT_LIMIT) begin
          $display("ERROR: cycle %0d: output beat %0d has unknown bits: tdata %h tuser %b tlast %b tid %b", cycle,
                   output_count, m_out_tdata, m_out_tuser, m_out_tlast, m_out_tid);
        end
      end

      ana_fire = sources_running && s_ana_tvalid && s_ana_tready === 1'b1;
      equ_fire = sources_running && s_equ_tvalid && s_equ_tready === 1'b1;

      // analysis pass
      if (s_ana_tvalid && !s_ana_tuser[1]) begin
        if (ana_first_offer < 0) begin
          ana_first_offer = cycle;
        end
        if (s_ana_tuser[0] && !ana_start_seen) begin
          ana_start_seen = 1'b1;
          ana_frame_tid.push_back(int'(s_ana_tid));
          ana_frame_offered.push_back(cycle);
          ana_frame_last.push_back(-1);
        end
      end
      if (ana_fire) begin
        ana_last_transfer = cycle;
        ana_start_seen    = 1'b0;
        if (!s_ana_tuser[1]) begin
          ana_pixel_beats++;
          if (ana_frame_last.size() != 0) begin
            ana_frame_last[ana_frame_last.size() - 1] = cycle;
          end
        end
      end

      // equalization pass
      if (s_equ_tvalid) begin
        if (equ_first_offer < 0) begin
          equ_first_offer = cycle;
        end
        if (s_equ_tuser[0] && !equ_start_seen) begin
          equ_start_seen = 1'b1;
          equ_frame_offered.push_back(cycle);
          equ_frame_taken.push_back(-1);
        end
      end
      if (equ_fire) begin
        if (s_equ_tuser[0]) begin
          equ_frame_taken[equ_frame_taken.size() - 1] = cycle;
        end
        equ_start_seen = 1'b0;
        accept_cycle.push_back(cycle);
      end

      // output
      if (m_out_tvalid === 1'b1 && m_out_tready) begin
        check_output();
      end

      if (ana_fire || equ_fire || (m_out_tvalid === 1'b1 && m_out_tready)) begin
        last_progress = cycle;
      end

      if (vectors_broken) begin
        finish_run("");
      end

      // end of the run, then a quiet spell in which no further beat may appear
      if (!finished && done_cycle == NEVER && !ana_more && !equ_more && !exp_more && !ana_offered && !equ_offered) begin
        done_cycle = cycle;
      end
      if (!finished && done_cycle != NEVER && cycle >= done_cycle + DRAIN_CYCLES) begin
        finish_run("");
      end
      if (!finished && cycle - last_progress > IDLE_LIMIT) begin
        finish_run($sformatf("no transfer on any port for %0d cycles", IDLE_LIMIT));
      end
    end
  end

endmodule
