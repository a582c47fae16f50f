// Receive engine gate proof

module e1_rx_gate (
  input logic        clk,
  input logic        rst_n,
  input logic        rx_clk,
  input logic        rx_data,
  input logic        enable,
  input logic        fcs32,
  input logic        long_seq,
  input logic [10:0] max_frame,
  input logic        link_reset,
  input logic        write_grant
);

  // Leave every input free, the bit enable and the handshakes included
  `include "e1_rx_engine_held.svh"

endmodule
