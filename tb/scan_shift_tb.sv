// Scan shift test of a netlist with stitched chains
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime SHIFT_PERIOD = 10ns;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  int length [CHAINS];
  int inversions [CHAINS];
  bit found [CHAINS];
  int longest;
  int section;

  tauranga_dre dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .scan_en      (1'b1),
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

  // The pattern has three sections, each longer than the longest chain: a
  // walking one, alternating bits and a walking zero, then zeros flush it
  // out. The lone bit sits at a different place in each chain, so that
  // crossed chains fail.
  function automatic bit pattern(int chain, int cycle);
    int place = cycle % section;
    case (cycle / section)
      0: return place == 1 + 5 * chain;
      1: return (place + chain) % 2 == 1;
      2: return place != 2 + 5 * chain;
      default: return 1'b0;
    endcase
  endfunction

  // chain list
  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int hops;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no chain list given (+chains=FILE)");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d", chain, flops, hops) == 3) begin
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $fatal(1, "scan shift: bad line for chain %0d in %s", chain, path);
      end
      length[chain] = flops;
      inversions[chain] = hops;
      found[chain] = 1'b1;
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);
    if (longest == 0) begin
      $fatal(1, "scan shift: no chain in %s", path);
    end
    section = longest + 16;
  end

  // shift
  // Inputs change and outputs are sampled on the falling edge, halfway
  // between the rising edges that shift the chains.
  initial begin
    int cycles;
    int errors [CHAINS];
    int failed;
    bit expected;

    #1ps;
    cycles = 3 * section + longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain] || cycle < length[chain]) begin
          continue;
        end
        expected = pattern(chain, cycle - length[chain]) ^ inversions[chain][0];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] == 0) begin
            $display("chain %0d: scan_out is %b after %0d shifts, expected %b", chain, scan_out[chain], cycle,
                     expected);
          end
          errors[chain]++;
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!found[chain]) begin
        $error("chain %0d: not in the chain list", chain);
        failed++;
      end else if (errors[chain] != 0) begin
        $error("chain %0d: %0d of %0d shifted bits wrong", chain, errors[chain], cycles - length[chain]);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits shifted through, %s", chain, length[chain],
                 cycles - length[chain], inversions[chain] % 2 ? "inverted" : "true");
      end
    end
    $display("scan shift: %s, %0d of %0d chains pass", failed ? "FAIL" : "PASS", CHAINS - failed, CHAINS);
    $finish;
  end

endmodule
