// Edge check of one SRAM clock pin, for simulation. We check the pin itself,
// after its gate, at each of its rising edges and half a cycle after each
// rising edge of clk. The module has no output, so synthesis removes it.
module dre_sram_clock_check (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic sram_clk,
  input logic access,
  input logic opening
);

  // The access checks wait for the first reset edge, because the gate's
  // enable register and the unit's state are unknown until then.
  logic       reset_seen = 1'b0;
  logic       checking = 1'b0;
  logic       rst_before;
  logic       opening_before;
  logic       access_at_edge;
  logic [1:0] pin_rises = 2'd0;
  logic [1:0] pin_rises_judged;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    checking       <= reset_seen;
    rst_before     <= rst;
    opening_before <= opening;
    access_at_edge <= access;
  end

  // The gate's latch is closed while clk is high, so a rise with clk high is
  // a rise at clk's rising edge. The registers read here still hold what they
  // sampled at the edge before this one.
  always @(posedge sram_clk) begin
    pin_rises <= pin_rises + 2'd1;

    pin_rise_at_clock_rise: assert (clk)
      else $error("SRAM clock pin rose while clk was low");

    pin_rise_with_access: assert (!reset_seen || access || rst_before || opening_before || scan_en)
      else $error("SRAM clock pin rose in a cycle without an access or an opening");
  end

  // Half a cycle after each rising edge of clk. An unknown access, as early in
  // reset in a four-state simulation, is not judged.
  always @(negedge clk) begin
    pin_rises_judged <= pin_rises;

    access_with_pin_rise: assert (!checking || access_at_edge !== 1'b1 || pin_rises != pin_rises_judged)
      else $error("SRAM access without a rising edge at its clock pin");
  end

endmodule
