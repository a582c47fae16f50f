// Outputs after reset, in four states

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_HALF_NS = 8.566 / 2;
  localparam real RMII_HALF_NS = 10.0;
  localparam real LINE_HALF_NS = 244.140625;

  logic core_clk = 1'b0;
  logic rmii_ref_clk = 1'b0;
  logic line_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] e1_rx_data = '1;
  logic rmii_crs_dv = 1'b0;
  logic rmii_rx_er = 1'b0;
  logic [1:0] rmii_rxd = '0;
  wire [15:0] e1_tx_data;
  wire e1_tx_clk;
  wire rmii_tx_en;
  wire [1:0] rmii_txd;

  ruidoso dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .e1_rx_clk    ({16{line_clk}}),
    .e1_rx_data   (e1_rx_data),
    .e1_tx_data   (e1_tx_data),
    .e1_tx_clk    (e1_tx_clk),
    .rmii_ref_clk (rmii_ref_clk),
    .rmii_crs_dv  (rmii_crs_dv),
    .rmii_rx_er   (rmii_rx_er),
    .rmii_rxd     (rmii_rxd),
    .rmii_tx_en   (rmii_tx_en),
    .rmii_txd     (rmii_txd)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RMII_HALF_NS) rmii_ref_clk = ~rmii_ref_clk;
  always #(LINE_HALF_NS) line_clk = ~line_clk;

  // Name the control outputs
  localparam int OUTPUTS = 20;
  function automatic logic output_value(int index);
    if (index < 16) begin
      return e1_tx_data[index];
    end
    case (index)
      16: return e1_tx_clk;
      17: return rmii_tx_en;
      18: return rmii_txd[0];
      default: return rmii_txd[1];
    endcase
  endfunction

  function automatic string output_name(int index);
    if (index < 16) begin
      return $sformatf("e1_tx_data[%0d]", index);
    end
    case (index)
      16: return "e1_tx_clk";
      17: return "rmii_tx_en";
      18: return "rmii_txd[0]";
      default: return "rmii_txd[1]";
    endcase
  endfunction

  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 1'b0;
  int samples = 0;

  // Probe every clock gate enable, on the RTL at each clock_gate instance and on a netlist at
  // each gate cell that the generated list names
  localparam int GATES_NAMED = 10;
  int gates_read = 0;
  int gate_unknown_samples [string];
  realtime gate_first_unknown [string];
  string unknown_gates [$];

`ifdef XCHECK_GATE_LIST
  `include "gate_enables.svh"
`else
  bind clock_gate reset_xcheck_gate u_xcheck_gate (.enable(enable));
`endif

  // Sample every output on each falling core clock edge once reset has been applied
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(output_value(index))) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
        end
      end
    end
  end

  initial begin
    int reset_cycles;
    int run_ns;
    int failed;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = 16;
    end
    if (!$value$plusargs("run_ns=%d", run_ns)) begin
      run_ns = 20000;
    end

    // Start in reset with every clock running, then release it
    repeat (2) @(posedge core_clk);
    checking = 1'b1;
    repeat (reset_cycles) @(posedge core_clk);
    #(1.0);
    rst_n = 1'b1;
    $display("xcheck: reset released at %0.1f ns, watching %0d ns", $realtime, run_ns);
    #(run_ns);
    checking = 1'b0;

    // Report each output
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index]) begin
        failed++;
        $display("xcheck: FAIL %s unknown in %0d of %0d samples, first at %0.1f ns", output_name(index),
                 unknown_samples[index], samples, first_unknown[index]);
      end
    end

    // Report the first unknown gate enables
    foreach (unknown_gates[index]) begin
      if (index < GATES_NAMED) begin
        $display("xcheck: FAIL gate %s enable unknown in %0d of %0d samples, first at %0.1f ns", unknown_gates[index],
                 gate_unknown_samples[unknown_gates[index]], samples, gate_first_unknown[unknown_gates[index]]);
      end
    end
    if (unknown_gates.size() > GATES_NAMED) begin
      $display("xcheck: FAIL %0d more gate enables unknown", unknown_gates.size() - GATES_NAMED);
    end
    $display("xcheck: %0d gate enables read", gates_read);

    if (samples == 0) begin
      $error("xcheck: no samples taken");
    end else if (gates_read == 0) begin
      $error("xcheck: FAIL no gate enable read");
    end else if (failed || unknown_gates.size()) begin
      $error("xcheck: %0d of %0d outputs and %0d of %0d gate enables unknown after reset", failed, OUTPUTS,
             unknown_gates.size(), gates_read);
    end else begin
      $display("xcheck: pass, %0d outputs and %0d gate enables known in all %0d samples", OUTPUTS, gates_read,
               samples);
    end
    $finish;
  end

endmodule

// Gate enable probe
module reset_xcheck_gate #(
  parameter string NAME = ""
) (
  input wire enable
);

  string name;
  bit read = 1'b0;

  // Name a bound probe by its clock_gate instance below the DUT
  initial begin
    string prefix;
    string suffix;
    name = NAME;
    if (name == "") begin
      prefix = "reset_xcheck_tb.dut.";
      suffix = ".u_xcheck_gate";
      name = $sformatf("%m");
      name = name.substr(prefix.len(), name.len() - suffix.len() - 1);
    end
  end

  // Sample the enable with the outputs
  always @(negedge reset_xcheck_tb.core_clk) begin
    if (reset_xcheck_tb.checking) begin
      if (!read) begin
        read = 1'b1;
        reset_xcheck_tb.gates_read++;
      end
      if ($isunknown(enable)) begin
        if (!reset_xcheck_tb.gate_unknown_samples.exists(name)) begin
          reset_xcheck_tb.gate_unknown_samples[name] = 0;
          reset_xcheck_tb.gate_first_unknown[name] = $realtime;
          reset_xcheck_tb.unknown_gates.push_back(name);
        end
        reset_xcheck_tb.gate_unknown_samples[name]++;
      end
    end
  end

endmodule
