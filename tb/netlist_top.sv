// Netlist bench for the four-state and memory BIST checks, run by +run=four_state or +run=bist
`timescale 1ns/1ps

module netlist_top;

  parameter int LANES = 3;
  parameter int SCAN_CHAINS = 40;

  localparam real CLK_PERIOD = 8.4796;
  localparam int SPACING = 11;
  localparam int BIST_CYCLES = 5200;
  localparam int APB_TIMEOUT = 200;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;
  logic trst_n = 1'b0;
  logic [LANES-1:0] fe_valid = '0;
  logic [16*LANES-1:0] fe_i = '0;
  logic [16*LANES-1:0] fe_q = '0;
  wire [LANES-1:0] eq_valid;
  wire [16*LANES-1:0] eq_i;
  wire [16*LANES-1:0] eq_q;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  acr_top dut (
    .clk(clk), .rst_n(rst_n),
    .fe_valid(fe_valid), .fe_i(fe_i), .fe_q(fe_q),
    .eq_valid(eq_valid), .eq_i(eq_i), .eq_q(eq_q),
    .pclk(pclk), .preset_n(preset_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .tck(tck), .trst_n(trst_n), .tap_tms(tap_tms), .tap_tdi(tap_tdi), .tap_tdo(tap_tdo),
    .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Run-time additions: parameters of a faulty macro model, or nothing
  `include "netlist_top.svh"

  // Clocks
  event clk_sample;
  event pclk_sample;
  event tck_sample;
  longint cycle = 0;

  initial begin
    #1.3;
    forever begin
      cycle++;
      clk = 1'b1;
      #(CLK_PERIOD * 0.5);
      clk = 1'b0;
      #(CLK_PERIOD * 0.3);
      -> clk_sample;
      #(CLK_PERIOD * 0.2);
    end
  end

  initial begin
    #4.1;
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #6.0;
      -> pclk_sample;
      #4.0;
    end
  end

  initial begin
    #11.7;
    forever begin
      tck = 1'b1;
      #25.0;
      tck = 1'b0;
      #24.0;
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

  // Unknown outputs, counted per port at the sample point of its clock
  // scan_out is left out: in operation it shows internal flops, and the read capture
  // registers hold X until their macro has been read.
  localparam int PORTS = 7;
  string port_name [PORTS] = '{"eq_valid", "apb_pready", "apb_pslverr", "tap_tdo",
                               "eq_i", "eq_q", "apb_prdata"};
  int port_width [PORTS] = '{LANES, 1, 1, 1, 16 * LANES, 16 * LANES, 32};
  longint port_samples [PORTS];
  longint port_unknown [PORTS];
  real port_first [PORTS];
  bit watch = 1'b0;

  task automatic judge(int port, logic [63:0] value, bit applies = 1'b1);
    logic [63:0] mask = (64'd1 << port_width[port]) - 1;
    if (!watch || !applies) return;
    port_samples[port]++;
    if ($isunknown(value & mask)) begin
      if (port_unknown[port] == 0) port_first[port] = $realtime;
      port_unknown[port]++;
    end
  endtask

  always @(clk_sample) begin
    judge(0, 64'(eq_valid));
    judge(4, 64'(eq_i));
    judge(5, 64'(eq_q));
  end

  // apb_prdata is only defined while apb_pready is high
  always @(pclk_sample) begin
    judge(1, 64'(apb_pready));
    judge(2, 64'(apb_pslverr));
    judge(6, 64'(apb_prdata), apb_pready === 1'b1);
  end

  always @(tck_sample) judge(3, 64'(tap_tdo));

  // Outputs per lane
  int outputs [LANES];

  always @(posedge clk)
    for (int k = 0; k < LANES; k++)
      if (eq_valid[k] === 1'b1) outputs[k]++;

  // Resets: all three together from time zero, released away from their clock edges
  task automatic power_on();
    #20.0;
    watch = 1'b1;
    #180.0;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge pclk);
    preset_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    #200.0;
  endtask

  // APB
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int waits = 0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(pclk_sample);
      if (apb_pready !== 1'b0) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        error($sformatf("APB access to %03h hangs", addr));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_expect(bit write, logic [11:0] addr, logic [31:0] wdata, logic [31:0] expected,
                            logic expected_slverr);
    logic [31:0] rdata;
    logic slverr;
    apb_transfer(write, addr, wdata, rdata, slverr);
    if (slverr !== expected_slverr || (!write && rdata !== expected))
      error($sformatf("APB %s %03h: data %h PSLVERR %b, expected %h and %b", write ? "write" : "read",
                      addr, rdata, slverr, expected, expected_slverr));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    apb_transfer(1'b0, addr, '0, rdata, slverr);
    if (slverr !== 1'b0) error($sformatf("APB read %03h: PSLVERR %b", addr, slverr));
  endtask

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

  // Test-Logic-Reset, then Run-Test/Idle
  task automatic tap_reset();
    tap_steps(6, 8'b0001_1111);
  endtask

  // Both scans start and end in Run-Test/Idle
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

  task automatic read_idcode();
    logic [31:0] idcode;
    tap_reset();
    tap_dr(32, '0, idcode);
    $display("IDCODE %h", idcode);
  endtask

  // Samples: every lane at the given spacing, driven after the falling edge
  task automatic send_samples(int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      fe_valid = '1;
      for (int k = 0; k < LANES; k++) begin
        fe_i[16*k +: 16] = 16'($urandom);
        fe_q[16*k +: 16] = 16'($urandom);
      end
      @(negedge clk);
      fe_valid = '0;
      repeat (SPACING - 1) @(negedge clk);
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic expect_outputs(int count, string when);
    for (int k = 0; k < LANES; k++)
      if (outputs[k] != count) error($sformatf("lane %0d gave %0d outputs %s, expected %0d", k, outputs[k], when, count));
  endtask

  // Four-state run: register accesses, samples, IDCODE and a second core reset
  task automatic run_four_state();
    power_on();
    apb_expect(1'b0, 12'h000, '0, 32'h4143_5201, 1'b0);
    apb_expect(1'b0, 12'h108, '0, 32'd2725, 1'b0);
    apb_expect(1'b1, 12'h00C, 32'hA5C3_0FF1, '0, 1'b0);
    apb_expect(1'b0, 12'h00C, '0, 32'hA5C3_0FF1, 1'b0);
    apb_expect(1'b0, 12'(LANES) << 8, '0, '0, 1'b0);
    apb_expect(1'b0, 12'(LANES + 1) << 8, '0, '0, 1'b1);
    send_samples(8);
    expect_outputs(8, "after the first reset");
    read_idcode();

    @(negedge clk);
    #(CLK_PERIOD * 0.2);
    rst_n = 1'b0;
    #100.0;
    @(negedge clk);
    rst_n = 1'b1;
    #200.0;
    send_samples(4);
    expect_outputs(12, "after the second reset");
    apb_expect(1'b0, 12'h00C, '0, '0, 1'b0);

    @(negedge pclk);
    preset_n = 1'b0;
    #50.0;
    @(negedge pclk);
    preset_n = 1'b1;
    apb_expect(1'b0, 12'h000, '0, 32'h4143_5201, 1'b0);

    @(negedge tck);
    trst_n = 1'b0;
    #30.0;
    @(negedge tck);
    trst_n = 1'b1;
    read_idcode();
  endtask

  // BIST run through the TAP: IDCODE, start, poll MBIST_STATUS, then the BIST register
  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] register;
    realtime start;
    power_on();
    read_idcode();
    tap_ir(IR_MBIST_STATUS);
    tap_dr(20, '0, status);
    if (status !== '0) error($sformatf("MBIST_STATUS %05h before the start", status));

    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 32'd1, status);
    start = $realtime;

    // The march takes 5,136 clk cycles, so we poll only after most of it
    tap_ir(IR_MBIST_STATUS);
    #(BIST_CYCLES * CLK_PERIOD * 0.9);
    forever begin
      tap_dr(20, '0, status);
      if (status[0] !== 1'b0) break;
      if ($realtime - start > 2 * BIST_CYCLES * CLK_PERIOD) begin
        error("MBIST_STATUS never VALID");
        break;
      end
    end
    $display("MBIST_STATUS %05h after %0.0f clk cycles", status[19:0], ($realtime - start) / CLK_PERIOD);
    apb_read(12'h008, register);
    $display("BIST_REGISTER %h", register);
  endtask

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      port_samples[port] = 0;
      port_unknown[port] = 0;
      port_first[port] = 0.0;
    end
    for (int k = 0; k < LANES; k++) outputs[k] = 0;
    if ($test$plusargs("run=four_state")) run_four_state();
    else if ($test$plusargs("run=bist")) run_bist();
    else error("no run given");
    for (int port = 0; port < PORTS; port++)
      $display("PORT %s %0d %0d %0d %0.1f", port_name[port], port_width[port], port_samples[port],
               port_unknown[port], port_first[port]);
    $display("ERRORS %0d", errors);
    $display("END");
    $finish;
  end

endmodule
