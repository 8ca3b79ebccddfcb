// Behavioural model of the fakeram7_128x64 macro, pins as in its LEF view
module fakeram7_128x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [6:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [0:127];

  // A write or an idle cycle leaves the read data unknown, so that no user
  // can depend on the output holding its value.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
