// Pool writer with receive engine 8

module pool_writer_link8
  import iwf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // Line and settings of link 8
  input  logic                   rx_clk,
  input  logic                   rx_data,
  input  logic                   enable,
  input  logic                   fcs32,
  input  logic                   long_seq,
  input  logic [10:0]            max_frame,
  input  logic                   link_reset,
  output logic [23:0]            status_seq,
  output logic                   count_good,
  output logic                   count_fcs_error,
  output logic                   count_abort,
  output logic                   count_length_error,

  // Other engines, whose bit 8 is unused
  input  logic [LINKS-1:0]       write_request,
  input  logic [LINKS-1:0][1:0]  write_command,
  input  logic [LINKS-1:0][31:0] write_data,
  input  logic [LINKS-1:0][2:0]  write_bytes,
  output logic [LINKS-1:0]       write_grant,
  input  logic [LINKS-1:0]       status_valid,
  input  logic [LINKS-1:0]       status_begin,
  input  logic [LINKS-1:0]       status_end,
  input  logic [LINKS-1:0]       status_control,

  // Pool writer
  output logic                   pool_write,
  output logic [8:0]             pool_write_block,
  output logic [2:0]             pool_write_word,
  output logic [31:0]            pool_write_data,
  input  logic                   alloc_valid,
  input  logic [8:0]             alloc_block,
  input  logic                   alloc_exhausted,
  output logic                   alloc_take,
  output logic                   free_request,
  output logic [8:0]             free_head,
  output logic [8:0]             free_tail,
  input  logic                   free_grant,
  output logic                   desc_request,
  output logic [8:0]             desc_address,
  output logic [31:0]            desc_wdata,
  output logic [31:0]            desc_mask,
  input  logic                   desc_grant,
  output logic [LINKS-1:0]       written,
  output logic [8:0]             written_head,
  output logic                   written_dropped,
  output logic [LINKS-1:0]       count_pool_drop
);

  // Hold reset in the first cycle, so that both copies start from their reset state
  logic started;
  logic reset_n;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset_n = rst_n && started;

  localparam int LINK = 8;

  logic [LINKS-1:0]       engine_request;
  logic [LINKS-1:0][1:0]  engine_command;
  logic [LINKS-1:0][31:0] engine_data;
  logic [LINKS-1:0][2:0]  engine_bytes;
  logic [LINKS-1:0]       engine_status_valid;
  logic [LINKS-1:0]       engine_status_begin;
  logic [LINKS-1:0]       engine_status_end;
  logic [LINKS-1:0]       engine_status_control;

  logic        clock_request;
  logic        gated_clk;
  logic        link_request;
  logic [1:0]  link_command;
  logic [31:0] link_data;
  logic [2:0]  link_bytes;
  logic        link_status_valid;
  logic        link_status_begin;
  logic        link_status_end;
  logic        link_status_control;

  // Take link 8 from the engine and the rest from the inputs
  always_comb begin
    engine_request        = write_request;
    engine_command        = write_command;
    engine_data           = write_data;
    engine_bytes          = write_bytes;
    engine_status_valid   = status_valid;
    engine_status_begin   = status_begin;
    engine_status_end     = status_end;
    engine_status_control = status_control;
    engine_request[LINK]        = link_request;
    engine_command[LINK]        = link_command;
    engine_data[LINK]           = link_data;
    engine_bytes[LINK]          = link_bytes;
    engine_status_valid[LINK]   = link_status_valid;
    engine_status_begin[LINK]   = link_status_begin;
    engine_status_end[LINK]     = link_status_end;
    engine_status_control[LINK] = link_status_control;
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_request | ~reset_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  e1_rx_engine u_engine (
    .clk                (gated_clk),
    .free_clk           (clk),
    .rst_n              (reset_n),
    .rx_clk             (rx_clk),
    .rx_data            (rx_data),
    .enable             (enable),
    .fcs32              (fcs32),
    .long_seq           (long_seq),
    .max_frame          (max_frame),
    .link_reset         (link_reset),
    .clock_request      (clock_request),
    .write_request      (link_request),
    .write_command      (link_command),
    .write_data         (link_data),
    .write_bytes        (link_bytes),
    .write_grant        (write_grant[LINK]),
    .status_valid       (link_status_valid),
    .status_control     (link_status_control),
    .status_begin       (link_status_begin),
    .status_end         (link_status_end),
    .status_seq         (status_seq),
    .count_good         (count_good),
    .count_fcs_error    (count_fcs_error),
    .count_abort        (count_abort),
    .count_length_error (count_length_error)
  );

  pool_writer u_pool_writer (
    .clk              (clk),
    .rst_n            (reset_n),
    .write_request    (engine_request),
    .write_command    (engine_command),
    .write_data       (engine_data),
    .write_bytes      (engine_bytes),
    .write_grant      (write_grant),
    .status_valid     (engine_status_valid),
    .status_begin     (engine_status_begin),
    .status_end       (engine_status_end),
    .status_control   (engine_status_control),
    .pool_write       (pool_write),
    .pool_write_block (pool_write_block),
    .pool_write_word  (pool_write_word),
    .pool_write_data  (pool_write_data),
    .alloc_valid      (alloc_valid),
    .alloc_block      (alloc_block),
    .alloc_exhausted  (alloc_exhausted),
    .alloc_take       (alloc_take),
    .free_request     (free_request),
    .free_head        (free_head),
    .free_tail        (free_tail),
    .free_grant       (free_grant),
    .desc_request     (desc_request),
    .desc_address     (desc_address),
    .desc_wdata       (desc_wdata),
    .desc_mask        (desc_mask),
    .desc_grant       (desc_grant),
    .written          (written),
    .written_head     (written_head),
    .written_dropped  (written_dropped),
    .count_pool_drop  (count_pool_drop)
  );

endmodule
