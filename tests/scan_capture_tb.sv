// Scan capture test of the synchronized reset, on a netlist with stitched chains
`timescale 1ns / 1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 10ns;

  logic       clk = 1'b0;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int length [CHAINS];
  int inversions [CHAINS];
  string parity [CHAINS];
  int longest;
  int reset_chain = -1;
  int reset_place;
  int ready_chain = -1;
  int ready_place;

  tauranga_dre dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .s_ana_tvalid (1'b0),
    .s_ana_tdata  (32'd0),
    .s_ana_tlast  (1'b0),
    .s_ana_tuser  (2'd0),
    .s_ana_tid    (2'd0),
    .s_ana_tready (),
    .s_equ_tvalid (1'b0),
    .s_equ_tdata  (32'd0),
    .s_equ_tlast  (1'b0),
    .s_equ_tuser  (1'b0),
    .s_equ_tid    (2'd0),
    .s_equ_tready (),
    .m_out_tvalid (),
    .m_out_tdata  (),
    .m_out_tlast  (),
    .m_out_tuser  (),
    .m_out_tid    (),
    .m_out_tready (1'b1)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // chain list
  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int hops;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan capture: no chain list given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan capture: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d", chain, flops, hops) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "scan capture: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = flops;
      inversions[chain] = hops;
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);
  end

  // flop list
  // Each chain's inversions from scan_in to every flop, and the places of the
  // flop that drives rst and of the s_ana_tready register.
  initial begin
    string path;
    string kind;
    string text;
    int file;
    int chain;
    int place;

    if (!$value$plusargs("capture=%s", path)) begin
      $fatal(1, "scan capture: no flop list given (+capture=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan capture: cannot read %s", path);
    end
    while ($fscanf(file, "%s", kind) == 1) begin
      if (kind == "parity" && $fscanf(file, "%d %s", chain, text) == 2 && chain >= 0 && chain < CHAINS) begin
        parity[chain] = text;
      end else if (kind == "watch" && $fscanf(file, "%s %d %d", text, chain, place) == 3) begin
        if (text == "rst") begin
          reset_chain = chain;
          reset_place = place;
        end else if (text == "s_ana_tready") begin
          ready_chain = chain;
          ready_place = place;
        end else begin
          $fatal(1, "scan capture: unknown flop %s in %s", text, path);
        end
      end else begin
        $fatal(1, "scan capture: bad line starting %s in %s", kind, path);
      end
    end
    $fclose(file);
    if (reset_chain < 0 || ready_chain < 0) begin
      $fatal(1, "scan capture: %s lacks the flop of rst or of s_ana_tready", path);
    end
  end

  // Chain bits that load a value into the flop at a place, and that read it
  // back at scan_out.
  function automatic bit loaded(int chain, int place, bit value);
    return value ^ (parity[chain][place] == "1");
  endfunction

  function automatic bit unloaded(int chain, int place, bit seen);
    return seen ^ (parity[chain][place] == "1") ^ inversions[chain][0];
  endfunction

  // One stuck-at pattern. Every chained flop is loaded with 0 but the
  // s_ana_tready register, loaded with 1, and the flop that drives rst,
  // loaded with reset. One capture edge follows with scan_en low, then the
  // chains are shifted out and both flops read. Inputs change and outputs are
  // sampled on the falling edge.
  task automatic capture(input bit reset, output bit reset_after, output bit ready_after);
    int place;
    bit value;

    for (int cycle = 0; cycle < longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        place = longest - 1 - cycle;
        value = (chain == ready_chain && place == ready_place) ||
                (chain == reset_chain && place == reset_place && reset);
        scan_in[chain] = place < length[chain] ? loaded(chain, place, value) : 1'b0;
      end
    end

    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;

    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        place = length[chain] - 1 - cycle;
        if (chain == reset_chain && place == reset_place) begin
          reset_after = unloaded(chain, place, scan_out[chain]);
        end
        if (chain == ready_chain && place == ready_place) begin
          ready_after = unloaded(chain, place, scan_out[chain]);
        end
      end
      @(negedge clk);
    end
  endtask

  // The synchronized reset, loaded into its flop, must clear the ready
  // register at the capture edge. With 0 loaded instead the register must
  // keep its 1, so that the reset is what cleared it. The first stage holds 0
  // with rst_n high, so the flop of rst takes 0 in both patterns.
  initial begin
    bit reset_after;
    bit ready_after;
    int failed;

    #1ps;
    failed = 0;
    capture(1'b1, reset_after, ready_after);
    if (ready_after !== 1'b0 || reset_after !== 1'b0) begin
      $error("scan capture: rst loaded with 1 gave s_ana_tready %b and rst %b after the capture edge, expected 0 and 0",
             ready_after, reset_after);
      failed++;
    end
    capture(1'b0, reset_after, ready_after);
    if (ready_after !== 1'b1 || reset_after !== 1'b0) begin
      $error("scan capture: rst loaded with 0 gave s_ana_tready %b and rst %b after the capture edge, expected 1 and 0",
             ready_after, reset_after);
      failed++;
    end
    $display("scan capture: %s, %0d of 2 patterns pass (rst at chain %0d flop %0d, s_ana_tready at chain %0d flop %0d)",
             failed ? "FAIL" : "PASS", 2 - failed, reset_chain, reset_place, ready_chain, ready_place);
    $finish;
  end

endmodule
