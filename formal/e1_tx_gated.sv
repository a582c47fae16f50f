// Transmit engine behind its clock gate

module e1_tx_gated (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        bit_enable,
  input  logic        enable,
  input  logic        fcs32,
  input  logic        link_reset,
  input  logic        frame_ready,
  output logic        word_request,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        tx_data
);

  // Hold reset in the first cycle, so that both copies start from their reset state
  logic started;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n && started;

  logic clock_request;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_request | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  e1_tx_engine u_engine (
    .clk           (gated_clk),
    .rst_n         (reset_n),
    .bit_enable    (bit_enable),
    .enable        (enable),
    .fcs32         (fcs32),
    .link_reset    (link_reset),
    .clock_request (clock_request),
    .frame_ready   (frame_ready),
    .word_request  (word_request),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .tx_data       (tx_data)
  );

endmodule
