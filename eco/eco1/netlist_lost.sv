// Netlist bench for STATUS.LOST_k of ECO 1. It runs the plan of register accesses, samples and
// resets that scripts/netlist_lost.py writes (+plan=FILE) and prints every read.
`timescale 1ns/1ps

module netlist_lost;

  parameter int LANES = 3;
  parameter int SCAN_CHAINS = 40;

  localparam real CLK_PERIOD = 8.4796;
  localparam int APB_TIMEOUT = 200;
  localparam int PLAN_WORDS = 4096;

  // A frame and its lock update end within 17 cycles of the accepted sample, so the next access
  // waits 24
  localparam int FRAME_CYCLES = 24;
  localparam int REFUSED_AFTER = 5;

  // Plan operations, numbered as in scripts/netlist_lost.py
  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_SAMPLE = 4'd3;
  localparam logic [3:0] OP_OVERRUN = 4'd4;
  localparam logic [3:0] OP_CORE_RESET = 4'd5;
  localparam logic [3:0] OP_APB_RESET = 4'd6;
  localparam logic [3:0] OP_TAP_RESET = 4'd7;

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

  // Clocks, with the phases of the other netlist benches
  event pclk_sample;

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
      #25.0;
    end
  end

  // Reporting
  int errors = 0;
  int reads = 0;

  function automatic void error(string what);
    $display("ERROR %0.1f ns: %s", $realtime, what);
    errors++;
  endfunction

  // Resets: all three together from time zero, released away from their clock edges
  task automatic power_on();
    #200.0;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge pclk);
    preset_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    #200.0;
  endtask

  // Accesses within 100 ns of the release of rst_n may be refused, so the bench waits twice that
  task automatic core_reset();
    @(negedge clk);
    #(CLK_PERIOD * 0.2);
    rst_n = 1'b0;
    #100.0;
    @(negedge clk);
    rst_n = 1'b1;
    #200.0;
  endtask

  task automatic apb_reset();
    @(negedge pclk);
    preset_n = 1'b0;
    #50.0;
    @(negedge pclk);
    preset_n = 1'b1;
  endtask

  task automatic tap_reset();
    @(negedge tck);
    trst_n = 1'b0;
    #30.0;
    @(negedge tck);
    trst_n = 1'b1;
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

  // Samples: the same value on each lane of the mask, driven at the falling edge
  task automatic drive_sample(logic [LANES-1:0] lanes, logic [31:0] value);
    @(negedge clk);
    fe_valid = lanes;
    for (int k = 0; k < LANES; k++) begin
      fe_i[16*k +: 16] = value[31:16];
      fe_q[16*k +: 16] = value[15:0];
    end
    @(negedge clk);
    fe_valid = '0;
  endtask

  task automatic sample(logic [LANES-1:0] lanes, logic [31:0] value);
    drive_sample(lanes, value);
    repeat (FRAME_CYCLES) @(negedge clk);
  endtask

  // The second valid comes sooner than 11 cycles after the first, so the lane drops it and sets OVERRUN
  task automatic refused_sample(logic [LANES-1:0] lanes, logic [31:0] value);
    drive_sample(lanes, value);
    repeat (REFUSED_AFTER - 2) @(negedge clk);
    drive_sample(lanes, ~value);
    repeat (FRAME_CYCLES) @(negedge clk);
  endtask

  // Plan
  logic [63:0] plan [PLAN_WORDS];

  task automatic run_plan();
    string file;
    bit done = 1'b0;
    if (!$value$plusargs("plan=%s", file)) begin
      error("no plan given");
      return;
    end
    foreach (plan[i]) plan[i] = 'x;
    $readmemh(file, plan);
    power_on();
    for (int i = 0; i < PLAN_WORDS && !done; i++) begin
      logic [63:0] word = plan[i];
      logic [LANES-1:0] lanes = word[56 +: LANES];
      logic [11:0] addr = word[43:32];
      logic [31:0] data = word[31:0];
      logic [31:0] rdata;
      logic slverr;
      if ($isunknown(word)) begin
        error($sformatf("plan word %0d unknown, the plan has no end", i));
        return;
      end
      case (word[63:60])
        OP_END: done = 1'b1;
        OP_WRITE: begin
          apb_transfer(1'b1, addr, data, rdata, slverr);
          if (slverr !== 1'b0) error($sformatf("APB write %03h: PSLVERR %b", addr, slverr));
        end
        OP_READ: begin
          apb_transfer(1'b0, addr, '0, rdata, slverr);
          $display("READ %0d %03h %b %b", reads, addr, rdata, slverr);
          reads++;
        end
        OP_SAMPLE: sample(lanes, data);
        OP_OVERRUN: refused_sample(lanes, data);
        OP_CORE_RESET: core_reset();
        OP_APB_RESET: apb_reset();
        OP_TAP_RESET: tap_reset();
        default: begin
          error($sformatf("plan word %0d: unknown operation %h", i, word[63:60]));
          done = 1'b1;
        end
      endcase
    end
    if (!done) error("plan ran past its last word");
  endtask

  initial begin
    run_plan();
    $display("ERRORS %0d", errors);
    $display("END");
    $finish;
  end

endmodule
