// Four-state check: no control output is unknown once a minimum-length reset has acted
`timescale 1ns / 1ps

module tb_fourstate;

  localparam int RESET_CYCLES = 4;
  localparam int RESET_EDGE   = 3;
  localparam int WIDTH        = 64;
  localparam int HEIGHT       = 32;
  localparam int LINE_BEATS   = WIDTH / 2;
  localparam int FRAME_BEATS  = LINE_BEATS * HEIGHT;
  localparam int OUTPUT_BEATS = FRAME_BEATS + 4;
  localparam int CYCLE_LIMIT  = 20000;
  localparam int REPORT_LIMIT = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic [31:0] s_ana_tdata;
  logic        s_ana_tvalid = 1'b0;
  logic        s_ana_tlast;
  logic [1:0]  s_ana_tuser;
  logic [1:0]  s_ana_tid;
  wire         s_ana_tready;
  logic [31:0] s_equ_tdata;
  logic        s_equ_tvalid = 1'b0;
  logic        s_equ_tlast;
  logic        s_equ_tuser;
  logic [1:0]  s_equ_tid;
  wire         s_equ_tready;
  wire  [23:0] m_out_tdata;
  wire         m_out_tvalid;
  wire         m_out_tlast;
  wire  [1:0]  m_out_tuser;
  wire  [1:0]  m_out_tid;
  logic        m_out_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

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

  always #0.5 clk = ~clk;

  // Analysis beats: a configuration packet for a 64x32 frame, then the frame
  localparam int ANA_BEATS = 2 + FRAME_BEATS;

  function automatic logic [31:0] pixels(int beat);
    logic [15:0] even;
    logic [15:0] odd;
    even = 16'(9000 + 37 * (beat % LINE_BEATS) + 211 * (beat / LINE_BEATS));
    odd  = even ^ 16'(beat * 13);
    return {odd, even};
  endfunction

  task automatic drive_ana(int index);
    int beat;
    s_ana_tvalid = 1'b1;
    s_ana_tid    = 2'd1;
    if (index < 2) begin
      s_ana_tdata = {8'h00, 8'(index), 16'(index == 0 ? WIDTH : HEIGHT)};
      s_ana_tlast = index == 1;
      s_ana_tuser = 2'b10;
    end else begin
      beat = index - 2;
      s_ana_tdata = pixels(beat);
      s_ana_tlast = beat % LINE_BEATS == LINE_BEATS - 1;
      s_ana_tuser = {1'b0, beat == 0};
    end
  endtask

  task automatic drive_equ(int beat);
    s_equ_tvalid = 1'b1;
    s_equ_tid    = 2'd1;
    s_equ_tdata  = pixels(beat);
    s_equ_tlast  = beat % LINE_BEATS == LINE_BEATS - 1;
    s_equ_tuser  = beat == 0;
  endtask

  // Idle inputs carry unknown data, so that nothing may depend on them.
  task automatic idle_ana();
    s_ana_tvalid = 1'b0;
    s_ana_tdata  = 'x;
    s_ana_tlast  = 1'bx;
    s_ana_tuser  = 'x;
    s_ana_tid    = 'x;
  endtask

  task automatic idle_equ();
    s_equ_tvalid = 1'b0;
    s_equ_tdata  = 'x;
    s_equ_tlast  = 1'bx;
    s_equ_tuser  = 1'bx;
    s_equ_tid    = 'x;
  endtask

  // run state
  int cycle          = 0;
  int acted_cycle    = -1;
  int ana_index      = 0;
  int equ_index      = 0;
  int output_beats   = 0;
  int unknown_cycles = 0;
  int unknown_data   = 0;
  int other_errors   = 0;
  bit ana_fire       = 1'b0;
  bit equ_fire       = 1'b0;
  bit out_fire       = 1'b0;
  bit checking       = 1'b0;
  int done_cycle     = -1;

  always @(posedge clk) begin
    cycle++;
  end

  // Reset: the state is unknown for a few cycles, then rst_n is low for the
  // minimum of 4 cycles. Registers take the reset at the third rising edge.
  initial begin
    idle_ana();
    idle_equ();
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_EDGE) @(posedge clk);
    #0.1;
    acted_cycle = cycle;
    @(negedge clk);
    repeat (RESET_CYCLES - RESET_EDGE) @(negedge clk);
    rst_n = 1'b1;
  end

  // Inputs change at the falling edge. A beat transfers at the rising edge
  // when tvalid and the registered tready were both 1 in the cycle before it.
  always @(negedge clk) begin
    logic [6:0] controls;

    if (acted_cycle >= 0 && cycle >= acted_cycle) begin
      checking = 1'b1;
    end

    // control outputs of the cycle that ends at the next rising edge
    controls = {s_ana_tready, s_equ_tready, m_out_tvalid, m_out_tlast, m_out_tuser, m_out_tid};
    if (checking && ($isunknown(controls) || $isunknown(scan_out))) begin
      unknown_cycles++;
      if (unknown_cycles <= REPORT_LIMIT) begin
        $display("cycle %0d: unknown control output: s_ana_tready %b s_equ_tready %b m_out_tvalid %b m_out_tlast %b m_out_tuser %b m_out_tid %b scan_out %b",
                 cycle - acted_cycle, s_ana_tready, s_equ_tready, m_out_tvalid, m_out_tlast, m_out_tuser, m_out_tid, scan_out);
      end
    end

    // transfers at the last rising edge
    if (ana_fire) begin
      ana_index++;
    end
    if (equ_fire) begin
      equ_index++;
    end
    if (out_fire) begin
      output_beats++;
    end

    // sources: the equalization frame is offered once the analysis frame is in
    if (rst_n === 1'b1 && ana_index < ANA_BEATS) begin
      drive_ana(ana_index);
    end else begin
      idle_ana();
    end
    if (rst_n === 1'b1 && ana_index == ANA_BEATS && equ_index < FRAME_BEATS) begin
      drive_equ(equ_index);
    end else begin
      idle_equ();
    end

    // output ready: high, then a held stretch and a toggling stretch
    if (output_beats >= 200 && output_beats < 260) begin
      m_out_tready = cycle % 2 == 0;
    end else if (output_beats == 300 && cycle % 64 < 40) begin
      m_out_tready = 1'b0;
    end else begin
      m_out_tready = 1'b1;
    end

    ana_fire = s_ana_tvalid && s_ana_tready === 1'b1;
    equ_fire = s_equ_tvalid && s_equ_tready === 1'b1;
    out_fire = m_out_tvalid === 1'b1 && m_out_tready;
    if (out_fire && $isunknown(m_out_tdata)) begin
      unknown_data++;
      if (unknown_data <= REPORT_LIMIT) begin
        $display("cycle %0d: output beat %0d has unknown data %h", cycle - acted_cycle, output_beats, m_out_tdata);
      end
    end
    if (out_fire && output_beats == OUTPUT_BEATS - 1 && !(m_out_tlast === 1'b1 && m_out_tuser === 2'b10)) begin
      other_errors++;
      $display("cycle %0d: the last beat is not the last trailer beat: tlast %b tuser %b", cycle - acted_cycle, m_out_tlast,
               m_out_tuser);
    end
    if (out_fire && output_beats >= OUTPUT_BEATS) begin
      other_errors++;
      $display("cycle %0d: output beat %0d beyond the frame and its trailer", cycle - acted_cycle, output_beats);
    end

    // end of the burst, a quiet spell, then the verdict
    if (done_cycle < 0 && output_beats == OUTPUT_BEATS) begin
      done_cycle = cycle;
    end
    if (done_cycle >= 0 && cycle == done_cycle + 50) begin
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      other_errors++;
      $display("cycle %0d: no end after %0d cycles: %0d of %0d analysis beats, %0d of %0d equalization beats, %0d of %0d output beats",
               cycle - acted_cycle, CYCLE_LIMIT, ana_index, ANA_BEATS, equ_index, FRAME_BEATS, output_beats, OUTPUT_BEATS);
      finish_run();
    end
  end

  task automatic finish_run();
    $display("four-state run: %0d cycles after the reset acted, %0d output beats, %0d cycles with an unknown control output, %0d beats with unknown data",
             cycle - acted_cycle, output_beats, unknown_cycles, unknown_data);
    if (unknown_cycles == 0 && unknown_data == 0 && other_errors == 0) begin
      $display("FOURSTATE PASS");
      $finish;
    end else begin
      $display("FOURSTATE FAIL");
      $fatal(1, "control outputs unknown or the burst incomplete");
    end
  endtask

endmodule
