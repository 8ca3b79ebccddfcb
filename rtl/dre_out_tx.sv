// Output side of the equalization pass. Beats leave the pipeline into the
// output register, or into a FIFO behind it while the register is held by
// m_out_tready. After any output stall the input is held off until the FIFO
// and the register are empty, so that later beats meet a free output again.
module dre_out_tx #(
  parameter int FIFO_DEPTH_LOG2 = 5
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic             in_trailer,
  input  logic [1:0]       in_index,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [1:0]       in_tid,
  input  logic [23:0]      in_pixels,
  input  logic [3:0][23:0] trailer_word,

  output logic [23:0]      m_out_tdata,
  output logic             m_out_tvalid,
  output logic             m_out_tlast,
  output logic [1:0]       m_out_tuser,
  output logic [1:0]       m_out_tid,
  input  logic             m_out_tready,

  output logic             input_block,
  output logic             fifo_empty
);

  localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;

  // beat assembly
  logic [23:0] in_data;
  logic [28:0] in_word;

  assign in_data = in_trailer ? trailer_word[in_index] : in_pixels;
  assign in_word = {in_tid, in_trailer, in_first, in_last, in_data};

  // FIFO
  logic [28:0]              fifo_word [FIFO_DEPTH];
  logic [FIFO_DEPTH_LOG2:0] write_pointer;
  logic [FIFO_DEPTH_LOG2:0] read_pointer;
  logic [28:0]              head_word;

  assign fifo_empty = write_pointer == read_pointer;
  assign head_word  = fifo_word[read_pointer[FIFO_DEPTH_LOG2-1:0]];

  // m_out_tready reaches the register enables and the FIFO pointers through
  // these gates only. A registered copy would let a beat transfer twice.
  logic load;
  logic take;
  logic bypass;
  logic push;

  assign load   = m_out_tready || !m_out_tvalid;
  assign take   = load && !fifo_empty;
  assign bypass = load && fifo_empty && in_valid;
  assign push   = in_valid && !bypass;

  // The entry at the write pointer is written with every beat, and kept only
  // when the pointer moves, so that the write enables do not wait for
  // m_out_tready.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      fifo_word[write_pointer[FIFO_DEPTH_LOG2-1:0]] <= in_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // output register
  logic [28:0] out_word;

  assign out_word = take ? head_word : in_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_out_tvalid <= 1'b0;
      m_out_tlast  <= 1'b0;
      m_out_tuser  <= '0;
      m_out_tid    <= '0;
    end else begin
      if (load) begin
        m_out_tvalid <= take || in_valid;
      end
      if (take || bypass) begin
        m_out_tid   <= out_word[28:27];
        m_out_tuser <= out_word[26:25];
        m_out_tlast <= out_word[24];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take || bypass) begin
      m_out_tdata <= out_word[23:0];
    end
  end

  // stall hold
  logic stall;
  logic drained;
  logic stall_hold;

  assign stall       = m_out_tvalid && !m_out_tready;
  assign drained     = fifo_empty && !m_out_tvalid;
  assign input_block = stall || (stall_hold && !drained);

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_hold <= 1'b0;
    end else begin
      stall_hold <= input_block;
    end
  end

endmodule
