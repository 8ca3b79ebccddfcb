// Integrated clock gate wrapper, strong drive for an SRAM clock pin
module dre_clock_gate_x8 (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
