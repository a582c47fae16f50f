// Receive engine, gated and free running

// The engine behind its clock gate, as the core has it
module e1_rx_gated (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_clk,
  input  logic        rx_data,
  input  logic        enable,
  input  logic        fcs32,
  input  logic        long_seq,
  input  logic [10:0] max_frame,
  input  logic        link_reset,
  output logic        write_request,
  output logic [1:0]  write_command,
  output logic [31:0] write_data,
  output logic [2:0]  write_bytes,
  input  logic        write_grant,
  output logic        status_valid,
  output logic        status_control,
  output logic        status_begin,
  output logic        status_end,
  output logic [23:0] status_seq,
  output logic        count_good,
  output logic        count_fcs_error,
  output logic        count_abort,
  output logic        count_length_error
);

  logic clock_request;
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_request | ~rst_n),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  e1_rx_engine u_engine (
    .clk                (gated_clk),
    .free_clk           (clk),
    .rst_n              (rst_n),
    .rx_clk             (rx_clk),
    .rx_data            (rx_data),
    .enable             (enable),
    .fcs32              (fcs32),
    .long_seq           (long_seq),
    .max_frame          (max_frame),
    .link_reset         (link_reset),
    .clock_request      (clock_request),
    .write_request      (write_request),
    .write_command      (write_command),
    .write_data         (write_data),
    .write_bytes        (write_bytes),
    .write_grant        (write_grant),
    .status_valid       (status_valid),
    .status_control     (status_control),
    .status_begin       (status_begin),
    .status_end         (status_end),
    .status_seq         (status_seq),
    .count_good         (count_good),
    .count_fcs_error    (count_fcs_error),
    .count_abort        (count_abort),
    .count_length_error (count_length_error)
  );

endmodule

// The same engine clocked in every cycle
module e1_rx_free (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_clk,
  input  logic        rx_data,
  input  logic        enable,
  input  logic        fcs32,
  input  logic        long_seq,
  input  logic [10:0] max_frame,
  input  logic        link_reset,
  output logic        write_request,
  output logic [1:0]  write_command,
  output logic [31:0] write_data,
  output logic [2:0]  write_bytes,
  input  logic        write_grant,
  output logic        status_valid,
  output logic        status_control,
  output logic        status_begin,
  output logic        status_end,
  output logic [23:0] status_seq,
  output logic        count_good,
  output logic        count_fcs_error,
  output logic        count_abort,
  output logic        count_length_error
);

  logic clock_request;

  e1_rx_engine u_engine (
    .clk                (clk),
    .free_clk           (clk),
    .rst_n              (rst_n),
    .rx_clk             (rx_clk),
    .rx_data            (rx_data),
    .enable             (enable),
    .fcs32              (fcs32),
    .long_seq           (long_seq),
    .max_frame          (max_frame),
    .link_reset         (link_reset),
    .clock_request      (clock_request),
    .write_request      (write_request),
    .write_command      (write_command),
    .write_data         (write_data),
    .write_bytes        (write_bytes),
    .write_grant        (write_grant),
    .status_valid       (status_valid),
    .status_control     (status_control),
    .status_begin       (status_begin),
    .status_end         (status_end),
    .status_seq         (status_seq),
    .count_good         (count_good),
    .count_fcs_error    (count_fcs_error),
    .count_abort        (count_abort),
    .count_length_error (count_length_error)
  );

endmodule
