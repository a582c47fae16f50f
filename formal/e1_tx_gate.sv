// Transmit engine gate proof

module e1_tx_gate (
  input logic        clk,
  input logic        rst_n,
  input logic        bit_enable,
  input logic        enable,
  input logic        fcs32,
  input logic        link_reset,
  input logic        frame_ready,
  input logic        word_valid,
  input logic [31:0] word_data
);

  // Leave every input free, the bit enable and the handshakes included
  `include "e1_tx_engine_held.svh"

endmodule
