// Bin counter for one pixel lane of the histogram.
//
// Each counted pixel is a read-modify-write of its bin's word in the 128x64
// register file: the read is issued from the request register, the count
// returns in the update cycle and the incremented half is written under the
// mask at the end of that cycle. When the next pixel reads the word that is
// being written at the same edge, we take the written word from a forward
// register instead of the read data, so the macro's collision behaviour is
// never used. The fold reads and clears words through the same ports. Each
// port's clock opens in the cycles it is used, from the next cycle's requests.
module dre_hist_bin (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        count_valid,
  input  logic [7:0]  count_bin,

  input  logic        fold_read_next,
  input  logic        fold_read_en,
  input  logic [6:0]  fold_read_addr,
  output logic [63:0] fold_read_data,

  input  logic        clear_next,
  input  logic        clear_en,
  input  logic [6:0]  clear_addr
);

  logic        request_valid;
  logic [7:0]  request_bin;

  logic        update_valid;
  logic [7:0]  update_bin;
  logic        select_read_high;
  logic        select_read_low;
  logic        select_forward_high;
  logic        select_forward_low;
  logic [31:0] forward_high;
  logic [31:0] forward_low;

  logic        read_ahead;
  logic        write_ahead;
  logic        read_en;
  logic [6:0]  read_addr;
  logic [63:0] read_data;
  logic        write_en;
  logic [6:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  logic        same_word;
  logic [31:0] count_old;
  logic        count_full;
  logic [31:0] count_new;

  // request stage
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_bin <= count_bin;
  end

  assign same_word = update_valid && request_bin[7:1] == update_bin[7:1];

  // update stage, with the count source decided one cycle ahead
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid        <= 1'b0;
      select_read_high    <= 1'b0;
      select_read_low     <= 1'b0;
      select_forward_high <= 1'b0;
      select_forward_low  <= 1'b0;
    end else begin
      update_valid        <= request_valid;
      select_read_high    <= request_valid && !same_word && request_bin[0];
      select_read_low     <= request_valid && !same_word && !request_bin[0];
      select_forward_high <= request_valid && same_word && request_bin[0];
      select_forward_low  <= request_valid && same_word && !request_bin[0];
    end
  end

  always_ff @(posedge clk) begin
    update_bin <= request_bin;
  end

  // bin memory ports
  assign read_en   = fold_read_en || request_valid;
  assign read_addr = fold_read_en ? fold_read_addr : request_bin[7:1];

  // next cycle's reads and writes, for the clock gates
  assign read_ahead  = fold_read_next || count_valid;
  assign write_ahead = clear_next || request_valid;

  dre_sram_bin u_sram (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .read_gate_enable  (read_ahead),
    .read_en           (read_en),
    .read_addr         (read_addr),
    .read_data         (read_data),
    .write_gate_enable (write_ahead),
    .write_en          (write_en),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .write_mask        (write_mask)
  );

  assign fold_read_data = read_data;

  // The selects are one-hot and registered, so the path from the read data
  // to the write data is an and-or, the incrementer and one gate.
  assign count_old = (read_data[63:32] & {32{select_read_high}})
                   | (read_data[31:0]  & {32{select_read_low}})
                   | (forward_high     & {32{select_forward_high}})
                   | (forward_low      & {32{select_forward_low}});

  // saturating increment
  assign count_full = &count_old;
  assign count_new  = (count_old + 32'd1) | {32{count_full}};

  // forwarded word, as written at the end of the update cycle
  always_ff @(posedge clk) begin
    if (select_read_high || select_forward_high) begin
      forward_high <= count_new;
    end else if (select_read_low) begin
      forward_high <= read_data[63:32];
    end
    if (select_read_low || select_forward_low) begin
      forward_low <= count_new;
    end else if (select_read_high) begin
      forward_low <= read_data[31:0];
    end
  end

  // Counting and clearing never overlap, so the clear only forces the data
  // to zero and the mask to the whole word.
  assign write_en   = update_valid || clear_en;
  assign write_addr = clear_en ? clear_addr : update_bin[7:1];
  assign write_data = {count_new, count_new} & {64{!clear_en}};
  assign write_mask = clear_en ? {64{1'b1}} : {{32{update_bin[0]}}, {32{!update_bin[0]}}};

endmodule
