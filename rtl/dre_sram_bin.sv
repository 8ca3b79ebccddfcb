// 128x64 bin-count register file wrapper, one read and one write port, each
// clock pin behind a clock gate of its own
module dre_sram_bin #(
  parameter bit ENABLE_AHEAD = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        read_gate_enable,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,

  input  logic        write_gate_enable,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_gate_open;
  logic write_gate_open;
  logic read_clk;
  logic write_clk;

  // With ENABLE_AHEAD the enables give the next cycle's accesses and are
  // registered beside the gates, else they are the access strobes themselves.
  // Reset opens both gates, because the bin memories are cleared from reset on.
  if (ENABLE_AHEAD) begin : g_ahead
    always_ff @(posedge clk) begin
      if (rst) begin
        read_gate_open  <= 1'b1;
        write_gate_open <= 1'b1;
      end else begin
        read_gate_open  <= read_gate_enable;
        write_gate_open <= write_gate_enable;
      end
    end
  end else begin : g_strobe
    assign read_gate_open  = read_gate_enable;
    assign write_gate_open = write_gate_enable;
  end

  dre_clock_gate_x8 u_read_gate (
    .clk         (clk),
    .enable      (read_gate_open),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  dre_clock_gate_x8 u_write_gate (
    .clk         (clk),
    .enable      (write_gate_open),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  dre_sram_clock_check u_read_clock_check (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .sram_clk (read_clk),
    .access   (read_en),
    .opening  (1'b0)
  );

  dre_sram_clock_check u_write_clock_check (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .sram_clk (write_clk),
    .access   (write_en),
    .opening  (1'b0)
  );

  read_with_gate_open: assert property (@(posedge clk) read_en |-> read_gate_open)
    else $error("bin memory read with its clock gate closed");

  write_with_gate_open: assert property (@(posedge clk) write_en |-> write_gate_open)
    else $error("bin memory write with its clock gate closed");

endmodule
