// Reset synchronizer, both edges of rst_n synchronized to clk
module dre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= ~rst_n;
    second_stage <= first_stage;
  end

  // Only the second stage reaches the logic, so a metastable first stage
  // never fans out.
  assign rst = second_stage;

endmodule
