// Top-level testbench of acr_top, checked against the reference model's test cases
`timescale 1ns/1ps

module acr_tb;

  // Parameters of the top as its defaults set them, release 1.2's unless the build defines others
`ifdef ACR_LANES
  localparam int LANES = `ACR_LANES;
`else
  localparam int LANES = 3;
`endif
`ifdef ACR_SCAN_CHAINS
  localparam int SCAN_CHAINS = `ACR_SCAN_CHAINS;
`else
  localparam int SCAN_CHAINS = 40;
`endif
`ifdef ACR_IDCODE
  localparam logic [31:0] IDCODE_VALUE = `ACR_IDCODE;
`else
  localparam logic [31:0] IDCODE_VALUE = 32'h10AC_5001;
`endif

  localparam int TRACKERS = 3;
  localparam int MACROS = 4 * LANES;

  localparam int LATENCY = 4;
  localparam int SPACING = 11;
  localparam int MAXN = 4096;
  localparam int MAXR = 256;
  localparam int PREFIX = 800;
  localparam int FILL = 2200;
  localparam int BIST_CYCLES = 5200;
  localparam int STOP_CYCLES = 900;
  localparam int APB_TIMEOUT = 200;
  localparam real APB_READY_NS = 100.0;
  localparam real WATCHDOG_NS = 1.0e6;

  localparam logic [31:0] ID_VALUE = 32'h4143_5201;
  localparam logic [31:0] CONFIG_VALUE = 32'(LANES) | (32'(SCAN_CHAINS) << 8);

  // shared slice
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_BIST = 12'h008;
  localparam logic [11:0] REG_SCRATCH = 12'h00C;

  // lane slice offsets
  localparam logic [7:0] OFF_STATUS = 8'h04;
  localparam logic [7:0] OFF_DELAY = 8'h08;
  localparam logic [7:0] OFF_STEP = 8'h0C;
  localparam logic [7:0] OFF_LOCK_AMP = 8'h14;
  localparam logic [7:0] OFF_LOCK_CNT = 8'h18;
  localparam logic [7:0] OFF_FREQ0 = 8'h20;
  localparam logic [7:0] OFF_GAIN0 = 8'h24;
  localparam int LANE_REGS = 22;

  localparam logic [31:0] STATUS_LOCK = 32'h0000_0007;
  localparam logic [31:0] STATUS_STOPPED = 32'h0000_0010;
  localparam logic [31:0] STATUS_OVERRUN = 32'h0000_0100;

  localparam logic [31:0] BIST_BUSY = 32'h1;
  localparam logic [31:0] BIST_DONE = 32'h2;
  localparam logic [31:0] BIST_ABORTED = 32'h4;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // MBIST_STATUS keeps 20 bits up to four lanes, with the fail bits from bit 4 and zeros above them
  localparam int STATUS_BITS = 20;
  localparam int STATUS_FAIL_LSB = 4;

  typedef enum logic [3:0] {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPD_IR
  } tap_state_t;

  // output expectations
  localparam int CHECK_VALUE = 0;
  localparam int CHECK_ANY = 1;
  localparam int CHECK_TENTATIVE = 2;
  localparam int CHECK_MAYBE = 3;
  localparam int TENT_WAIT = 0;
  localparam int TENT_ACCEPTED = 1;
  localparam int TENT_REFUSED = 2;

  // gap patterns
  localparam int GAP_FIXED = 0;
  localparam int GAP_MIXED = 1;

  typedef struct {
    int index;
    longint edge_no;
    int kind;
    logic [31:0] value;
  } pending_t;

  // ports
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

  // run state
  string test_name;
  bit failed = 1'b0;
  bit monitor_on = 1'b0;
  bit tdo_check_on = 1'b0;
  bit idle_noise = 1'b1;
  bit lanes_default = 1'b1;

  // clocks
  localparam real CLK_PHASE = 1.3;
  localparam real PCLK_PHASE = 4.1;
  localparam real TCK_PHASE = 11.7;
  real clk_period = 8.4796;
  real clk_measured = 8.4796;
  real clk_rise_time = 0.0;
  longint cycle = 0;
  event clk_sample;
  event pclk_sample;
  event tck_sample;
  bit tck_hold = 1'b0;

  // sample bookkeeping
  pending_t expected_q [LANES][$];
  longint last_drive [LANES];
  longint last_accept [LANES];
  longint ready_edge = 0;
  int tentative_result [LANES];
  int lane_progress [LANES];
  int lanes_busy = 0;
  bit traffic_stop = 1'b0;
  int outputs_seen [LANES];
  longint first_output [LANES];
  longint last_output [LANES];
  logic [31:0] held_output [LANES];
  bit held_known [LANES];
  int latency_seen = -1;
  int reset_count = 0;
  real core_reset_time = 0.0;
  real core_release_time = 0.0;

  // APB bookkeeping
  real apb_setup_time = 0.0;
  real apb_done_time = 0.0;

  // TAP bookkeeping
  tap_state_t tap_state = TLR;

  // test case data, one block of MAXN or MAXR words per lane
  // The top bit of a word stays set where the file has no line, which marks the end of a list.
  string case_name;
  logic [35:0] meta_mem [0:15];
  logic [35:0] in_mem [0:LANES*MAXN-1];
  logic [35:0] out_mem [0:LANES*MAXN-1];
  logic [47:0] regs_mem [0:LANES*MAXR-1];
  logic [47:0] final_mem [0:LANES*MAXR-1];
  int case_samples = 0;
  int case_event = 0;
  int case_event_at = 0;
  int regs_count [LANES];
  int final_count [LANES];

  // clocks

  initial begin : clk_gen
    void'($value$plusargs("period_ns=%f", clk_period));
    #(CLK_PHASE);
    forever begin
      cycle++;
      clk_measured = $realtime - clk_rise_time;
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(clk_period * 0.25);
      fe_valid = '0;
      if (idle_noise) begin
        for (int k = 0; k < LANES; k++) begin
          fe_i[16*k +: 16] = 16'($urandom);
          fe_q[16*k +: 16] = 16'($urandom);
        end
      end
      #(clk_period * 0.25);
      clk = 1'b0;
      #(clk_period * 0.3);
      -> clk_sample;
      #(clk_period * 0.2);
    end
  end

  initial begin : pclk_gen
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #10.0;
      pclk = 1'b0;
      #6.0;
      -> pclk_sample;
      #4.0;
    end
  end

  // TCK can be held low before a rising edge, so the next edge comes when the hold is released
  initial begin : tck_gen
    #(TCK_PHASE);
    forever begin
      tck = 1'b1;
      #25.0;
      tck = 1'b0;
      #24.0;
      -> tck_sample;
      #1.0;
      wait (!tck_hold);
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
  end

  // reporting

  function automatic void fail(string why);
    if (!failed) $display("BENCH FAIL %s", why);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string what);
    if (!failed) $display("check %s", what);
  endfunction

  function automatic string hex32(logic [31:0] value);
    return $sformatf("%08h", value);
  endfunction

  function automatic string access_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  // resets

  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_reset_time = $realtime;
    reset_count++;
    lanes_default = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      expected_q[k].delete();
      last_accept[k] = -1000;
      held_known[k] = 1'b0;
      tentative_result[k] = TENT_REFUSED;
    end
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_release_time = $realtime;
    ready_edge = cycle + 3;
  endtask

  // async assertion mid-cycle, release away from the clk edge
  task automatic core_reset_pulse(real width_ns);
    @(posedge clk);
    #(clk_period * 0.4);
    core_reset_assert();
    #(width_ns);
    @(negedge clk);
    core_reset_release();
  endtask

  // 10 ns after this or the next rising TCK edge
  task automatic trst_pulse(input bit this_edge = 1'b0);
    if (!this_edge) @(posedge tck);
    #10.0;
    trst_n = 1'b0;
    tdo_check_on = 1'b0;
    @(negedge tck);
    tap_tms = 1'b0;
    tap_tdi = 1'b0;
    trst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    preset_n = 1'b0;
    trst_n = 1'b0;
    tap_tms = 1'b1;
    core_reset_assert();
    #50.0;
    monitor_on = 1'b1;
    #150.0;
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge pclk);
    preset_n = 1'b1;
    @(negedge clk);
    core_reset_release();
    #(APB_READY_NS + 20.0);
  endtask

  // sample port

  // Conditions on task variables are polled at clock edges rather than written as wait (...),
  // because Verilator 5 shares the automatic variables of forked tasks that contain a wait.

  function automatic bit lane_accepts(int k, longint edge_no);
    return rst_n && edge_no >= ready_edge && edge_no - last_accept[k] >= SPACING;
  endfunction

  // drive at this drive point, captured at the next rising edge
  task automatic drive_sample(int k, logic [31:0] sample, int index, int kind, logic [31:0] value,
                              output bit accepted);
    longint edge_no = cycle + 1;
    pending_t entry;
    fe_valid[k] = 1'b1;
    fe_i[16*k +: 16] = sample[31:16];
    fe_q[16*k +: 16] = sample[15:0];
    last_drive[k] = edge_no;
    accepted = lane_accepts(k, edge_no);
    if (accepted) begin
      if (kind == CHECK_TENTATIVE) tentative_result[k] = TENT_WAIT;
      else if (kind != CHECK_MAYBE) last_accept[k] = edge_no;
      // The queues of this array are only ever assigned whole, because push_back and delete(0) on them
      // inside an automatic task lose the other entries in Verilator 5.046.
      entry = '{index, edge_no, kind, value};
      expected_q[k] = {expected_q[k], entry};
    end
  endtask

  // wait for the drive point that is gap cycles after this lane's last sample
  task automatic send_sample(int k, logic [31:0] sample, int index, int gap, int kind, logic [31:0] value,
                             output bit accepted);
    @(negedge clk);
    while (cycle + 1 < last_drive[k] + gap) @(negedge clk);
    drive_sample(k, sample, index, kind, value, accepted);
  endtask

  function automatic int sample_gap(int k, int n, int pattern);
    if (pattern == GAP_FIXED) return SPACING;
    case (k % 3)
      0: case (n % 5)
           0: return 11;
           1: return 12;
           2: return 14;
           3: return 15;
           default: return 40;
         endcase
      1: return 11 + $urandom_range(19);
      default: case (n % 6)
           0: return 40;
           1: return 11;
           2: return 15;
           3: return 12;
           4: return 14;
           default: return 11 + $urandom_range(19);
         endcase
    endcase
  endfunction

  task automatic case_lane(int k, int first, int last, int pattern, int start_delay);
    bit accepted;
    repeat (start_delay) @(negedge clk);
    for (int n = first; n <= last; n++) begin
      send_sample(k, in_mem[k*MAXN + n][31:0], n, (n == first) ? 1 : sample_gap(k, n, pattern),
                  CHECK_VALUE, out_mem[k*MAXN + n][31:0], accepted);
      if (!accepted) fail($sformatf("lane %0d sample %0d scheduled where no sample can be accepted", k, n));
      lane_progress[k] = n;
    end
  endtask

  task automatic start_case_lanes(int first, int last, int pattern, int stagger);
    for (int k = 0; k < LANES; k++) begin
      lanes_busy++;
      fork
        automatic int lane = k;
        begin
          case_lane(lane, first, last, pattern, lane * stagger);
          lanes_busy--;
        end
      join_none
    end
  endtask

  task automatic drain_outputs();
    while (lanes_busy != 0) @(negedge clk);
    repeat (LATENCY + 3) @(negedge clk);
    for (int k = 0; k < LANES; k++)
      if (expected_q[k].size() != 0) fail($sformatf("lane %0d: %0d samples without output", k, expected_q[k].size()));
  endtask

  task automatic run_case(int first, int last, int pattern, int stagger);
    start_case_lanes(first, last, pattern, stagger);
    drain_outputs();
    note($sformatf("case %s samples %0d..%0d match the model on %0d lanes", case_name, first, last, LANES));
  endtask

  // Traffic that survives core resets. After each release lane 1 offers a sample one edge before the
  // first edge that can accept one, and the other lanes offer theirs at that edge. Until the lanes are
  // programmed again the registers hold their reset values, so e equals x.
  task automatic reset_traffic_lane(int k, int first);
    int n = first;
    int resets = reset_count;
    longint target = cycle + 1 + k;
    bit accepted;
    while (!traffic_stop) begin
      @(negedge clk);
      if (reset_count != resets) begin
        if (!rst_n) continue;
        resets = reset_count;
        target = (k == 1) ? ready_edge - 1 : ready_edge;
      end
      if (cycle + 1 < target) continue;
      if (lanes_default)
        drive_sample(k, in_mem[k*MAXN + n][31:0], n, CHECK_VALUE, in_mem[k*MAXN + n][31:0], accepted);
      else
        drive_sample(k, in_mem[k*MAXN + n][31:0], n, CHECK_VALUE, out_mem[k*MAXN + n][31:0], accepted);
      if (!accepted && cycle + 1 >= ready_edge) fail($sformatf("lane %0d traffic refused by the bench model", k));
      lane_progress[k] = n;
      n = (n + 1) % case_samples;
      if (!lanes_default && n == 0) fail("reset traffic ran past the end of the case");
      target = cycle + 1 + SPACING;
    end
  endtask

  task automatic start_reset_traffic(int first);
    traffic_stop = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lanes_busy++;
      fork
        automatic int lane = k;
        begin
          reset_traffic_lane(lane, first);
          lanes_busy--;
        end
      join_none
    end
  endtask

  // output monitor

  function automatic void drop_expected(int k);
    pending_t rest [$];
    for (int i = 1; i < expected_q[k].size(); i++) rest.push_back(expected_q[k][i]);
    expected_q[k] = rest;
  endfunction

  task automatic check_lane_output(int k);
    logic [31:0] got = {eq_i[16*k +: 16], eq_q[16*k +: 16]};
    pending_t entry;
    int latency;
    if (eq_valid[k]) begin
      if (!rst_n) fail($sformatf("lane %0d: eq_valid high during core reset", k));
      if (expected_q[k].size() == 0)
        fail($sformatf("lane %0d: output with no accepted sample after edge %0d", k, cycle));
      entry = expected_q[k][0];
      drop_expected(k);
      latency = int'(cycle - entry.edge_no);
      if (latency != LATENCY)
        fail($sformatf("lane %0d sample %0d: latency %0d cycles, specification %0d", k, entry.index, latency, LATENCY));
      latency_seen = latency;
      if ((entry.kind == CHECK_VALUE || entry.kind == CHECK_TENTATIVE) && got !== entry.value)
        fail($sformatf("lane %0d sample %0d: e %s, model %s", k, entry.index, hex32(got), hex32(entry.value)));
      if (entry.kind == CHECK_TENTATIVE) tentative_result[k] = TENT_ACCEPTED;
      if (entry.kind == CHECK_TENTATIVE || entry.kind == CHECK_MAYBE) last_accept[k] = entry.edge_no;
      if (outputs_seen[k] == 0) first_output[k] = cycle;
      last_output[k] = cycle;
      outputs_seen[k]++;
      held_output[k] = got;
      held_known[k] = 1'b1;
    end else begin
      if (held_known[k] && got !== held_output[k])
        fail($sformatf("lane %0d: eq_i/eq_q changed to %s without eq_valid", k, hex32(got)));
      if (expected_q[k].size() != 0 && cycle - expected_q[k][0].edge_no >= LATENCY) begin
        entry = expected_q[k][0];
        drop_expected(k);
        if (entry.kind == CHECK_TENTATIVE) tentative_result[k] = TENT_REFUSED;
        else if (entry.kind != CHECK_MAYBE) fail($sformatf("lane %0d sample %0d: no output %0d cycles after it was accepted", k, entry.index, LATENCY));
      end
    end
  endtask

  initial begin : output_monitor
    forever begin
      @(clk_sample);
      if (monitor_on)
        for (int k = 0; k < LANES; k++) check_lane_output(k);
    end
  end

  function automatic void clear_output_counts();
    for (int k = 0; k < LANES; k++) outputs_seen[k] = 0;
  endfunction

  // APB

  // one APB transfer, done stays 0 when preset_n drops it
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done);
    int waits = 0;
    rdata = '0;
    error = 1'b0;
    done = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom();
    @(posedge pclk);
    apb_setup_time = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      @(pclk_sample);
      if (!preset_n) break;
      if (apb_pready) begin
        if (waits == 0 && !apb_pslverr) fail($sformatf("APB %03h completed without a wait state", addr));
        rdata = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) fail($sformatf("APB %s of %03h hangs", access_name(write), addr));
    end
    if (done) begin
      @(posedge pclk);
      apb_done_time = $realtime;
      if (error && !write && rdata != 0) fail($sformatf("APB read of %03h with PSLVERR returned %s", addr, hex32(rdata)));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error, done;
    apb_transfer(1'b1, addr, data, rdata, error, done);
    if (!done || error) fail($sformatf("APB write %03h = %s failed", addr, hex32(data)));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit error, done;
    apb_transfer(1'b0, addr, '0, data, error, done);
    if (!done || error) fail($sformatf("APB read of %03h failed", addr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s (%03h): read %s, expected %s under mask %s", what, addr, hex32(data), hex32(value), hex32(mask)));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] addr);
    logic [31:0] rdata;
    bit error, done;
    apb_transfer(write, addr, 32'hFFFF_FFFF, rdata, error, done);
    if (!error) fail($sformatf("APB %s of unmapped %03h completed without PSLVERR", access_name(write), addr));
  endtask

  function automatic logic [11:0] lane_addr(int k, logic [7:0] offset);
    return 12'((k + 1) << 8) | 12'(offset);
  endfunction

  // register map

  function automatic logic [7:0] lane_reg_offset(int i);
    if (i < 7) return 8'(4 * i);
    if (i < 19) return 8'(8'h20 + 4 * (i - 7));
    return 8'(8'h50 + 4 * (i - 19));
  endfunction

  function automatic logic [31:0] lane_reg_reset(int i);
    case (lane_reg_offset(i))
      8'h08: return 32'd2725;
      8'h0C: return 32'h0000_0C0C;
      8'h10: return 32'h0000_0400;
      8'h14: return 32'h0000_0100;
      8'h18: return 32'd64;
      default: return 32'h0;
    endcase
  endfunction

  // writable bits, zero for read-only registers
  function automatic logic [31:0] lane_reg_mask(logic [7:0] offset);
    case (offset)
      8'h00: return 32'h0000_000F;
      8'h08: return 32'h0000_0FFF;
      8'h0C: return 32'h0000_0F0F;
      8'h10: return 32'h0001_FFFF;
      8'h14: return 32'h0000_FFFF;
      8'h18: return 32'h0000_00FF;
      8'h20, 8'h30, 8'h40: return 32'h00FF_FFFF;
      8'h24, 8'h34, 8'h44: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic string lane_reg_name(logic [7:0] offset);
    case (offset)
      8'h00: return "CTRL";
      8'h04: return "STATUS";
      8'h08: return "DELAY";
      8'h0C: return "STEP";
      8'h10: return "LOCK_THR";
      8'h14: return "LOCK_AMP";
      8'h18: return "LOCK_CNT";
      8'h50: return "W1";
      8'h54: return "W2";
      8'h58: return "FILL";
      default: begin
        if (offset[1:0] != 0 || offset < 8'h20 || offset > 8'h4C) return $sformatf("offset %02h", offset);
        case (offset[3:2])
          2'd0: return $sformatf("FREQ_%0d", (offset - 8'h20) >> 4);
          2'd1: return $sformatf("GAIN_%0d", (offset - 8'h20) >> 4);
          2'd2: return $sformatf("AMP_%0d", (offset - 8'h20) >> 4);
          default: return $sformatf("PERR_%0d", (offset - 8'h20) >> 4);
        endcase
      end
    endcase
  endfunction

  function automatic logic [31:0] clamp_delay(logic [31:0] data);
    logic [11:0] d = data[11:0];
    if (d < 12'd8) return 32'd8;
    if (d > 12'd4088) return 32'd4088;
    return 32'(d);
  endfunction

  function automatic logic [31:0] readback(logic [7:0] offset, logic [31:0] data);
    if (offset == OFF_DELAY) return clamp_delay(data);
    return data & lane_reg_mask(offset);
  endfunction

  task automatic check_reset_values();
    apb_expect(REG_ID, '1, ID_VALUE, "ID");
    apb_expect(REG_CONFIG, '1, CONFIG_VALUE, "CONFIG");
    apb_expect(REG_BIST, '1, 32'h0, "BIST");
    apb_expect(REG_SCRATCH, '1, 32'h0, "SCRATCH");
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < LANE_REGS; i++)
        apb_expect(lane_addr(k, lane_reg_offset(i)), '1, lane_reg_reset(i),
                   $sformatf("lane %0d %s reset value", k, lane_reg_name(lane_reg_offset(i))));
    note($sformatf("reset values of the shared slice and %0d lane slices", LANES));
  endtask

  task automatic check_config();
    logic [31:0] data;
    apb_read(REG_CONFIG, data);
    if (data != CONFIG_VALUE)
      fail($sformatf("CONFIG reports %0d lanes and %0d scan chains, bench built for %0d and %0d",
                     data[3:0], data[15:8], LANES, SCAN_CHAINS));
    note($sformatf("CONFIG lanes %0d, scan chains %0d", data[3:0], data[15:8]));
  endtask

  // TAP

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SEL_DR : RTI;
      SEL_DR: return tms ? SEL_IR : CAP_DR;
      CAP_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPD_DR : SHIFT_DR;
      UPD_DR: return tms ? SEL_DR : RTI;
      SEL_IR: return tms ? TLR : CAP_IR;
      CAP_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPD_IR : SHIFT_IR;
      default: return tms ? SEL_DR : RTI;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) tap_state <= TLR;
    else tap_state <= tap_next(tap_state, tap_tms);
  end

  // TDO is 0 outside the shift states, judged from the first edge after trst_n
  always @(posedge tck) if (trst_n) tdo_check_on <= 1'b1;

  initial begin : tdo_monitor
    forever begin
      @(tck_sample);
      if (tdo_check_on && trst_n && tap_state != SHIFT_IR && tap_state != SHIFT_DR && tap_tdo !== 1'b0)
        fail($sformatf("TDO is %b in TAP state %s", tap_tdo, tap_state.name()));
    end
  end

  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(tck_sample);
    tdo = tap_tdo;
    @(posedge tck);
  endtask

  task automatic tap_steps(logic [7:0] tms_bits, int count);
    logic tdo;
    for (int i = 0; i < count; i++) tap_step(tms_bits[i], 1'b0, tdo);
  endtask

  task automatic tap_idle();
    logic tdo;
    #1;
    if (tap_state == TLR) begin
      tap_step(1'b0, 1'b0, tdo);
      #1;
    end
    if (tap_state != RTI) fail($sformatf("bench: TAP scan starts in %s", tap_state.name()));
  endtask

  task automatic tap_reset();
    tap_steps(8'b0001_1111, 6);
    #1;
    if (tap_state != RTI) fail("bench: TAP not idle after TMS reset");
  endtask

  // instruction scan from Run-Test/Idle back to it, optionally through Pause-IR after bit pause_at
  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured, input int pause_at = -1);
    logic tdo;
    tap_idle();
    tap_steps(8'b0000_0011, 4);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3 || i == pause_at, code[i], tdo);
      captured[i] = tdo;
      if (i == pause_at && i != 3) tap_steps(8'b0000_0100, 4);
    end
    tap_steps(8'b0000_0001, 2);
  endtask

  task automatic tap_load(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== IR_CAPTURE) fail($sformatf("Capture-IR gave %b, expected %b", captured, IR_CAPTURE));
  endtask

  // data scan of count bits, LSB first
  // With park the TAP stays in Exit1-DR with TCK held, and Update-DR follows when the hold is released.
  task automatic tap_dr(int count, logic [63:0] din, output logic [63:0] dout,
                        input int pause_at = -1, input bit park = 1'b0);
    logic tdo;
    dout = '0;
    tap_idle();
    tap_steps(8'b0000_0001, 3);
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1 || i == pause_at, din[i], tdo);
      dout[i] = tdo;
      if (i == pause_at && i != count - 1) tap_steps(8'b0000_0100, 4);
    end
    if (park) begin
      @(negedge tck);
      tap_tms = 1'b1;
      tck_hold = 1'b1;
      return;
    end
    tap_steps(8'b0000_0001, 2);
  endtask

  task automatic tap_unpark();
    logic tdo;
    tck_hold = 1'b0;
    @(posedge tck);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // scans that leave Capture-IR and Capture-DR with TMS high, so that nothing is shifted
  task automatic tap_ir_empty();
    tap_idle();
    tap_steps(8'b0001_1011, 6);
  endtask

  task automatic tap_dr_empty();
    tap_idle();
    tap_steps(8'b0000_1101, 5);
  endtask

  task automatic check_idcode(string when, input int pause_at = -1);
    logic [63:0] dout;
    tap_dr(32, 64'h0, dout, pause_at);
    if (dout[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %s read %s", when, hex32(dout[31:0])));
  endtask

  // a one-bit register that captures 0 delays the pattern by one bit
  task automatic check_bypass(string what);
    logic [63:0] pattern = {$urandom(), $urandom()};
    logic [63:0] dout;
    tap_dr(25, pattern, dout);
    if (dout[0] !== 1'b0 || dout[24:1] !== pattern[23:0])
      fail($sformatf("%s: shifted %06h, read %07h, want one-bit delay after a captured 0", what, pattern[23:0], dout[24:0]));
  endtask

  task automatic mbist_read(output logic [STATUS_BITS-1:0] status);
    logic [63:0] dout;
    tap_load(IR_MBIST_STATUS);
    tap_dr(STATUS_BITS, 64'h0, dout);
    status = dout[STATUS_BITS-1:0];
  endtask

  // Register length: what is shifted in must come out after exactly STATUS_BITS bits, behind a
  // captured zero status
  task automatic check_mbist_length();
    logic [63:0] pattern = {$urandom(), $urandom()};
    logic [63:0] dout;
    tap_load(IR_MBIST_STATUS);
    tap_dr(STATUS_BITS + 24, pattern, dout);
    if (dout[STATUS_BITS-1:0] !== '0 || dout[STATUS_BITS +: 24] !== pattern[23:0])
      fail($sformatf("MBIST_STATUS: shifted %06h, read %011h, want %0d zeros and then the pattern",
                     pattern[23:0], dout[STATUS_BITS + 23:0], STATUS_BITS));
  endtask

  // captured_level -1 leaves the captured request level unchecked
  task automatic mbist_request(bit start, input bit park = 1'b0, input int captured_level = 0);
    logic [63:0] dout;
    tap_load(IR_MBIST_CTRL);
    tap_dr(1, 64'(start), dout, -1, park);
    if (captured_level >= 0 && dout[0] !== captured_level[0]) fail($sformatf("MBIST_CTRL captured request %b, expected %b", dout[0], captured_level));
  endtask

  task automatic mbist_wait_valid(output logic [STATUS_BITS-1:0] status);
    real limit = $realtime + 2.0 * BIST_CYCLES * clk_period + 20000.0;
    logic [63:0] dout;
    tap_load(IR_MBIST_STATUS);
    forever begin
      tap_dr(STATUS_BITS, 64'h0, dout);
      status = dout[STATUS_BITS-1:0];
      if (status[0]) break;
      if ($realtime > limit) fail($sformatf("MBIST_STATUS not VALID %0.0f ns after the start", $realtime - limit));
    end
  endtask

  task automatic check_bist_pass(string what);
    logic [STATUS_BITS-1:0] status;
    logic [31:0] bist;
    mbist_wait_valid(status);
    if (status[1] || status[2] || status[3] || status[STATUS_BITS-1:STATUS_FAIL_LSB] != 0)
      fail($sformatf("%s: MBIST_STATUS %05h, expected VALID alone", what, status));
    apb_read(REG_BIST, bist);
    if (bist !== BIST_DONE) fail($sformatf("%s: BIST register %s, expected DONE alone", what, hex32(bist)));
    note($sformatf("%s passed on %0d macros", what, MACROS));
  endtask

  task automatic expect_lanes_stopped(bit stopped, string what);
    for (int k = 0; k < LANES; k++)
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_STOPPED, stopped ? STATUS_STOPPED : 32'h0,
                 $sformatf("lane %0d STATUS.STOPPED %s", k, what));
  endtask

  // test cases

  task automatic load_case(string name);
    string dir = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (meta_mem[i]) meta_mem[i] = '1;
    foreach (in_mem[i]) in_mem[i] = '1;
    foreach (out_mem[i]) out_mem[i] = '1;
    foreach (regs_mem[i]) regs_mem[i] = '1;
    foreach (final_mem[i]) final_mem[i] = '1;
    $readmemh({dir, "meta.hex"}, meta_mem);
    if (meta_mem[0][35] || meta_mem[2 + LANES][35]) fail($sformatf("case %s: meta.hex missing or short", name));
    case_samples = int'(meta_mem[0][31:0]);
    case_event = int'(meta_mem[1][31:0]);
    case_event_at = int'(meta_mem[2][31:0]);
    if (case_samples < 1 || case_samples > MAXN) fail($sformatf("case %s: %0d samples", name, case_samples));
    for (int k = 0; k < LANES; k++) begin
      $readmemh($sformatf("%sin_lane%0d.hex", dir, k), in_mem, k * MAXN);
      $readmemh($sformatf("%sout_lane%0d.hex", dir, k), out_mem, k * MAXN);
      $readmemh($sformatf("%sregs_lane%0d.hex", dir, k), regs_mem, k * MAXR);
      $readmemh($sformatf("%sfinal_lane%0d.hex", dir, k), final_mem, k * MAXR);
      if (in_mem[k*MAXN + case_samples - 1][35] || out_mem[k*MAXN + case_samples - 1][35])
        fail($sformatf("case %s lane %0d: fewer than %0d samples", name, k, case_samples));
      regs_count[k] = 0;
      while (regs_count[k] < MAXR && !regs_mem[k*MAXR + regs_count[k]][47]) regs_count[k]++;
      final_count[k] = 0;
      while (final_count[k] < MAXR && !final_mem[k*MAXR + final_count[k]][47]) final_count[k]++;
      if (final_count[k] == 0) fail($sformatf("case %s lane %0d: no final register values", name, k));
    end
    note($sformatf("case %s loaded, %0d samples, event %0d before sample %0d", name, case_samples, case_event, case_event_at));
  endtask

  task automatic program_case();
    logic [47:0] entry;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < regs_count[k]; i++) begin
        entry = regs_mem[k*MAXR + i];
        apb_write(entry[43:32], entry[31:0]);
      end
    lanes_default = 1'b0;
  endtask

  // the programmed values of the read-write lane registers
  task automatic check_programmed(string when);
    logic [47:0] entry;
    logic [7:0] offset;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < regs_count[k]; i++) begin
        entry = regs_mem[k*MAXR + i];
        offset = entry[39:32];
        if (entry[43:40] != 0 && lane_reg_mask(offset) != 0)
          apb_expect(entry[43:32], '1, readback(offset, entry[31:0]),
                     $sformatf("lane %0d %s %s", k, lane_reg_name(offset), when));
      end
  endtask

  task automatic check_final();
    logic [47:0] entry;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < final_count[k]; i++) begin
        entry = final_mem[k*MAXR + i];
        apb_expect(entry[43:32], '1, entry[31:0],
                   $sformatf("case %s lane %0d final %s", case_name, k, lane_reg_name(entry[39:32])));
      end
    note($sformatf("case %s final registers match the model", case_name));
  endtask

  // last value the case writes to a lane register, else its reset value
  function automatic logic [31:0] programmed_value(int k, logic [7:0] offset, logic [31:0] otherwise);
    logic [47:0] entry;
    logic [31:0] value = otherwise;
    for (int i = 0; i < regs_count[k]; i++) begin
      entry = regs_mem[k*MAXR + i];
      if (entry[43:32] == lane_addr(k, offset)) value = entry[31:0];
    end
    return value;
  endfunction

  function automatic int programmed_delay(int k);
    logic [47:0] entry;
    int d = 2725;
    for (int i = 0; i < regs_count[k]; i++) begin
      entry = regs_mem[k*MAXR + i];
      if (entry[43:32] == lane_addr(k, OFF_DELAY)) d = int'(clamp_delay(entry[31:0]));
    end
    return d;
  endfunction

  task automatic report_latency();
    if (latency_seen >= 0) $display("FIGURE latency_cycles %0d", latency_seen);
  endtask

  // runs

  task automatic test_workload();
    real mean = 0.0;
    load_case("nominal");
    program_case();
    idle_noise = 1'b0;
    clear_output_counts();
    run_case(0, case_samples - 1, GAP_FIXED, 4);
    for (int k = 0; k < LANES; k++) begin
      if (outputs_seen[k] != case_samples) fail($sformatf("lane %0d: %0d outputs", k, outputs_seen[k]));
      mean += real'(last_output[k] - first_output[k]) / real'(outputs_seen[k] - 1);
    end
    $display("FIGURE cycles_per_sample %0.3f", mean / LANES);
    check_final();

    // LOCK_CNT = 0 clears LOCK on locked trackers
    for (int k = 0; k < LANES; k++) begin
      apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h0);
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK, 32'h0, $sformatf("lane %0d LOCK with LOCK_CNT 0", k));
      apb_write(lane_addr(k, OFF_LOCK_CNT), programmed_value(k, OFF_LOCK_CNT, 32'd64));
    end
    check_final();
    note("LOCK reads 0 on every tracker while LOCK_CNT is 0 and returns with the programmed LOCK_CNT");
  endtask

  task automatic test_spacing();
    load_case("nominal");
    program_case();
    run_case(0, 1499, GAP_MIXED, 0);

    // LOCK_AMP above every amplitude drops LOCK in the next frame, and the outputs do not change
    for (int k = 0; k < LANES; k++) begin
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK, STATUS_LOCK, $sformatf("lane %0d LOCK after sample 1499", k));
      apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h0000_FFFF);
    end
    run_case(1500, 1509, GAP_FIXED, 0);
    for (int k = 0; k < LANES; k++) begin
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK, 32'h0, $sformatf("lane %0d LOCK with LOCK_AMP FFFF", k));
      apb_write(lane_addr(k, OFF_LOCK_AMP), programmed_value(k, OFF_LOCK_AMP, 32'h0000_0100));
    end
    note("LOCK drops in the frame after LOCK_AMP is raised above the amplitudes");
  endtask

  // Traffic with reset registers, where e equals x, and then rst_n, so that the empty line delays hold stale words.
  // Line delay 2 is written with zeros until line delay 1 holds a samples, hence the length.
  task automatic fill_line_delays();
    bit accepted;
    int m;
    for (int n = 0; n < FILL; n++)
      for (int k = 0; k < LANES; k++) begin
        m = k*MAXN + n % case_samples;
        send_sample(k, in_mem[m][31:0], n, SPACING, CHECK_VALUE, in_mem[m][31:0], accepted);
      end
    drain_outputs();
    core_reset_pulse(40.0);
    #(APB_READY_NS);
    note("line delays filled with stale words before rst_n");
  endtask

  task automatic test_delay(string name);
    load_case(name);
    fill_line_delays();
    program_case();
    for (int k = 0; k < LANES; k++)
      note($sformatf("lane %0d line delay D %0d, b %0d", k, programmed_delay(k), programmed_delay(k) % 4));
    run_case(0, case_samples - 1, GAP_FIXED, 1);
    check_final();
  endtask

  task automatic test_dchange();
    logic [31:0] d;
    load_case("dchange");
    if (case_event != 1) fail("case dchange has no delay event");
    program_case();
    run_case(0, case_event_at - 1, GAP_FIXED, 2);
    repeat (20) @(negedge clk);
    for (int k = 0; k < LANES; k++) begin
      d = meta_mem[3 + k][31:0];
      apb_write(lane_addr(k, OFF_DELAY), d);
      apb_expect(lane_addr(k, OFF_DELAY), '1, clamp_delay(d), $sformatf("lane %0d new DELAY", k));
      note($sformatf("lane %0d DELAY %0d before sample %0d", k, d, case_event_at));
    end
    run_case(case_event_at, case_samples - 1, GAP_FIXED, 2);
    check_final();
  endtask

  // BIST case on one lane, with sample K offered every 11 cycles until the lane takes it
  task automatic bist_lane(int k, int last);
    bit accepted;
    int refusals = 0;
    int event_at = case_event_at;
    for (int n = 0; n < event_at; n++) begin
      send_sample(k, in_mem[k*MAXN + n][31:0], n, (n == 0) ? 1 : SPACING, CHECK_VALUE, out_mem[k*MAXN + n][31:0], accepted);
      lane_progress[k] = n;
    end
    do begin
      send_sample(k, in_mem[k*MAXN + event_at][31:0], event_at, SPACING, CHECK_TENTATIVE,
                  out_mem[k*MAXN + event_at][31:0], accepted);
      while (tentative_result[k] == TENT_WAIT) @(negedge clk);
      if (tentative_result[k] == TENT_REFUSED) refusals++;
      if (refusals > 3 * BIST_CYCLES / SPACING) fail($sformatf("lane %0d never resumed after BIST", k));
    end while (tentative_result[k] == TENT_REFUSED);
    if (refusals == 0) fail($sformatf("lane %0d accepted sample %0d before the BIST stop reached it", k, event_at));
    note($sformatf("lane %0d refused sample %0d %0d times while stopped", k, event_at, refusals));
    lane_progress[k] = event_at;
    for (int n = event_at + 1; n <= last; n++) begin
      send_sample(k, in_mem[k*MAXN + n][31:0], n, SPACING, CHECK_VALUE, out_mem[k*MAXN + n][31:0], accepted);
      lane_progress[k] = n;
    end
  endtask

  task automatic test_bist();
    logic [STATUS_BITS-1:0] status;
    bit accepted;
    load_case("bist");
    if (case_event != 2 || case_event_at < 1) fail("case bist has no BIST event");
    program_case();

    // first run in mid-traffic
    mbist_request(1'b1, 1'b1);
    for (int k = 0; k < LANES; k++) lane_progress[k] = -1;
    for (int k = 0; k < LANES; k++) begin
      lanes_busy++;
      fork
        automatic int lane = k;
        begin
          bist_lane(lane, case_samples - 1);
          lanes_busy--;
        end
      join_none
    end
    // sample K-1 is driven half a cycle before the edge where this loop ends
    for (int k = 0; k < LANES; k++)
      while (lane_progress[k] != case_event_at - 1) @(posedge clk);
    #0.5;
    tap_unpark();
    repeat (200) @(negedge clk);
    apb_expect(REG_BIST, BIST_BUSY, BIST_BUSY, "BIST.BUSY during the run");
    expect_lanes_stopped(1'b1, "during BIST");
    drain_outputs();
    note($sformatf("case bist: %0d samples match the model around a BIST", case_samples));
    for (int k = 0; k < LANES; k++)
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_OVERRUN | STATUS_STOPPED, 32'h0, $sformatf("lane %0d STATUS after BIST", k));
    check_final();
    check_bist_pass("BIST in mid-traffic");

    // second run, stopped by trst_n
    mbist_request(1'b1);
    repeat (300) @(negedge clk);
    expect_lanes_stopped(1'b1, "during the second BIST");
    trst_pulse();
    repeat (100) @(negedge clk);
    expect_lanes_stopped(1'b0, "after trst_n");
    apb_expect(REG_BIST, BIST_BUSY | BIST_DONE | BIST_ABORTED, BIST_ABORTED, "BIST register after trst_n");
    for (int n = 0; n < 20; n++)
      for (int k = 0; k < LANES; k++)
        send_sample(k, in_mem[k*MAXN + n][31:0], n, SPACING, CHECK_ANY, '0, accepted);
    drain_outputs();
    repeat (BIST_CYCLES) @(negedge clk);
    mbist_read(status);
    if (status[0] || status[1]) fail($sformatf("MBIST_STATUS %05h after trst_n stopped the run", status));
    note("trst_n stopped the BIST, lanes resumed, no result");

    // rst_n alone starts nothing
    core_reset_pulse(50.0);
    #(APB_READY_NS);
    load_case("nominal");
    program_case();
    start_case_lanes(0, PREFIX - 1, GAP_FIXED, 0);
    repeat (4) begin
      repeat (200) @(negedge clk);
      expect_lanes_stopped(1'b0, "after rst_n");
      apb_expect(REG_BIST, BIST_BUSY, 32'h0, "BIST.BUSY after rst_n");
    end
    drain_outputs();
    note($sformatf("no BIST after rst_n, nominal samples 0..%0d match", PREFIX - 1));
  endtask

  // rst_n during a pending access
  // Long pulses start 3 ns after a pclk edge. The 10 ns pulse ends 0.3 ns before a clk edge and must not start
  // in the last 5.5 ns before a pclk edge, because the bench has already sampled pready there.
  task automatic core_reset_trial(bit write, int delay, bit short_pulse, logic [11:0] target, logic [31:0] value,
                                  logic [31:0] held_value);
    logic [31:0] rdata;
    bit error, done;
    real start, phase;
    logic [31:0] scratch = '0;
    bit trial_error;
    string outcome;
    fork
      apb_transfer(write, target, value, rdata, error, done);
      begin
        @(negedge pclk);
        @(posedge pclk);
        repeat (delay) @(posedge pclk);
        if (short_pulse) begin
          @(posedge clk);
          start = clk_rise_time + 2.0 * clk_measured - 10.3;
          forever begin
            phase = start - PCLK_PHASE - 20.0 * $floor((start - PCLK_PHASE) / 20.0);
            if (phase > 0.5 && phase < 14.5) break;
            start += clk_measured;
          end
          #(start - $realtime);
          core_reset_assert();
          #10.0;
          core_reset_release();
        end else begin
          #3.0;
          core_reset_assert();
          #60.0;
          @(negedge clk);
          core_reset_release();
        end
      end
    join
    if (!done) fail("APB access lost at rst_n");
    trial_error = error;
    if (apb_done_time > core_reset_time && !error)
      fail($sformatf("APB %s of %03h pending at rst_n completed without PSLVERR (setup %0.1f ns, rst_n low %0.1f ns, completion %0.1f ns)",
                     access_name(write), target, apb_setup_time, core_reset_time, apb_done_time));
    if (!write && !error && rdata !== held_value)
      fail($sformatf("APB read of %03h completed before rst_n with %s, held %s", target, hex32(rdata), hex32(held_value)));

    // accesses from the first pclk cycle after release
    for (int i = 0; i < 8; i++) begin
      logic [31:0] data;
      logic [11:0] addr;
      logic [31:0] want;
      bit wr;
      data = 32'hC0DE_0000 | 32'(reset_count << 8) | 32'(i);
      case (i % 4)
        0: begin addr = REG_SCRATCH; wr = 1'b0; want = scratch; end
        1: begin addr = REG_SCRATCH; wr = 1'b1; want = data; end
        2: begin addr = target; wr = 1'b0; want = write ? 32'h0 : 32'd2725; end
        default: begin addr = REG_ID; wr = 1'b0; want = ID_VALUE; end
      endcase
      apb_transfer(wr, addr, data, rdata, error, done);
      if (error) begin
        if (apb_setup_time > core_release_time + APB_READY_NS)
          fail($sformatf("APB access to %03h %0.1f ns after rst_n release got PSLVERR", addr, apb_setup_time - core_release_time));
      end else if (wr) scratch = data;
      else if (rdata !== want)
        fail($sformatf("APB read of %03h after rst_n gave %s, expected %s", addr, hex32(rdata), hex32(want)));
    end
    outcome = trial_error ? "PSLVERR" : "completed before the reset";
    note($sformatf("%0s during %s +%0d pclk: %0s, later accesses served with their own data",
                   short_pulse ? "10 ns rst_n pulse" : "rst_n", access_name(write), delay, outcome));
  endtask

  task automatic test_reset_core();
    logic [31:0] rdata;
    bit error, done;
    load_case("nominal");
    program_case();
    start_reset_traffic(0);

    // fill both line delays first, so that reads after each reset would meet stale words
    repeat (FILL * SPACING) @(negedge clk);

    // the first trial only reads, since a write could land before the reset and change the model's outputs
    core_reset_trial(1'b0, 1, 1'b0, lane_addr(1, OFF_DELAY), '0, 32'(programmed_delay(1)));

    // writes to lane registers, reads of lane 1 DELAY at 1234
    for (int delay = 1; delay <= 5; delay++)
      core_reset_trial(1'b1, delay, 1'b0, lane_addr(delay % LANES, OFF_FREQ0 + 8'(16 * (delay % TRACKERS))), 32'h00AB_CDEF, '0);
    for (int delay = 2; delay <= 5; delay += 2) begin
      apb_write(lane_addr(1, OFF_DELAY), 32'd1234);
      core_reset_trial(1'b0, delay, 1'b0, lane_addr(1, OFF_DELAY), '0, 32'd1234);
    end
    core_reset_trial(1'b1, 1, 1'b1, lane_addr(LANES - 1, OFF_GAIN0), 32'h1234_5678, '0);
    apb_write(lane_addr(1, OFF_DELAY), 32'd1234);
    core_reset_trial(1'b0, 2, 1'b1, lane_addr(1, OFF_DELAY), '0, 32'd1234);
    core_reset_trial(1'b1, 3, 1'b1, lane_addr(0, OFF_GAIN0), 32'h7654_3210, '0);
    traffic_stop = 1'b1;
    drain_outputs();

    // a new access while rst_n is low
    @(posedge pclk);
    #3.0;
    core_reset_assert();
    apb_transfer(1'b1, REG_SCRATCH, 32'h5A5A_5A5A, rdata, error, done);
    if (!error) fail("APB write during rst_n completed without PSLVERR");
    @(negedge clk);
    core_reset_release();
    #(APB_READY_NS);
    apb_expect(REG_SCRATCH, '1, 32'h0, "SCRATCH after a write during rst_n");
    note("APB write during rst_n ended with PSLVERR and no effect");

    program_case();
    run_case(0, PREFIX - 1, GAP_FIXED, 1);
  endtask

  // preset_n during a pending access, then an access in the first pclk cycle after release
  task automatic apb_reset_trial(bit write, int delay);
    logic [31:0] rdata;
    bit error, done;
    logic [31:0] first = 32'h5C00_0000 | 32'(delay << 8) | 32'(write);
    logic [31:0] second = ~first;
    logic [11:0] target = write ? REG_SCRATCH : lane_addr(1, OFF_DELAY);
    apb_write(REG_SCRATCH, second);
    fork
      apb_transfer(write, target, first, rdata, error, done);
      begin
        @(negedge pclk);
        @(posedge pclk);
        repeat (delay) @(posedge pclk);
        #3.0;
        preset_n = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        #40.0;
        @(posedge pclk);
        #5.0;
        preset_n = 1'b1;
      end
    join
    if (done && error) fail($sformatf("APB access to %03h before preset_n completed with PSLVERR", target));
    if (write) begin
      apb_write(REG_SCRATCH, second ^ 32'h0000_FFFF);
      apb_expect(REG_SCRATCH, '1, second ^ 32'h0000_FFFF, "SCRATCH written in the first pclk cycle after preset_n");
    end else
      apb_expect(REG_SCRATCH, '1, second, "SCRATCH read in the first pclk cycle after preset_n");
    note($sformatf("preset_n during pending %s (+%0d pclk), next access served with its own data",
                   access_name(write), delay));
  endtask

  task automatic test_reset_apb();
    load_case("nominal");
    program_case();
    start_case_lanes(0, 1199, GAP_FIXED, 3);
    repeat (50 * SPACING) @(negedge clk);
    for (int delay = 1; delay <= 5; delay++) begin
      apb_reset_trial(1'b1, delay);
      apb_reset_trial(1'b0, delay);
    end
    check_programmed("after preset_n");
    note("core registers kept through preset_n");
    drain_outputs();
    note("case nominal samples 0..1199 match the model through preset_n");
  endtask

  task automatic test_tap();
    logic [3:0] captured;
    logic [STATUS_BITS-1:0] status;
    load_case("nominal");
    program_case();
    start_case_lanes(0, 899, GAP_FIXED, 5);

    check_idcode("after trst_n");
    note("IDCODE after reset");
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS) continue;
      tap_load(4'(code));
      check_bypass($sformatf("instruction %b", 4'(code)));
    end
    note("BYPASS, EXTEST, SAMPLE/PRELOAD and undefined codes give a one-bit bypass, Capture-IR 0101");
    tap_ir(IR_IDCODE, captured, 1);
    if (captured !== IR_CAPTURE) fail("Capture-IR with Pause-IR");
    check_idcode("through Pause-DR", 13);
    note("IDCODE instruction, scans through Pause-IR and Pause-DR");
    tap_load(IR_BYPASS);
    tap_reset();
    check_idcode("after a TMS reset");
    note("TMS reset selects IDCODE");
    tap_dr_empty();
    check_idcode("after an empty data scan");
    tap_ir_empty();
    check_bypass("instruction 0101 from an empty instruction scan");
    note("empty scans: IDCODE kept through Capture-DR and Update-DR, Capture-IR 0101 loaded by Update-IR");
    tap_load(IR_BYPASS);
    trst_pulse();
    check_idcode("after trst_n");
    trst_pulse();
    @(posedge tck);
    tap_load(IR_BYPASS);
    check_bypass("instruction scan from the first TCK after trst_n");
    note("trst_n selects IDCODE, the TAP follows TMS from the first TCK after release");
    mbist_read(status);
    if (status[1]) fail("MBIST_STATUS shows a request after trst_n");
    check_mbist_length();
    note($sformatf("MBIST_STATUS is %0d bits long, fail bits %0d to %0d", STATUS_BITS, STATUS_FAIL_LSB, STATUS_FAIL_LSB + MACROS - 1));
    trst_pulse();
    drain_outputs();
    check_programmed("after trst_n");
    note("case nominal samples 0..899 match the model with TAP activity and trst_n");
  endtask

  // Lane 1 overruns in two windows and the other lanes in one window between them, so that every
  // lane's flag is set and cleared while the others read 0.
  function automatic bit overrun_window(int k, int n);
    if (k == 1 % LANES) return (n >= 100 && n < 200) || (n >= 400 && n < 500);
    return n >= 250 && n < 320;
  endfunction

  task automatic overrun_lane(int k, int last);
    bit accepted;
    int extra = 0;
    for (int n = 0; n <= last; n++) begin
      send_sample(k, in_mem[k*MAXN + n][31:0], n, (n == 0) ? 1 : SPACING - extra, CHECK_VALUE,
                  out_mem[k*MAXN + n][31:0], accepted);
      if (!accepted) fail("bench: overrun lane schedule");
      lane_progress[k] = n;
      extra = 0;
      if (overrun_window(k, n)) begin
        extra = 3 + (n * 5) % 8;
        send_sample(k, $urandom(), -1, extra, CHECK_VALUE, '0, accepted);
        if (accepted) fail("bench: extra sample taken as accepted");
      end
    end
  endtask

  task automatic test_overrun();
    int lane = 1 % LANES;
    load_case("nominal");
    program_case();
    for (int k = 0; k < LANES; k++) lane_progress[k] = -1;
    for (int k = 0; k < LANES; k++) begin
      lanes_busy++;
      fork
        automatic int kk = k;
        begin
          overrun_lane(kk, 599);
          lanes_busy--;
        end
      join_none
    end
    while (lane_progress[lane] < 20) @(negedge clk);
    for (int k = 0; k < LANES; k++)
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_OVERRUN, 32'h0, $sformatf("lane %0d OVERRUN before extra samples", k));
    while (lane_progress[lane] < 110) @(negedge clk);
    apb_expect(lane_addr(lane, OFF_STATUS), STATUS_OVERRUN, STATUS_OVERRUN, "OVERRUN after extra samples");
    for (int k = 0; k < LANES; k++)
      if (k != lane) apb_expect(lane_addr(k, OFF_STATUS), STATUS_OVERRUN, 32'h0, $sformatf("lane %0d OVERRUN beside lane %0d", k, lane));
    while (lane_progress[lane] < 210) @(negedge clk);
    apb_write(lane_addr(lane, OFF_STATUS), ~STATUS_OVERRUN);
    apb_expect(lane_addr(lane, OFF_STATUS), STATUS_OVERRUN, STATUS_OVERRUN, "OVERRUN after writing 0 to it");
    apb_write(lane_addr(lane, OFF_STATUS), STATUS_OVERRUN);
    apb_expect(lane_addr(lane, OFF_STATUS), STATUS_OVERRUN, 32'h0, "OVERRUN after write-one-to-clear");
    for (int k = 0; k < LANES; k++)
      if (k != lane) begin
        apb_expect(lane_addr(k, OFF_STATUS), STATUS_OVERRUN, 32'h0, $sformatf("lane %0d OVERRUN", k));
        if (lane_progress[k] >= 250) fail($sformatf("bench: lane %0d reached its overrun window before the check", k));
      end
    note($sformatf("lane %0d OVERRUN set by extra samples, kept by a 0 write, cleared by a 1 write", lane));

    // the other lanes, once their window has passed and before lane 1 overruns again
    for (int k = 0; k < LANES; k++)
      if (k != lane) while (lane_progress[k] < 330) @(negedge clk);
    apb_expect(lane_addr(lane, OFF_STATUS), STATUS_OVERRUN, 32'h0, $sformatf("lane %0d OVERRUN beside the other lanes", lane));
    for (int k = 0; k < LANES; k++) begin
      if (k == lane) continue;
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_OVERRUN, STATUS_OVERRUN, $sformatf("lane %0d OVERRUN after extra samples", k));
      apb_write(lane_addr(k, OFF_STATUS), ~STATUS_OVERRUN);
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_OVERRUN, STATUS_OVERRUN, $sformatf("lane %0d OVERRUN after writing 0 to it", k));
      apb_write(lane_addr(k, OFF_STATUS), STATUS_OVERRUN);
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_OVERRUN, 32'h0, $sformatf("lane %0d OVERRUN after write-one-to-clear", k));
    end
    if (lane_progress[lane] >= 400) fail("bench: lane 1 reached its second overrun window before the other lanes were checked");
    note("the other lanes' OVERRUN set, kept and cleared the same way");
    drain_outputs();
    apb_expect(lane_addr(lane, OFF_STATUS), STATUS_OVERRUN, STATUS_OVERRUN, "OVERRUN at the end");
    apb_write(lane_addr(lane, OFF_STATUS), STATUS_OVERRUN);
    for (int k = 0; k < LANES; k++)
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_OVERRUN, 32'h0, $sformatf("lane %0d OVERRUN after clearing", k));
    note("case nominal samples 0..599 match with extra samples on every lane, none output");
  endtask

  function automatic logic [31:0] rw_pattern(int k, int i, int round);
    logic [31:0] value = 32'hFFFF_FFFF ^ (32'(k) << 28) ^ (32'(i) << 4) ^ 32'(k);
    return round[0] ? ~value : value;
  endfunction

  task automatic check_lane_registers(int round, string when);
    logic [7:0] offset;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < LANE_REGS; i++) begin
        offset = lane_reg_offset(i);
        apb_expect(lane_addr(k, offset), '1,
                   lane_reg_mask(offset) != 0 ? readback(offset, rw_pattern(k, i, round)) : lane_reg_reset(i),
                   $sformatf("lane %0d %s %s", k, lane_reg_name(offset), when));
      end
  endtask

  // Comb sign step at the rail
  // With DELAY = 8 (a = 2, b = 0), y_1[2] = r[0] = (-32768, -32768) meets e[2] = (-1000, -1000), so
  // h_1[2] = (65536, 0) and w_1[4] = (4096, 0) at MU_W = 12: W1 reads 0x0000_0010. A sign step
  // that wraps at 17 bits gives 0x0000_FFF0.
  task automatic comb_rail_check();
    logic [31:0] rail [3] = '{32'h8000_8000, 32'hFC18_FC18, 32'hFC18_FC18};
    bit accepted;
    for (int k = 0; k < LANES; k++) begin
      apb_write(lane_addr(k, OFF_DELAY), 32'd8);
      apb_write(lane_addr(k, OFF_STEP), 32'h0000_0C0C);
      apb_write(lane_addr(k, 8'h00), 32'h0000_0008);
    end
    for (int n = 0; n < 3; n++)
      for (int k = 0; k < LANES; k++) send_sample(k, rail[n], n, SPACING, CHECK_ANY, '0, accepted);
    drain_outputs();
    for (int k = 0; k < LANES; k++) begin
      apb_expect(lane_addr(k, 8'h50), '1, 32'h0000_0010, $sformatf("lane %0d W1 after a tap at the rail", k));
      apb_expect(lane_addr(k, 8'h54), '1, 32'h0000_0000, $sformatf("lane %0d W2 after a tap at the rail", k));
    end
    note("the comb's sign step from a tap at (-32768, -32768) reaches +65536 on every lane");
    core_reset_pulse(40.0);
    #(APB_READY_NS);
  endtask

  task automatic test_regs();
    logic [31:0] clamp_in [9] = '{32'd0, 32'd7, 32'd8, 32'd2725, 32'd4088, 32'd4089, 32'd4095, 32'hFFFF_F005, 32'hFFFF_FFFF};
    logic [11:0] unmapped [$] = '{12'h010, 12'h014, 12'h0FC, 12'h800};
    comb_rail_check();
    check_reset_values();

    // read-write and read-only behaviour, distinct per lane
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < LANES; k++)
        for (int i = 0; i < LANE_REGS; i++)
          apb_write(lane_addr(k, lane_reg_offset(i)),
                    lane_reg_mask(lane_reg_offset(i)) != 0 ? rw_pattern(k, i, round) : 32'hFFFF_FFFF);
      apb_write(REG_ID, 32'h0);
      apb_write(REG_CONFIG, 32'hFFFF_FFFF);
      apb_write(REG_BIST, 32'hFFFF_FFFF);
      apb_write(REG_SCRATCH, rw_pattern(7, 7, round));
      check_lane_registers(round, "read back");
      apb_expect(REG_ID, '1, ID_VALUE, "ID after a write");
      apb_expect(REG_CONFIG, '1, CONFIG_VALUE, "CONFIG after a write");
      apb_expect(REG_BIST, '1, 32'h0, "BIST after a write");
      apb_expect(REG_SCRATCH, '1, rw_pattern(7, 7, round), "SCRATCH");
    end
    note("read-write fields hold both values per lane, unlisted bits read 0, read-only registers ignore writes");

    foreach (clamp_in[i]) begin
      apb_write(lane_addr(i % LANES, OFF_DELAY), clamp_in[i]);
      apb_expect(lane_addr(i % LANES, OFF_DELAY), '1, clamp_delay(clamp_in[i]), $sformatf("DELAY written %0d", clamp_in[i]));
    end
    for (int k = 0; k < LANES; k++) apb_write(lane_addr(k, OFF_DELAY), rw_pattern(k, 2, 1));
    note("DELAY clamps to 8..4088");

    // address bits 1:0 are ignored
    apb_expect(12'h003, '1, ID_VALUE, "ID at byte address 003");
    apb_write(lane_addr(1, OFF_STEP) | 12'h2, 32'h0000_0305);
    apb_expect(lane_addr(1, OFF_STEP), '1, 32'h0000_0305, "STEP written at byte address +2");
    apb_write(lane_addr(1, OFF_STEP), rw_pattern(1, 3, 1));

    // unmapped offsets and slices
    for (int k = 0; k < LANES; k++) begin
      unmapped.push_back(lane_addr(k, 8'h1C));
      unmapped.push_back(lane_addr(k, 8'h5C));
      unmapped.push_back(lane_addr(k, 8'hFC));
    end
    for (int off = 0; off < 12'h100; off += 12'h24) unmapped.push_back(lane_addr(LANES, 8'(off)));
    for (int slice = LANES + 2; slice < 16; slice++) unmapped.push_back(12'(slice << 8) | 12'h008);
    foreach (unmapped[i]) begin
      apb_expect_error(1'b1, unmapped[i]);
      apb_expect_error(1'b0, unmapped[i]);
    end
    check_lane_registers(1, "after unmapped writes");
    apb_expect(REG_SCRATCH, '1, rw_pattern(7, 7, 1), "SCRATCH after unmapped writes");
    note($sformatf("%0d unmapped addresses, lane slice %0d among them, give PSLVERR, read 0, no effect", unmapped.size(), LANES));

    core_reset_pulse(40.0);
    #(APB_READY_NS);
    check_reset_values();

    // no lock without carriers
    load_case("nocarrier");
    program_case();
    for (int k = 0; k < LANES; k++)
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK, 32'h0, $sformatf("lane %0d LOCK before samples", k));
    run_case(0, case_samples - 1, GAP_FIXED, 2);
    for (int k = 0; k < LANES; k++)
      apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK, 32'h0, $sformatf("lane %0d LOCK without carriers", k));
    note("no tracker locks without carriers");
    check_final();

    // saturating error, products and amplitudes, from reset
    core_reset_pulse(40.0);
    #(APB_READY_NS);
    load_case("saturate");
    program_case();
    run_case(0, case_samples - 1, GAP_FIXED, 3);
    check_final();
  endtask

  // From shortly after the start until each lane has taken one, every lane is offered a sample at every
  // edge. The lanes are idle at the start and go through the same handover and march, so all of them
  // must take their first sample at the same edge. The offers that follow it set OVERRUN, which is cleared.
  task automatic bist_resume_check(string what);
    bit accepted;
    bit waiting;
    longint start;
    clear_output_counts();
    mbist_request(1'b1);
    start = cycle;
    repeat (30) @(negedge clk);
    expect_lanes_stopped(1'b1, what);
    do begin
      @(negedge clk);
      waiting = 1'b0;
      for (int k = 0; k < LANES; k++)
        if (outputs_seen[k] == 0) begin
          waiting = 1'b1;
          drive_sample(k, $urandom(), -1, CHECK_MAYBE, '0, accepted);
        end
      if (cycle - start > 3 * BIST_CYCLES) fail($sformatf("%s: lanes not running %0d cycles after the start", what, cycle - start));
    end while (waiting);
    for (int k = 1; k < LANES; k++)
      if (first_output[k] != first_output[0])
        fail($sformatf("%s: lane %0d took its first sample %0d cycles after lane 0", what, k, first_output[k] - first_output[0]));
    if (first_output[0] - start < 10 * 512) fail($sformatf("%s: lanes took a sample %0d cycles after the start", what, first_output[0] - start));
    repeat (LATENCY + 3) @(negedge clk);
    for (int k = 0; k < LANES; k++) apb_write(lane_addr(k, OFF_STATUS), STATUS_OVERRUN);
    check_bist_pass(what);
    note($sformatf("%s: all lanes took their first sample %0d cycles after the request", what, first_output[0] - 4 - start));
  endtask

  task automatic test_bist_status();
    logic [STATUS_BITS-1:0] status;
    real limit;

    // a plain run
    mbist_request(1'b1);
    repeat (200) @(negedge clk);
    apb_expect(REG_BIST, BIST_BUSY, BIST_BUSY, "BIST.BUSY during the run");
    expect_lanes_stopped(1'b1, "during BIST");
    check_bist_pass("first BIST");
    expect_lanes_stopped(1'b0, "after BIST");

    // second run, stopped by START = 0 while the march writes ones
    // The stop lands about 1000 cycles into the march, inside the 1024 operations of up(r0, w1),
    // so the third run shows whether its element 0 writes zeros again.
    mbist_request(1'b1);
    repeat (STOP_CYCLES) @(negedge clk);
    mbist_request(1'b0, 1'b0, 1);
    repeat (100) @(negedge clk);
    expect_lanes_stopped(1'b0, "after START = 0");
    apb_expect(REG_BIST, '1, BIST_ABORTED, "BIST register after the stopped run");
    mbist_read(status);
    if (status[0] || status[1]) fail($sformatf("MBIST_STATUS %05h after START = 0 stopped the run", status));
    note("START = 0 stopped the second BIST in the march, ABORTED without fail bits, no result");

    // TCK held through the third run
    mbist_request(1'b1);
    mbist_read(status);
    if (status[0] || !status[1]) fail($sformatf("MBIST_STATUS %05h right after the third start", status));
    @(negedge tck);
    tck_hold = 1'b1;
    repeat (2 * BIST_CYCLES) @(negedge clk);
    apb_expect(REG_BIST, BIST_BUSY | BIST_DONE, BIST_DONE, "BIST register with TCK held");
    expect_lanes_stopped(1'b0, "after the run with TCK held");
    tck_hold = 1'b0;
    check_bist_pass("third BIST with TCK held, after the stopped one");

    // fourth run aborted by rst_n
    mbist_request(1'b1);
    repeat (300) @(negedge clk);
    apb_expect(REG_BIST, BIST_BUSY, BIST_BUSY, "BIST.BUSY in the fourth run");
    core_reset_pulse(50.0);
    #(APB_READY_NS);
    apb_expect(REG_BIST, '1, 32'h0, "BIST register after rst_n");
    expect_lanes_stopped(1'b0, "after rst_n");
    limit = $realtime + 2.0 * BIST_CYCLES * clk_period;
    while ($realtime < limit) begin
      mbist_read(status);
      if (status[0]) fail($sformatf("MBIST_STATUS %05h VALID after rst_n aborted the run", status));
    end
    apb_expect(REG_BIST, BIST_BUSY, 32'h0, "BIST.BUSY long after rst_n");
    note("rst_n aborted the fourth BIST, no result, no restart");

    // the request is still up, so drop it before the next start
    mbist_request(1'b0, 1'b0, -1);
    mbist_request(1'b1);
    check_bist_pass("BIST after the aborted one");

    // sixth run stopped by trst_n 10 ns after its request, which drops the request before the
    // lanes have settled into BIST mode, so that the march never starts
    mbist_request(1'b1);
    trst_pulse(1'b1);
    repeat (100) @(negedge clk);
    expect_lanes_stopped(1'b0, "after a run stopped before its march");
    apb_expect(REG_BIST, '1, BIST_ABORTED, "BIST register after a run stopped before its march");
    mbist_read(status);
    if (status[0] || status[1]) fail($sformatf("MBIST_STATUS %05h after trst_n stopped the run at its start", status));
    note("trst_n right after the start stopped the sixth BIST, ABORTED without fail bits");
    mbist_request(1'b1);
    check_bist_pass("BIST after the one stopped at its start");

    // rst_n in one of the first cycles of the handover, each time followed by a run whose lanes must
    // resume together. A handover register that rst_n missed would shorten one lane's next run.
    for (int delay = 4; delay <= 9; delay++) begin
      mbist_request(1'b1);
      repeat (delay) @(posedge clk);
      core_reset_pulse(20.0);
      #(APB_READY_NS);
      mbist_request(1'b0, 1'b0, -1);
      bist_resume_check($sformatf("BIST after rst_n %0d cycles after the request", delay + 1));
    end
  endtask

  // main

  initial begin : main
    for (int k = 0; k < LANES; k++) begin
      last_drive[k] = -1000;
      last_accept[k] = -1000;
      outputs_seen[k] = 0;
      held_known[k] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (STATUS_FAIL_LSB + MACROS > STATUS_BITS) fail($sformatf("bench: %0d fail bits do not fit MBIST_STATUS", MACROS));
    power_on();
    check_config();
    case (test_name)
      "workload": test_workload();
      "spacing": test_spacing();
      "delay_a": test_delay("delay_a");
      "delay_b": test_delay("delay_b");
      "dchange": test_dchange();
      "bist": test_bist();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "tap": test_tap();
      "overrun": test_overrun();
      "regs": test_regs();
      "bist_status": test_bist_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    report_latency();
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
