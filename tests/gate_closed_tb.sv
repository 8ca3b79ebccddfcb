// The top-level testbench with one SRAM clock gate held closed
module gate_closed_tb;

  tauranga_dre_tb bench ();

  // +closed_gate names the gate whose enable is held low from the start
  string gate = "none";

  initial begin
    void'($value$plusargs("closed_gate=%s", gate));
    case (gate)
      "none": begin
      end
      "row": begin
        force bench.dut.u_boxfilter.u_row_ram.gate_open = 1'b0;
      end
      "level1": begin
        force bench.dut.u_pyramid.u_level1_ram.gate_open = 1'b0;
      end
      "histogram": begin
        force bench.dut.u_hist_fold.u_histogram.gate_open = 1'b0;
      end
      "bin_read": begin
        force bench.dut.u_hist_bin_even.u_sram.read_gate_open = 1'b0;
      end
      "bin_write": begin
        force bench.dut.u_hist_bin_odd.u_sram.write_gate_open = 1'b0;
      end
      default: begin
        $fatal(1, "+closed_gate=%s names no SRAM clock gate", gate);
      end
    endcase
  end

endmodule
