// Scan shift bench of the netlist, driven by the stimulus of scripts/scan_shift.py
`timescale 1ns/1ps

module netlist_scan;

  parameter int LANES = 3;
  parameter int SCAN_CHAINS = 40;
  parameter int MAX_STEPS = 4096;

  // 25 MHz on every clock in shift
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  logic trst_n = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  wire [LANES-1:0] eq_valid;
  wire [16*LANES-1:0] eq_i;
  wire [16*LANES-1:0] eq_q;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire tap_tdo;

  acr_top dut (
    .clk(clk), .rst_n(rst_n),
    .fe_valid('0), .fe_i('0), .fe_q('0),
    .eq_valid(eq_valid), .eq_i(eq_i), .eq_q(eq_q),
    .pclk(pclk), .preset_n(preset_n),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr('0), .apb_pwdata('0), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .tck(tck), .trst_n(trst_n), .tap_tms(1'b1), .tap_tdi(1'b0), .tap_tdo(tap_tdo),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // First and last flop of each chain, by the names in the chain list
  wire [SCAN_CHAINS-1:0] first_q;
  wire [SCAN_CHAINS-1:0] last_q;
  `include "scan_probes.svh"

  // Stimulus: the clocks to pulse (clk, pclk, tck from bit 0) above the scan_in word
  logic [SCAN_CHAINS+2:0] stimulus [0:MAX_STEPS-1];
  logic [2:0] pulse;
  string stimulus_file;
  int steps;

  task automatic show(int step);
    $display("STEP %0d %b %b %b", step, scan_out, first_q, last_q);
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("steps=%d", steps)
        || steps > MAX_STEPS) begin
      $display("ERROR  stimulus or step count missing");
      $finish;
    end
    $readmemb(stimulus_file, stimulus);

    // In scan_mode the reset pins reach the flops directly
    #(PERIOD);
    rst_n = 1'b1;
    preset_n = 1'b1;
    trst_n = 1'b1;
    #(PERIOD);

    // Shift: new scan_in with the clocks low, scan_out sampled just before the rising edge
    for (int step = 0; step < steps; step++) begin
      {pulse, scan_in} = stimulus[step];
      #(PERIOD / 2 - 1.0);
      show(step);
      #1.0;
      clk = pulse[0];
      pclk = pulse[1];
      tck = pulse[2];
      #(PERIOD / 2);
      clk = 1'b0;
      pclk = 1'b0;
      tck = 1'b0;
    end
    #(PERIOD / 2 - 1.0);
    show(steps);
    $display("END");
    $finish;
  end

endmodule
