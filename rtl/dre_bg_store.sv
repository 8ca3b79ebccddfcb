// Background SRAMs of the two frame slots, even and odd coarse rows
module dre_bg_store (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          bg_write_next,
  input  logic          bg_write_next_slot,
  input  logic          bg_write_next_odd_row,
  input  logic          bg_write_en,
  input  logic          bg_write_slot,
  input  logic          bg_write_odd_row,
  input  logic [7:0]    bg_write_addr,
  input  logic [127:0]  bg_write_data,

  input  logic          read_slot_next,
  input  logic          read_next_even,
  input  logic          read_next_odd,
  input  logic          read_slot,
  input  logic          read_en_even,
  input  logic [7:0]    read_addr_even,
  input  logic          read_en_odd,
  input  logic [7:0]    read_addr_odd,
  output logic [127:0]  read_data_even,
  output logic [127:0]  read_data_odd
);

  logic [1:0][1:0][127:0] sram_data;
  logic                   data_slot;

  // The analysis writes one slot while the equalization reads the other, so
  // a write and a read never meet on one macro. The write wins if they do.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar p = 0; p < 2; p++) begin : g_row
      logic       write_hit;
      logic       read_hit;
      logic       access_ahead;
      logic [7:0] address;

      assign write_hit = bg_write_en && bg_write_slot == 1'(s) && bg_write_odd_row == 1'(p);
      assign read_hit  = (p == 1 ? read_en_odd : read_en_even) && read_slot == 1'(s);
      assign address   = write_hit ? bg_write_addr : (p == 1 ? read_addr_odd : read_addr_even);

      // the same hits a cycle ahead, for the clock gate
      assign access_ahead = (bg_write_next && bg_write_next_slot == 1'(s) && bg_write_next_odd_row == 1'(p))
                         || ((p == 1 ? read_next_odd : read_next_even) && read_slot_next == 1'(s));

      dre_sram_256x128 u_sram (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .gate_enable (access_ahead),
        .addr        (address),
        .ce          (write_hit || read_hit),
        .we          (write_hit),
        .wdata       (bg_write_data),
        .rdata       (sram_data[s][p])
      );
    end
  end

  // read data of the slot read in the previous cycle
  always_ff @(posedge clk) begin
    data_slot <= read_slot;
  end

  assign read_data_even = sram_data[data_slot][0];
  assign read_data_odd  = sram_data[data_slot][1];

endmodule
