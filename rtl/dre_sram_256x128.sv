// 256x128 single-port SRAM wrapper, its clock pin behind a clock gate
module dre_sram_256x128 #(
  parameter bit ENABLE_AHEAD = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         gate_enable,
  input  logic [7:0]   addr,
  input  logic         ce,
  input  logic         we,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic gate_open;
  logic sram_clk;

  // With ENABLE_AHEAD the enable gives the next cycle's accesses and is
  // registered beside the gate, else it is the access strobe itself. Reset
  // opens the gate, so no access in reset or in the cycle after meets it closed.
  if (ENABLE_AHEAD) begin : g_ahead
    always_ff @(posedge clk) begin
      if (rst) begin
        gate_open <= 1'b1;
      end else begin
        gate_open <= gate_enable;
      end
    end
  end else begin : g_strobe
    assign gate_open = gate_enable;
  end

  dre_clock_gate_x8 u_clock_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  dre_sram_clock_check u_clock_check (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .sram_clk (sram_clk),
    .access   (ce),
    .opening  (1'b0)
  );

  access_with_gate_open: assert property (@(posedge clk) ce |-> gate_open)
    else $error("SRAM access with its clock gate closed");

endmodule
