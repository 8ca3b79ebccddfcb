// New logic of the metal fix, between nets of the 1.1 layout. Register outputs
// come as the flops' QN, and the next states go to spare flops that store the
// register's own value.
module cfg_ignored_fix #(
  parameter int NUM_SEGMENTS = 31
) (
  input  logic [7:0] config_addr_n,
  input  logic       config_valid_n,
  input  logic       start_valid_n,
  input  logic       reset_n,
  input  logic [1:0] copy,
  input  logic       ignored_pending_n,
  input  logic [1:0] cfg_ignored_n,
  input  logic       frame_slot_n,
  input  logic       trailer_build,
  input  logic       trailer_hold,
  output logic       ignored_pending_next,
  output logic [1:0] cfg_ignored_next,
  output logic       trailer_bit_next
);

  // addresses that the register table does not list
  logic [7:0] config_addr;
  logic       unlisted;

  assign config_addr = ~config_addr_n;
  assign unlisted = (config_addr[7:6] == 2'b00) ? (config_addr[5:0] > 6'd5)
                                                : (config_addr[5:0] >= 6'(NUM_SEGMENTS));

  // pending flag, cleared by the reset and by each analysis start
  assign ignored_pending_next = reset_n && start_valid_n && (!ignored_pending_n || (!config_valid_n && unlisted));

  // slot flags, copied at the start of the slot's frame
  for (genvar k = 0; k < 2; k++) begin : g_slot
    assign cfg_ignored_next[k] = copy[k] ? !ignored_pending_n : !cfg_ignored_n[k];
  end

  // T0 bit 22, loaded with the rest of the trailer and held otherwise
  assign trailer_bit_next = trailer_hold || (trailer_build && (frame_slot_n ? !cfg_ignored_n[0] : !cfg_ignored_n[1]));

endmodule
