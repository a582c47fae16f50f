// Receive line edge proof

module e1_rx_edge (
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

  // Clock the whole engine in every cycle
  // The settle stages are the only registers behind the gate that the edge reads, and the gate
  // proof shows that they hold in every cycle without a clock request.
  logic line_edge;

  e1_rx_engine engine (
    .clk         (clk),
    .free_clk    (clk),
    .rst_n       (rst_n),
    .rx_clk      (rx_clk),
    .rx_data     (rx_data),
    .enable      (enable),
    .fcs32       (fcs32),
    .long_seq    (long_seq),
    .max_frame   (max_frame),
    .link_reset  (link_reset),
    .write_grant (write_grant),
    .line_edge   (line_edge)
  );

  // Start from reset
  logic past_valid = 1'b0;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!past_valid) begin
      assume (!rst_n);
    end
  end

  // Find real line clock edges
  // An edge is real when a low sample and then a high sample of rx_clk were both taken after the
  // last release of rst_n. It counts when the link is enabled at the high sample.
  logic       clock_sampled;
  logic       clock_before;
  logic       real_edge;
  logic [1:0] edge_due;
  logic       released_high;

  assign real_edge = clock_sampled && rx_clk && !clock_before && enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clock_sampled <= 1'b0;
      edge_due      <= 2'b00;
      released_high <= 1'b0;
    end else begin
      clock_sampled <= 1'b1;
      edge_due      <= {edge_due[0], real_edge};
      if (!clock_sampled && rx_clk && enable) begin
        released_high <= 1'b1;
      end
    end
    clock_before <= rx_clk;
  end

  // Take a bit exactly for each real edge, two cycles later
  always_ff @(posedge clk) begin
    if (past_valid && rst_n) begin
      phantom_bit: assert (!line_edge || edge_due[1]);
      lost_bit: assert (!edge_due[1] || line_edge);
    end
  end

  // Reach a bit after a release with the line clock high on an enabled link
  always_ff @(posedge clk) begin
    bit_after_high_release: cover (past_valid && rst_n && released_high && line_edge);
  end

endmodule
