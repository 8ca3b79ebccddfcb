// Behavioural model of the fakeregfile_128x64 macro, pins as in its LEF view
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];

  // write under the bit mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word that is written at the same edge returns unknown data.
  // The check samples the write pins at the read edge, so it assumes that
  // rclk and wclk are the same clock, as they are in every use of the macro.
  always_ff @(posedge rclk) begin
    if (ren_in && !(wen_in && waddr_in == raddr_in)) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
