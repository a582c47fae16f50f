// Link queues miter, survivor 9 case

module link_queues_scenario (
  input logic clk
);

  logic [3:0]  cycle = 4'd0;
  logic        queue_write;
  logic [3:0]  queue_link;
  logic [15:0] word_request;
  logic        trigger;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  // Queue one word for link 5, then one for link 3, and let both ask for it at once
  assign queue_write  = cycle == 4'd0 || cycle == 4'd1;
  assign queue_link   = cycle == 4'd0 ? 4'd5 : 4'd3;
  assign word_request = cycle == 4'd3 ? 16'h0028 : 16'h0000;

  miter u_miter (
    .in_clk          (clk),
    .in_rst_n        (1'b1),
    .in_link_enable  (16'hFFFF),
    .in_link_reset   (16'h0000),
    .in_queue_write  (queue_write),
    .in_queue_first  (1'b1),
    .in_queue_last   (1'b1),
    .in_queue_link   (queue_link),
    .in_queue_data   (32'h0),
    .in_word_request (word_request),
    .trigger         (trigger)
  );

endmodule
