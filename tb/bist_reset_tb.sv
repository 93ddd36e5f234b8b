// Core reset against the end of a memory BIST run, one case per +case=NAME
`timescale 1ns/1ps

module bist_reset_tb;

  parameter int LANES = 3;
  parameter int SCAN_CHAINS = 40;

  localparam real CLK_PERIOD = 8.4796;
  localparam real TCK_HALF = 25.0;
  localparam real RESET_PULSE = 200.0;
  localparam real RESET_OFFSET = 10.0;
  localparam real SETTLE = 2000.0;
  localparam real WATCHDOG = 150_000.0;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  logic trst_n = 1'b0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  wire [LANES-1:0] eq_valid;
  wire [16*LANES-1:0] eq_i;
  wire [16*LANES-1:0] eq_q;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [SCAN_CHAINS-1:0] scan_out;

  acr_top #(
    .LANES       (LANES),
    .SCAN_CHAINS (SCAN_CHAINS)
  ) dut (
    .clk(clk), .rst_n(rst_n),
    .fe_valid('0), .fe_i('0), .fe_q('0),
    .eq_valid(eq_valid), .eq_i(eq_i), .eq_q(eq_q),
    .pclk(pclk), .preset_n(preset_n),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr('0), .apb_pwdata('0), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .tck(tck), .trst_n(trst_n), .tap_tms(tap_tms), .tap_tdi(tap_tdi), .tap_tdo(tap_tdo),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // Run-time additions: the stuck bits of the macro models
  `include "bist_reset.svh"

  // Clocks
  event tck_sample;
  bit tck_running = 1'b1;
  int tck_rises = 0;

  initial begin
    #1.3;
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD * 0.5);
      clk = 1'b0;
      #(CLK_PERIOD * 0.5);
    end
  end

  initial begin
    #4.1;
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #10.0;
    end
  end

  // TCK stops low: a stop takes effect before the next rising edge, and a restart rises at once.
  // The count goes up before the edge, so that a wait on it wakes in the edge's own time step.
  initial begin
    #11.7;
    forever begin
      wait (tck_running);
      tck_rises++;
      tck = 1'b1;
      #TCK_HALF;
      tck = 1'b0;
      #(TCK_HALF - 1.0);
      -> tck_sample;
      #1.0;
    end
  end

  // Reporting
  int errors = 0;

  function automatic void error(string what);
    $display("ERROR %0.1f ns: %s", $realtime, what);
    errors++;
  endfunction

  task automatic finish();
    $display("ERRORS %0d", errors);
    $display("END");
    $finish;
  endtask

  initial begin
    #WATCHDOG;
    error("watchdog: the case did not end");
    finish();
  end

  // TAP: TMS and TDI change on the falling edge, TDO is sampled before the rising edge
  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(tck_sample);
    tdo = tap_tdo;
  endtask

  task automatic tap_steps(int count, logic [7:0] tms_bits);
    logic tdo;
    for (int i = 0; i < count; i++) tap_step(tms_bits[i], 1'b0, tdo);
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [3:0] captured;
    logic tdo;
    tap_steps(4, 8'b0000_0011);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_steps(2, 8'b0000_0001);
    if (captured !== IR_CAPTURE) error($sformatf("Capture-IR shifted out %b", captured));
  endtask

  task automatic tap_dr(int count, logic [31:0] din, output logic [31:0] dout);
    logic tdo;
    dout = '0;
    tap_steps(3, 8'b0000_0001);
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1, din[i], tdo);
      dout[i] = tdo;
    end
    tap_steps(2, 8'b0000_0001);
  endtask

  // Power-on and start
  // All three resets from time zero, released away from their clock edges. The TAP is left in
  // Run-Test/Idle with MBIST_STATUS loaded, so that the read at the end needs no instruction scan.
  task automatic start_run();
    logic [31:0] word;
    #200.0;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge pclk);
    preset_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    #200.0;

    tap_steps(6, 8'b0001_1111);
    tap_dr(32, '0, word);
    $display("IDCODE %h", word);

    tap_ir(IR_MBIST_STATUS);
    tap_dr(20, '0, word);
    if (word !== '0) error($sformatf("MBIST_STATUS %05h before the start", word[19:0]));
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 32'd1, word);
    if (word[0] !== 1'b0) error("MBIST_CTRL read 1 before the start");
    tap_ir(IR_MBIST_STATUS);
  endtask

  // Done and the TCK edges after it
  int done_rises;
  realtime done_time;

  task automatic wait_done();
    @(posedge dut.u_bist.done);
    done_rises = tck_rises;
    done_time = $realtime;
    #0.01;
    $display("RUN_FAIL %h", dut.u_bist.fail);
  endtask

  task automatic wait_tck_edge(int edge_number);
    wait (tck_rises >= done_rises + edge_number);
  endtask

  // The done synchronizer must hold what the case means to test when rst_n falls
  task automatic expect_sync(logic stage1, logic stage2, string when);
    logic [1:0] found;
    found = {dut.u_tap.u_done_sync.sync_stage1, dut.u_tap.u_done_sync.sync_stage2};
    if (found !== {stage1, stage2})
      error($sformatf("%s: done synchronizer stages %b, the case needs %b", when, found, {stage1, stage2}));
    if (dut.u_bist.done !== 1'b1) error($sformatf("%s: done already low", when));
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    $display("RESET %0.1f ns after done, %0d TCK edges after it", $realtime - done_time, tck_rises - done_rises);
    #RESET_PULSE;
    rst_n = 1'b1;
  endtask

  // Cases
  task automatic run_case(string name);
    logic [31:0] status;
    start_run();
    wait_done();
    if (name == "no_reset") begin
    end else if (name == "early") begin
      #(1.0 - 0.01);
      if (tck_rises != done_rises) error("a TCK edge came between done and rst_n");
      expect_sync(1'b0, 1'b0, "early reset");
      core_reset();
    end else if (name == "first_edge") begin
      wait_tck_edge(1);
      #RESET_OFFSET;
      expect_sync(1'b1, 1'b0, "reset after the first edge");
      core_reset();
    end else if (name == "second_edge") begin
      wait_tck_edge(2);
      #RESET_OFFSET;
      expect_sync(1'b1, 1'b1, "reset after the second edge");
      core_reset();
    end else if (name == "tck_stopped") begin
      wait_tck_edge(1);
      #RESET_OFFSET;
      tck_running = 1'b0;
      #5000.0;
      if (tck_rises != done_rises + 1) error("TCK did not stop after the first edge");
      expect_sync(1'b1, 1'b0, "reset with TCK stopped");
      core_reset();
      #1000.0;
      tck_running = 1'b1;
    end

    #SETTLE;
    tap_dr(20, '0, status);
    $display("MBIST_STATUS %05h", status[19:0]);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      error("no case given");
      finish();
    end
    if (name != "no_reset" && name != "early" && name != "first_edge" && name != "second_edge"
        && name != "tck_stopped") begin
      error($sformatf("unknown case %s", name));
      finish();
    end
    $display("CASE %s", name);
    run_case(name);
    finish();
  end

endmodule
