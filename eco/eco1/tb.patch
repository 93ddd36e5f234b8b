--- a/tb/acr_tb.sv
+++ b/tb/acr_tb.sv
@@ -31,6 +31,8 @@
   localparam int FILL = 2200;
   localparam int BIST_CYCLES = 5200;
   localparam int STOP_CYCLES = 900;
+  // every tracker locked from this sample on, cases nominal and bist
+  localparam int LOCKED_FROM = 600;
   localparam int APB_TIMEOUT = 200;
   localparam real APB_READY_NS = 100.0;
   localparam real WATCHDOG_NS = 1.0e6;
@@ -45,9 +47,11 @@
   localparam logic [11:0] REG_SCRATCH = 12'h00C;
 
   // lane slice offsets
+  localparam logic [7:0] OFF_CTRL = 8'h00;
   localparam logic [7:0] OFF_STATUS = 8'h04;
   localparam logic [7:0] OFF_DELAY = 8'h08;
   localparam logic [7:0] OFF_STEP = 8'h0C;
+  localparam logic [7:0] OFF_LOCK_THR = 8'h10;
   localparam logic [7:0] OFF_LOCK_AMP = 8'h14;
   localparam logic [7:0] OFF_LOCK_CNT = 8'h18;
   localparam logic [7:0] OFF_FREQ0 = 8'h20;
@@ -57,6 +61,7 @@
   localparam logic [31:0] STATUS_LOCK = 32'h0000_0007;
   localparam logic [31:0] STATUS_STOPPED = 32'h0000_0010;
   localparam logic [31:0] STATUS_OVERRUN = 32'h0000_0100;
+  localparam logic [31:0] STATUS_LOST = 32'h0000_7000;
 
   localparam logic [31:0] BIST_BUSY = 32'h1;
   localparam logic [31:0] BIST_DONE = 32'h2;
@@ -183,6 +188,11 @@
   real apb_setup_time = 0.0;
   real apb_done_time = 0.0;
 
+  // STATUS reads since LOST was last cleared
+  logic [2:0] lock_seen [LANES];
+  logic [2:0] lost_seen [LANES];
+  int lost_falls_seen [LANES];
+
   // TAP bookkeeping
   tap_state_t tap_state = TLR;
 
@@ -286,6 +296,8 @@
     reset_count++;
     lanes_default = 1'b1;
     for (int k = 0; k < LANES; k++) begin
+      lock_seen[k] = '0;
+      lost_seen[k] = '0;
       expected_q[k].delete();
       last_accept[k] = -1000;
       held_known[k] = 1'b0;
@@ -569,11 +581,56 @@
       apb_done_time = $realtime;
       if (error && !write && rdata != 0) fail($sformatf("APB read of %03h with PSLVERR returned %s", addr, hex32(rdata)));
     end
+    // The monitor runs once for every transfer from one process, so that the checks are not
+    // compiled into each call of this task
+    monitor_write = write;
+    monitor_addr = addr;
+    monitor_wdata = wdata;
+    monitor_rdata = rdata;
+    monitor_error = error;
+    monitor_done = done;
+    -> monitor_transfer;
     @(negedge pclk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
   endtask
 
+  bit monitor_write, monitor_error, monitor_done;
+  logic [11:0] monitor_addr;
+  logic [31:0] monitor_wdata, monitor_rdata;
+  event monitor_transfer;
+  always @(monitor_transfer)
+    lost_monitor(monitor_write, monitor_addr, monitor_wdata, monitor_rdata, monitor_error, monitor_done);
+
+  // Once a read has shown LOCK_k = 1, a read of LOCK_k = 0 must show LOST_k = 1, and a LOST_k read as 1 stays 1
+  // until a write of 1 to it or rst_n. A write that preset_n dropped may have cleared it. A read that began
+  // before the last rst_n holds values from before the reset and is skipped.
+  function automatic void lost_monitor(bit write, logic [11:0] addr, logic [31:0] wdata, logic [31:0] rdata,
+                                       bit error, bit done);
+    int k = int'(addr[11:8]) - 1;
+    logic [2:0] lock = rdata[2:0];
+    logic [2:0] lost = rdata[14:12];
+    if (k < 0 || k >= LANES || addr[7:2] != OFF_STATUS[7:2]) return;
+    if (write) begin
+      if (!error) begin
+        lock_seen[k] &= ~wdata[14:12];
+        lost_seen[k] &= ~wdata[14:12];
+      end
+      return;
+    end
+    if (!done || error || apb_setup_time < core_reset_time) return;
+    for (int j = 0; j < 3; j++) begin
+      if (lock_seen[k][j] && !lock[j] && !lost_seen[k][j]) begin
+        lost_falls_seen[k]++;
+        if (!lost[j]) fail($sformatf("lane %0d STATUS %s: LOCK_%0d read 0 after a read of 1, with LOST_%0d 0", k, hex32(rdata), j, j));
+      end
+      if (lost_seen[k][j] && !lost[j])
+        fail($sformatf("lane %0d STATUS %s: LOST_%0d read 0 after a read of 1, with no write of 1 to it and no rst_n", k, hex32(rdata), j));
+    end
+    lock_seen[k] |= lock;
+    lost_seen[k] |= lost;
+  endfunction
+
   task automatic apb_write(logic [11:0] addr, logic [31:0] data);
     logic [31:0] rdata;
     bit error, done;
@@ -898,7 +955,7 @@
   // test cases
 
   task automatic load_case(string name);
-    string dir = {"tests/cases/", name, "/"};
+    string dir = {"build/eco1/src/tests/cases/", name, "/"};
     case_name = name;
     foreach (meta_mem[i]) meta_mem[i] = '1;
     foreach (in_mem[i]) in_mem[i] = '1;
@@ -987,6 +1044,300 @@
     if (latency_seen >= 0) $display("FIGURE latency_cycles %0d", latency_seen);
   endtask
 
+  // STATUS.LOST_k
+
+  function automatic logic [31:0] lost_bits(logic [2:0] trackers);
+    return 32'(trackers) << 12;
+  endfunction
+
+  // Lane k's own tracker, k mod 3, for the checks that clear one LOST bit per lane. Lanes three
+  // apart share it, which is harmless since each lane reads only its own STATUS.
+  function automatic logic [2:0] lane_tracker(int k);
+    return 3'b001 << (k % TRACKERS);
+  endfunction
+
+  task automatic expect_lock_lost(int k, logic [2:0] lock, logic [2:0] lost, string what);
+    apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK | STATUS_LOST, 32'(lock) | lost_bits(lost),
+               $sformatf("lane %0d LOCK and LOST %s", k, what));
+  endtask
+
+  // one sample and its frame, e equal to x while the trackers and the comb are off
+  task automatic lost_sample(int k, bit exact);
+    bit accepted;
+    logic [31:0] x = $urandom();
+    send_sample(k, x, -1, SPACING, exact ? CHECK_VALUE : CHECK_ANY, x, accepted);
+    if (!accepted) fail($sformatf("bench: lane %0d refused a sample of the LOST checks", k));
+    repeat (SPACING + 2) @(negedge clk);
+  endtask
+
+  // From reset values, AMP_MIN 0 and LOCK_CNT 1 lock every tracker at the next sample, because a disabled
+  // tracker keeps pf and its level at 0. e still equals x.
+  task automatic lost_setup(int k);
+    apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h0);
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h1);
+    expect_lock_lost(k, 3'b000, 3'b000, "with AMP_MIN 0 and LOCK_CNT 1 before a sample");
+    lost_sample(k, 1'b1);
+    expect_lock_lost(k, 3'b111, 3'b000, "with AMP_MIN 0 and LOCK_CNT 1 after a sample");
+  endtask
+
+  // The setup edge is placed 2.3 to 4.6 ns after a rising clk edge, so that neither it nor the pclk edges 10 ns
+  // before and 20 ns after it race a clk edge, and each kind of access reaches the lane the same number of clk
+  // edges after it every time. The sample is captured offset edges after the first clk edge that follows it.
+  localparam real ALIGN_FROM_NS = 2.3;
+  localparam real ALIGN_TO_NS = 4.6;
+
+  task automatic aligned_access(bit write, logic [11:0] addr, logic [31:0] wdata, int k, int offset,
+                                output logic [31:0] rdata);
+    real now, setup_at, after, phase;
+    longint base;
+    int lead = 0;
+    bit error, done, accepted;
+    logic [31:0] x = $urandom();
+    @(posedge pclk);
+    now = $realtime;
+    #0.1;
+    forever begin
+      lead++;
+      setup_at = now + 20.0 * (lead + 1);
+      after = setup_at - clk_rise_time;
+      phase = after - clk_measured * $floor(after / clk_measured);
+      base = cycle + longint'($floor(after / clk_measured)) + 1;
+      if (phase >= ALIGN_FROM_NS && phase < ALIGN_TO_NS && base + offset > cycle + 2) break;
+    end
+    fork
+      begin
+        repeat (lead) @(posedge pclk);
+        apb_transfer(write, addr, wdata, rdata, error, done);
+        if (!done || error) fail($sformatf("APB %s of %03h aligned to clk failed", access_name(write), addr));
+        if (apb_setup_time < setup_at - 0.01 || apb_setup_time > setup_at + 0.01)
+          fail($sformatf("bench: aligned access set up at %0.3f ns, planned %0.3f ns", apb_setup_time, setup_at));
+      end
+      begin
+        @(negedge clk);
+        while (cycle + 1 < base + offset) @(negedge clk);
+        if (cycle + 1 != base + offset) fail("bench: aligned sample missed its edge");
+        drive_sample(k, x, -1, CHECK_VALUE, x, accepted);
+        if (!accepted) fail($sformatf("bench: lane %0d refused the aligned sample", k));
+      end
+    join
+    while (cycle < base + offset + SPACING + 2) @(negedge clk);
+  endtask
+
+  // Each fall trial starts and ends with LOCK 7 and LOST 0 after lost_setup. LOCK_AMP 1 drops every LOCK_k at
+  // the next sample, since the level stays 0. The trackers fall in different cycles of the frame, so a trial
+  // gives one bit per tracker.
+  //
+  // The rise trials run as a chain with LOCK_CNT one above every tracker's count, so that the next sample raises
+  // each LOCK_k in the cycle where its count steps. LOCK_CNT one higher, written against the rises, sets LOST_k
+  // when the rise comes before it acts, which must be in the cycle after the write's register cycle. Every
+  // count is 1 after a fall trial.
+  //
+  // Every trial gives 1 for a tracker whose event came early enough for the access to see it. All kinds share
+  // lost_trial, which is called from two places only, because Verilator inlines a task at every call.
+  localparam int TRIAL_READ_FALL = 0;
+  localparam int TRIAL_READ_RISE = 1;
+  localparam int TRIAL_COUNT = 2;
+  localparam int TRIAL_CLEAR = 3;
+
+  int rise_count;
+
+  function automatic string trial_name(int kind);
+    case (kind)
+      TRIAL_READ_FALL: return "LOCK read against the falls";
+      TRIAL_READ_RISE: return "LOCK read against the rises";
+      TRIAL_COUNT: return "LOCK_CNT written against the rises";
+      default: return "LOST written 1 against the falls";
+    endcase
+  endfunction
+
+  task automatic lost_rise_start(int k);
+    rise_count = 2;
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'(rise_count));
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+    expect_lock_lost(k, 3'b000, 3'b000, "with LOCK_CNT one above the count");
+  endtask
+
+  // One trial with the sample at edge offset. A clear trial writes 1 to the LOST bits in cleared and gives 1 for
+  // each bit that it cleared.
+  task automatic lost_trial(int k, int kind, int offset, logic [2:0] cleared, output logic [2:0] early);
+    logic [31:0] data;
+    bit fall = kind == TRIAL_READ_FALL || kind == TRIAL_CLEAR;
+    bit write = kind == TRIAL_COUNT || kind == TRIAL_CLEAR;
+    if (fall) apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h1);
+    aligned_access(write, lane_addr(k, (kind == TRIAL_COUNT) ? OFF_LOCK_CNT : OFF_STATUS),
+                   (kind == TRIAL_COUNT) ? 32'(rise_count + 1) : lost_bits(cleared), k, offset, data);
+    if (write) apb_read(lane_addr(k, OFF_STATUS), data);
+
+    // results
+    case (kind)
+      TRIAL_READ_FALL: begin
+        early = ~data[2:0];
+        if (data[14:12] != early)
+          fail($sformatf("lane %0d STATUS %s read with the sample at edge %0d: LOST is not the fall of LOCK of the same cycle",
+                         k, hex32(data), offset));
+      end
+      TRIAL_READ_RISE: begin
+        early = data[2:0];
+        if (data[14:12] != 3'b000)
+          fail($sformatf("lane %0d STATUS %s read against the rises: LOST set without a fall", k, hex32(data)));
+      end
+      TRIAL_COUNT: begin
+        early = data[14:12];
+        if (data[2:0] != 3'b000)
+          fail($sformatf("lane %0d STATUS %s after LOCK_CNT %0d against the rises", k, hex32(data), rise_count + 1));
+      end
+      default: begin
+        early = cleared & ~data[14:12];
+        if (data[2:0] != 3'b000 || (data[14:12] | cleared) != 3'b111)
+          fail($sformatf("lane %0d STATUS %s after a write of %s against the falls", k, hex32(data), hex32(lost_bits(cleared))));
+      end
+    endcase
+
+    // back to the start of the next trial
+    if (fall) begin
+      apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h0);
+      lost_sample(k, 1'b1);
+    end else begin
+      if (!write) begin
+        apb_write(lane_addr(k, OFF_LOCK_CNT), 32'(rise_count + 1));
+        expect_lock_lost(k, 3'b000, 3'b111, "with LOCK_CNT written one above the count");
+      end
+      rise_count++;
+    end
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+  endtask
+
+  // trial results by offset, -40 to 23
+  localparam int SWEEP_LOW = -40;
+  localparam int SWEEP_SIZE = 64;
+  typedef logic [2:0] sweep_t [SWEEP_SIZE];
+
+  // last offset at which tracker j still gives 1, with a single step inside the sweep
+  function automatic int sweep_edge(sweep_t results, int from, int to, int j, string what);
+    int last = from - 1;
+    for (int offset = from; offset <= to; offset++)
+      if (results[offset - SWEEP_LOW][j]) begin
+        if (last != offset - 1) fail($sformatf("%s: tracker %0d gives 1 again at offset %0d after a 0", what, j, offset));
+        last = offset;
+      end
+    return last;
+  endfunction
+
+  // Trials at offsets from to to, widened an offset at a time until every tracker gives 1 at the lowest offset
+  // and 0 at the highest
+  task automatic lost_sweep(int k, int kind, int from, int to, output int edges [3]);
+    sweep_t results;
+    string what = $sformatf("lane %0d %s", k, trial_name(kind));
+    int low = from;
+    int high = from - 1;
+    forever begin
+      int offset;
+      if (high < to) offset = high + 1;
+      else if (results[low - SWEEP_LOW] != 3'b111) offset = low - 1;
+      else if (results[high - SWEEP_LOW] != 3'b000) offset = high + 1;
+      else break;
+      if (offset < SWEEP_LOW || offset >= SWEEP_LOW + SWEEP_SIZE) begin
+        fail($sformatf("%s: trackers %b at offset %0d and %b at offset %0d, no step within offsets %0d to %0d",
+                       what, results[low - SWEEP_LOW], low, results[high - SWEEP_LOW], high, SWEEP_LOW, SWEEP_LOW + SWEEP_SIZE - 1));
+        return;
+      end
+      lost_trial(k, kind, offset, 3'b111, results[offset - SWEEP_LOW]);
+      low = (offset < low) ? offset : low;
+      high = (offset > high) ? offset : high;
+    end
+    for (int j = 0; j < 3; j++) edges[j] = sweep_edge(results, low, high, j, what);
+  endtask
+
+  function automatic int edge_low(int edges [3]);
+    int low = edges[0];
+    for (int j = 1; j < 3; j++) low = (edges[j] < low) ? edges[j] : low;
+    return low;
+  endfunction
+
+  function automatic int edge_high(int edges [3]);
+    int high = edges[0];
+    for (int j = 1; j < 3; j++) high = (edges[j] > high) ? edges[j] : high;
+    return high;
+  endfunction
+
+  // Cycle rules of LOST on lane k, from sweeps of the sample's edge against accesses aligned to clk. Each sweep
+  // gives per tracker the last offset whose event the access still sees. A read and a write need not reach the
+  // lane the same number of clk edges after their setup edge, so the write's lead over the read is measured
+  // from the rises, where LOCK_CNT acts in the cycle after the write's register cycle, and a write of 1 to LOST
+  // is then judged against the read's falls. The fall reads cover offsets from to to, and each later sweep
+  // starts margin offsets either side of the edges found before it.
+  task automatic lost_cycles(int k, int from, int to, int margin, output int fell_range [2]);
+    int fell [3];
+    int rose [3];
+    int counted [3];
+    int lead;
+
+    for (int kind = TRIAL_READ_FALL; kind <= TRIAL_CLEAR; kind++) begin
+      int found [3];
+
+      // window
+      case (kind)
+        TRIAL_READ_RISE: begin
+          from = edge_low(fell) - margin;
+          to = edge_high(fell) + margin;
+          lost_rise_start(k);
+        end
+        TRIAL_COUNT: begin
+          from = edge_low(rose) - margin;
+          to = edge_high(rose) + margin;
+        end
+        TRIAL_CLEAR: begin
+          from = edge_low(fell) + lead - 1 - margin;
+          to = edge_high(fell) + lead - 1 + margin;
+          apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h1);
+          expect_lock_lost(k, 3'b111, 3'b000, "with LOCK_CNT 1 after the rise trials");
+        end
+        default: ;
+      endcase
+
+      lost_sweep(k, kind, from, to, found);
+
+      // rules
+      case (kind)
+        TRIAL_READ_FALL: begin
+          fell = found;
+          fell_range[0] = edge_low(fell);
+          fell_range[1] = edge_high(fell);
+          note($sformatf("lane %0d: each read that first shows LOCK_k = 0 shows LOST_k = 1, trackers 0, 1, 2 fall with the sample at edge %0d, %0d, %0d or before",
+                         k, fell[0], fell[1], fell[2]));
+        end
+        TRIAL_READ_RISE: rose = found;
+        TRIAL_COUNT: begin
+          counted = found;
+          lead = counted[0] - rose[0];
+          for (int j = 1; j < 3; j++)
+            if (counted[j] - rose[j] != lead)
+              fail($sformatf("lane %0d: LOCK_CNT caught the rise of tracker %0d up to %0d edges after a read saw it, of tracker 0 up to %0d",
+                             k, j, counted[j] - rose[j], lead));
+          note($sformatf("lane %0d: LOCK_CNT acts on every tracker in the cycle after its write's register cycle, a read's register cycle + %0d",
+                         k, lead));
+        end
+        default:
+          for (int j = 0; j < 3; j++)
+            if (found[j] != fell[j] + lead - 1)
+              fail($sformatf("lane %0d LOST_%0d: a write of 1 cleared the fall up to edge %0d, but its register cycle holds the fall at edge %0d, which must keep LOST",
+                             k, j, found[j], fell[j] + lead));
+      endcase
+    end
+
+    // one bit at a time, the fall just before the write's register cycle and in it
+    for (int trial = 0; trial < 6; trial++) begin
+      int j = trial / 2;
+      int late = trial % 2;
+      logic [2:0] one;
+      lost_trial(k, TRIAL_CLEAR, fell[j] + lead - 1 + late, 3'b001 << j, one);
+      if (one != ((late != 0) ? 3'b000 : 3'b001 << j))
+        fail($sformatf("lane %0d: LOST %b after a write of 1 to LOST_%0d %s", k, 3'b111 & ~one, j,
+                       (late != 0) ? "in the cycle of its fall" : "after its fall"));
+    end
+    note($sformatf("lane %0d: a write of 1 clears LOST_k after a fall before its register cycle and keeps it after a fall in that cycle", k));
+  endtask
+
   // runs
 
   task automatic test_workload();
@@ -1003,14 +1354,22 @@
     $display("FIGURE cycles_per_sample %0.3f", mean / LANES);
     check_final();
 
-    // LOCK_CNT = 0 clears LOCK on locked trackers
+    // LOCK_CNT = 0 clears LOCK on locked trackers and sets LOST, which the rise and a write of 0 leave
     for (int k = 0; k < LANES; k++) begin
       apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h0);
-      apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK, 32'h0, $sformatf("lane %0d LOCK with LOCK_CNT 0", k));
+      expect_lock_lost(k, 3'b000, 3'b111, "with LOCK_CNT 0");
       apb_write(lane_addr(k, OFF_LOCK_CNT), programmed_value(k, OFF_LOCK_CNT, 32'd64));
+      expect_lock_lost(k, 3'b111, 3'b111, "with LOCK_CNT written back");
+      apb_write(lane_addr(k, OFF_STATUS), ~STATUS_LOST);
+      expect_lock_lost(k, 3'b111, 3'b111, "after a write of 0 to LOST and 1 elsewhere");
+      apb_write(lane_addr(k, OFF_STATUS), lost_bits(lane_tracker(k)));
+      expect_lock_lost(k, 3'b111, 3'b111 & ~lane_tracker(k), $sformatf("after a write of 1 to LOST_%0d", k % TRACKERS));
+      apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+      expect_lock_lost(k, 3'b111, 3'b000, "after a write of 1 to every LOST bit");
     end
     check_final();
     note("LOCK reads 0 on every tracker while LOCK_CNT is 0 and returns with the programmed LOCK_CNT");
+    note("LOST set by LOCK_CNT 0, kept through the rise and a write of 0, cleared bit by bit by writes of 1");
   endtask
 
   task automatic test_spacing();
@@ -1020,15 +1379,17 @@
 
     // LOCK_AMP above every amplitude drops LOCK in the next frame, and the outputs do not change
     for (int k = 0; k < LANES; k++) begin
-      apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK, STATUS_LOCK, $sformatf("lane %0d LOCK after sample 1499", k));
+      expect_lock_lost(k, 3'b111, 3'b000, "after sample 1499");
       apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h0000_FFFF);
+      expect_lock_lost(k, 3'b111, 3'b000, "with LOCK_AMP FFFF before the next frame");
     end
     run_case(1500, 1509, GAP_FIXED, 0);
     for (int k = 0; k < LANES; k++) begin
-      apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK, 32'h0, $sformatf("lane %0d LOCK with LOCK_AMP FFFF", k));
+      expect_lock_lost(k, 3'b000, 3'b111, "with LOCK_AMP FFFF");
       apb_write(lane_addr(k, OFF_LOCK_AMP), programmed_value(k, OFF_LOCK_AMP, 32'h0000_0100));
     end
     note("LOCK drops in the frame after LOCK_AMP is raised above the amplitudes");
+    note("LOST set by that fall, not by the write of LOCK_AMP");
   endtask
 
   // Traffic with reset registers, where e equals x, and then rst_n, so that the empty line delays hold stale words.
@@ -1070,7 +1431,20 @@
       apb_expect(lane_addr(k, OFF_DELAY), '1, clamp_delay(d), $sformatf("lane %0d new DELAY", k));
       note($sformatf("lane %0d DELAY %0d before sample %0d", k, d, case_event_at));
     end
-    run_case(case_event_at, case_samples - 1, GAP_FIXED, 2);
+    // STATUS polled, since tracker 0 of lane 0 loses lock in this case and locks again
+    start_case_lanes(case_event_at, case_samples - 1, GAP_FIXED, 2);
+    while (lanes_busy != 0) begin
+      logic [31:0] status;
+      for (int k = 0; k < LANES; k++) apb_read(lane_addr(k, OFF_STATUS), status);
+    end
+    drain_outputs();
+    note($sformatf("case %s samples %0d..%0d match the model on %0d lanes", case_name, case_event_at, case_samples - 1, LANES));
+    if (lost_falls_seen[0] == 0) fail("bench: no fall of LOCK on lane 0 seen while polling STATUS in case dchange");
+    begin
+      string falls = $sformatf("%0d", lost_falls_seen[0]);
+      for (int k = 1; k < LANES; k++) falls = {falls, $sformatf(", %0d", lost_falls_seen[k])};
+      note($sformatf("falls of LOCK seen in traffic while polling STATUS: %s on lanes 0 to %0d, each with LOST set", falls, LANES - 1));
+    end
     check_final();
   endtask
 
@@ -1119,6 +1493,17 @@
         end
       join_none
     end
+    // LOST through the BIST, set by LOCK_CNT 0 and back, LOST_k cleared on lane k
+    for (int k = 0; k < LANES; k++)
+      while (lane_progress[k] < LOCKED_FROM) @(negedge clk);
+    for (int k = 0; k < LANES; k++) begin
+      apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h0);
+      apb_write(lane_addr(k, OFF_LOCK_CNT), programmed_value(k, OFF_LOCK_CNT, 32'd64));
+      apb_write(lane_addr(k, OFF_STATUS), lost_bits(lane_tracker(k)));
+      expect_lock_lost(k, 3'b111, 3'b111 & ~lane_tracker(k), "before BIST");
+    end
+    for (int k = 0; k < LANES; k++)
+      if (lane_progress[k] >= case_event_at - 1) fail("bench: the traffic reached the BIST sample before LOST was set");
     // sample K-1 is driven half a cycle before the edge where this loop ends
     for (int k = 0; k < LANES; k++)
       while (lane_progress[k] != case_event_at - 1) @(posedge clk);
@@ -1127,25 +1512,37 @@
     repeat (200) @(negedge clk);
     apb_expect(REG_BIST, BIST_BUSY, BIST_BUSY, "BIST.BUSY during the run");
     expect_lanes_stopped(1'b1, "during BIST");
+    for (int k = 0; k < LANES; k++) expect_lock_lost(k, 3'b111, 3'b111 & ~lane_tracker(k), "during BIST");
     drain_outputs();
     note($sformatf("case bist: %0d samples match the model around a BIST", case_samples));
-    for (int k = 0; k < LANES; k++)
+    for (int k = 0; k < LANES; k++) begin
       apb_expect(lane_addr(k, OFF_STATUS), STATUS_OVERRUN | STATUS_STOPPED, 32'h0, $sformatf("lane %0d STATUS after BIST", k));
+      expect_lock_lost(k, 3'b111, 3'b111 & ~lane_tracker(k), "after BIST");
+      apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+    end
+    note("LOCK and LOST kept through a BIST run in mid-traffic, a 0 and two 1s of LOST on each lane");
     check_final();
     check_bist_pass("BIST in mid-traffic");
 
+    // LOCK_AMP FFFF, first used by the frames after the second run
+    for (int k = 0; k < LANES; k++) apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h0000_FFFF);
+
     // second run, stopped by trst_n
     mbist_request(1'b1);
     repeat (300) @(negedge clk);
     expect_lanes_stopped(1'b1, "during the second BIST");
+    for (int k = 0; k < LANES; k++) expect_lock_lost(k, 3'b111, 3'b000, "with LOCK_AMP FFFF during the second BIST");
     trst_pulse();
     repeat (100) @(negedge clk);
     expect_lanes_stopped(1'b0, "after trst_n");
     apb_expect(REG_BIST, BIST_BUSY | BIST_DONE | BIST_ABORTED, BIST_ABORTED, "BIST register after trst_n");
+    for (int k = 0; k < LANES; k++) expect_lock_lost(k, 3'b111, 3'b000, "with LOCK_AMP FFFF after the second BIST");
     for (int n = 0; n < 20; n++)
       for (int k = 0; k < LANES; k++)
         send_sample(k, in_mem[k*MAXN + n][31:0], n, SPACING, CHECK_ANY, '0, accepted);
     drain_outputs();
+    for (int k = 0; k < LANES; k++) expect_lock_lost(k, 3'b000, 3'b111, "with LOCK_AMP FFFF in the frames after the second BIST");
+    note("LOCK and LOST kept with LOCK_AMP FFFF through the second BIST, LOST set by the frames after it");
     repeat (BIST_CYCLES) @(negedge clk);
     mbist_read(status);
     if (status[0] || status[1]) fail($sformatf("MBIST_STATUS %05h after trst_n stopped the run", status));
@@ -1238,6 +1635,38 @@
                    short_pulse ? "10 ns rst_n pulse" : "rst_n", access_name(write), delay, outcome));
   endtask
 
+  // rst_n in mid-traffic with LOCK and LOST set on every lane. The first STATUS access after the release may get
+  // PSLVERR, so the same access is made again once the core must be ready.
+  task automatic lost_reset_trial(bit write);
+    logic [31:0] rdata;
+    bit error, done;
+    int k = write ? LANES - 1 : 0;
+    // the traffic runs with reset registers, so this locks every tracker and e stays x
+    for (int i = 0; i < LANES; i++) begin
+      apb_write(lane_addr(i, OFF_LOCK_AMP), 32'h0);
+      apb_write(lane_addr(i, OFF_LOCK_CNT), 32'h1);
+    end
+    repeat (SPACING + 14) @(negedge clk);
+    for (int i = 0; i < LANES; i++) begin
+      apb_write(lane_addr(i, OFF_LOCK_CNT), 32'h0);
+      apb_write(lane_addr(i, OFF_LOCK_CNT), 32'h1);
+      expect_lock_lost(i, 3'b111, 3'b111, "before rst_n");
+    end
+    core_reset_pulse(40.0);
+    apb_transfer(write, lane_addr(k, OFF_STATUS), STATUS_LOST | STATUS_OVERRUN, rdata, error, done);
+    if (!done) fail("first STATUS access after rst_n lost");
+    if (error && apb_setup_time > core_release_time + APB_READY_NS)
+      fail($sformatf("first STATUS access %0.1f ns after rst_n release got PSLVERR", apb_setup_time - core_release_time));
+    if (!write && !error && rdata !== 32'h0)
+      fail($sformatf("first STATUS read of lane %0d after rst_n gave %s, expected reset value 0", k, hex32(rdata)));
+    #(APB_READY_NS);
+    if (write) apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST | STATUS_OVERRUN);
+    for (int i = 0; i < LANES; i++)
+      apb_expect(lane_addr(i, OFF_STATUS), '1, 32'h0, $sformatf("lane %0d STATUS after rst_n in mid-traffic", i));
+    note($sformatf("rst_n in mid-traffic cleared LOST with LOCK on every lane, first access a STATUS %s (%0s)",
+                   access_name(write), error ? "PSLVERR" : "served"));
+  endtask
+
   task automatic test_reset_core();
     logic [31:0] rdata;
     bit error, done;
@@ -1262,6 +1691,8 @@
     apb_write(lane_addr(1, OFF_DELAY), 32'd1234);
     core_reset_trial(1'b0, 2, 1'b1, lane_addr(1, OFF_DELAY), '0, 32'd1234);
     core_reset_trial(1'b1, 3, 1'b1, lane_addr(0, OFF_GAIN0), 32'h7654_3210, '0);
+    lost_reset_trial(1'b0);
+    lost_reset_trial(1'b1);
     traffic_stop = 1'b1;
     drain_outputs();
 
@@ -1315,6 +1746,31 @@
                    access_name(write), delay));
   endtask
 
+  // preset_n during a STATUS read, then a STATUS read or write in the first pclk cycle after it
+  task automatic lost_preset_trial(int k, bit write, logic [2:0] cleared, logic [2:0] lost);
+    logic [31:0] rdata;
+    bit error, done;
+    fork
+      apb_transfer(1'b0, lane_addr(k, OFF_STATUS), '0, rdata, error, done);
+      begin
+        @(negedge pclk);
+        @(posedge pclk);
+        repeat (2) @(posedge pclk);
+        #3.0;
+        preset_n = 1'b0;
+        apb_psel = 1'b0;
+        apb_penable = 1'b0;
+        #40.0;
+        @(posedge pclk);
+        #5.0;
+        preset_n = 1'b1;
+      end
+    join
+    if (done && error) fail($sformatf("APB read of lane %0d STATUS before preset_n completed with PSLVERR", k));
+    if (write) apb_write(lane_addr(k, OFF_STATUS), lost_bits(cleared));
+    expect_lock_lost(k, 3'b111, lost, write ? "written in the first pclk cycle after preset_n" : "read in the first pclk cycle after preset_n");
+  endtask
+
   task automatic test_reset_apb();
     load_case("nominal");
     program_case();
@@ -1326,6 +1782,22 @@
     end
     check_programmed("after preset_n");
     note("core registers kept through preset_n");
+
+    // LOST through preset_n
+    for (int k = 0; k < LANES; k++)
+      while (lane_progress[k] < LOCKED_FROM) @(negedge clk);
+    for (int k = 0; k < LANES; k++) begin
+      apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h0);
+      apb_write(lane_addr(k, OFF_LOCK_CNT), programmed_value(k, OFF_LOCK_CNT, 32'd64));
+      expect_lock_lost(k, 3'b111, 3'b111, "before preset_n");
+    end
+    lost_preset_trial(0, 1'b0, 3'b000, 3'b111);
+    lost_preset_trial(1, 1'b1, 3'b010, 3'b101);
+    lost_preset_trial(LANES - 1, 1'b1, 3'b001, 3'b110);
+    lost_preset_trial(LANES - 1, 1'b0, 3'b000, 3'b110);
+    lost_preset_trial(0, 1'b1, 3'b100, 3'b011);
+    expect_lock_lost(1, 3'b111, 3'b101, "after preset_n");
+    note("preset_n leaves LOST; STATUS reads and writes of 1 to LOST in the first pclk cycle after it are served");
     drain_outputs();
     note("case nominal samples 0..1199 match the model through preset_n");
   endtask
@@ -1374,6 +1846,39 @@
     drain_outputs();
     check_programmed("after trst_n");
     note("case nominal samples 0..899 match the model with TAP activity and trst_n");
+
+    // LOCK_THR 0 drops LOCK in the next frame, LOCK_CNT 1 brings it back in the one after
+    for (int k = 0; k < LANES; k++) begin
+      apb_write(lane_addr(k, OFF_LOCK_THR), 32'h0);
+      expect_lock_lost(k, 3'b111, 3'b000, "with LOCK_THR 0 before the next frame");
+    end
+    for (int n = 900; n < 902; n++) begin
+      bit accepted;
+      for (int k = 0; k < LANES; k++)
+        send_sample(k, in_mem[k*MAXN + n][31:0], n, SPACING, CHECK_VALUE, out_mem[k*MAXN + n][31:0], accepted);
+      repeat (SPACING + 2) @(negedge clk);
+      for (int k = 0; k < LANES; k++) begin
+        if (n == 900) begin
+          expect_lock_lost(k, 3'b000, 3'b111, "after a frame with LOCK_THR 0");
+          apb_write(lane_addr(k, OFF_LOCK_THR), programmed_value(k, OFF_LOCK_THR, 32'h0000_0400));
+          apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h1);
+        end else begin
+          expect_lock_lost(k, 3'b111, 3'b111, "after a frame with LOCK_CNT 1");
+          apb_write(lane_addr(k, OFF_STATUS), lost_bits(lane_tracker(k)));
+        end
+      end
+    end
+    note("LOST set by the frame after LOCK_THR 0, kept through the next rise");
+
+    // LOST through trst_n
+    trst_pulse();
+    expect_lock_lost(0, 3'b111, 3'b110, "read in the first pclk cycle after trst_n");
+    trst_pulse();
+    apb_write(lane_addr(1, OFF_STATUS), lost_bits(3'b001));
+    expect_lock_lost(1, 3'b111, 3'b100, "written in the first pclk cycle after trst_n");
+    for (int k = 2; k < LANES; k++) expect_lock_lost(k, 3'b111, 3'b111 & ~lane_tracker(k), "after trst_n");
+    drain_outputs();
+    note("trst_n leaves LOST; a STATUS read and a write of 1 to LOST in the first pclk cycle after it are served");
   endtask
 
   // Lane 1 overruns in two windows and the other lanes in one window between them, so that every
@@ -1402,6 +1907,10 @@
 
   task automatic test_overrun();
     int lane = 1 % LANES;
+    int from = -14;
+    int to = 0;
+    int margin = 2;
+    int fell_range [2];
     load_case("nominal");
     program_case();
     for (int k = 0; k < LANES; k++) lane_progress[k] = -1;
@@ -1454,6 +1963,46 @@
     for (int k = 0; k < LANES; k++)
       apb_expect(lane_addr(k, OFF_STATUS), STATUS_OVERRUN, 32'h0, $sformatf("lane %0d OVERRUN after clearing", k));
     note("case nominal samples 0..599 match with extra samples on every lane, none output");
+
+    // OVERRUN beside LOST, then the cycle rules of LOST
+    core_reset_pulse(40.0);
+    #(APB_READY_NS);
+    for (int k = 0; k < LANES; k++) begin
+      lost_setup(k);
+      lost_overrun_check(k);
+    end
+    note("OVERRUN and LOST_k set together, each cleared only by its own bit, on every lane");
+
+    // the first lane searches offsets -14 to 0, each other lane around the edges of the lane before
+    for (int i = 0; i < LANES; i++) begin
+      lost_cycles((lane + i) % LANES, from, to, margin, fell_range);
+      from = fell_range[0] - 1;
+      to = fell_range[1] + 1;
+      margin = 1;
+    end
+  endtask
+
+  // OVERRUN from an extra sample, LOST from LOCK_CNT 0 and 1
+  task automatic lost_overrun_check(int k);
+    bit accepted;
+    logic [31:0] x = $urandom();
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h0);
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h1);
+    send_sample(k, x, -1, SPACING, CHECK_VALUE, x, accepted);
+    send_sample(k, $urandom(), -1, 3, CHECK_VALUE, '0, accepted);
+    if (accepted) fail("bench: extra sample taken as accepted");
+    repeat (SPACING + 2) @(negedge clk);
+    apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK | STATUS_LOST | STATUS_OVERRUN, STATUS_LOCK | STATUS_LOST | STATUS_OVERRUN,
+               $sformatf("lane %0d LOCK, LOST and OVERRUN set", k));
+    apb_write(lane_addr(k, OFF_STATUS), lost_bits(lane_tracker(k)));
+    apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK | STATUS_LOST | STATUS_OVERRUN,
+               STATUS_LOCK | lost_bits(3'b111 & ~lane_tracker(k)) | STATUS_OVERRUN,
+               $sformatf("lane %0d STATUS after a write of 1 to LOST_%0d", k, k % TRACKERS));
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_OVERRUN);
+    apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK | STATUS_LOST | STATUS_OVERRUN, STATUS_LOCK | lost_bits(3'b111 & ~lane_tracker(k)),
+               $sformatf("lane %0d STATUS after a write of 1 to OVERRUN", k));
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+    apb_expect(lane_addr(k, OFF_STATUS), '1, STATUS_LOCK, $sformatf("lane %0d STATUS after a write of 1 to LOST", k));
   endtask
 
   function automatic logic [31:0] rw_pattern(int k, int i, int round);
@@ -1546,6 +2095,196 @@
     program_case();
     run_case(0, case_samples - 1, GAP_FIXED, 3);
     check_final();
+
+    // LOST with the trackers running
+    core_reset_pulse(40.0);
+    #(APB_READY_NS);
+    for (int k = 0; k < LANES; k++) lost_tracker_checks(k);
+    note("LOST_k set by clearing TRK_EN_k alone, not with AMP_MIN 0, on every lane and tracker");
+    note("LOST kept through rises and falls between reads, cleared while LOCK is 0 and not set again without a fall");
+
+    // LOST from losses of lock in traffic
+    core_reset_pulse(40.0);
+    #(APB_READY_NS);
+    lost_tone_checks();
+    note("LOST_k set by a loss of lock in traffic on every tracker of every lane, the other trackers' LOST left as they were");
+  endtask
+
+  // MU_A 0 takes an enabled tracker's amplitude far above AMP_MIN 1 in one sample, and LOCK_THR 1FFFF lies above
+  // any pf. With LOCK_CNT 1 an enabled tracker then locks at every frame, and a disabled one loses lock.
+  task automatic lost_tracker_checks(int k);
+    apb_write(lane_addr(k, OFF_STEP), 32'h0000_0C00);
+    apb_write(lane_addr(k, OFF_LOCK_THR), 32'h0001_FFFF);
+    apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h1);
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h1);
+    apb_write(lane_addr(k, OFF_CTRL), 32'h7);
+    lost_sample(k, 1'b0);
+    expect_lock_lost(k, 3'b111, 3'b000, "with every tracker on");
+    for (int j = 0; j < 3; j++) begin
+      apb_write(lane_addr(k, OFF_CTRL), 32'h7 & ~(32'h1 << j));
+      expect_lock_lost(k, 3'b111, 3'b000, $sformatf("with TRK_EN_%0d cleared before the next frame", j));
+      lost_sample(k, 1'b0);
+      expect_lock_lost(k, 3'b111 & ~(3'b001 << j), 3'b001 << j, $sformatf("after a frame with TRK_EN_%0d cleared", j));
+      apb_write(lane_addr(k, OFF_CTRL), 32'h7);
+      lost_sample(k, 1'b0);
+      expect_lock_lost(k, 3'b111, 3'b001 << j, $sformatf("after a frame with TRK_EN_%0d set again", j));
+      apb_write(lane_addr(k, OFF_STATUS), lost_bits(3'b001 << j));
+      expect_lock_lost(k, 3'b111, 3'b000, $sformatf("after a write of 1 to LOST_%0d", j));
+    end
+
+    // disabled trackers with AMP_MIN 0, e equal to x once the carriers are gone
+    apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h0);
+    apb_write(lane_addr(k, OFF_CTRL), 32'h0);
+    lost_sample(k, 1'b0);
+    lost_sample(k, 1'b0);
+    expect_lock_lost(k, 3'b111, 3'b000, "with every tracker off and AMP_MIN 0");
+
+    // rises and falls between reads, LOCK_CNT acting at once
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h0);
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h1);
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h0);
+    expect_lock_lost(k, 3'b000, 3'b111, "after a fall, a rise and a fall");
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h1);
+    expect_lock_lost(k, 3'b111, 3'b111, "after a further rise");
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h0);
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h1);
+    expect_lock_lost(k, 3'b111, 3'b111, "after a fall and a rise");
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h2);
+    expect_lock_lost(k, 3'b111, 3'b000, "after LOCK_CNT 2, which the count meets");
+
+    // cleared while LOCK is 0
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h0);
+    apb_write(lane_addr(k, OFF_STATUS), lost_bits(3'b111));
+    expect_lock_lost(k, 3'b000, 3'b000, "cleared with LOCK_CNT 0");
+    lost_sample(k, 1'b1);
+    expect_lock_lost(k, 3'b000, 3'b000, "after a frame with LOCK_CNT 0");
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h1);
+    expect_lock_lost(k, 3'b111, 3'b000, "after the rise with LOCK_CNT 1");
+  endtask
+
+  // Natural loss of lock. Every lane carries three tones at a quarter, minus a quarter and half the sample rate,
+  // one on each tracker's FREQ_k, and switches them off and on again one at a time, in another order on each
+  // lane. With MU_A 6 a tracker's level drops below AMP_MIN 0x400 a few samples after its tone stops, while the
+  // other two stay locked. STATUS is read between every two samples, so every fall of LOCK is seen and LOST must
+  // match the falls exactly.
+  localparam int TONE_LEVEL = 4000;
+  localparam int TONE_ROUNDS = 20;
+
+  int tone_i [LANES][3];
+  int tone_q [LANES][3];
+  logic [2:0] tone_lock [LANES];
+  logic [2:0] tone_fell [LANES];
+
+  function automatic logic [23:0] tone_freq(int j);
+    case (j)
+      0: return 24'h40_0000;
+      1: return 24'hC0_0000;
+      default: return 24'h80_0000;
+    endcase
+  endfunction
+
+  // One sample on every lane without the tones in off, then a STATUS read of every lane. Trackers outside free
+  // must read LOCK 1.
+  task automatic tone_round(logic [2:0] off [LANES], logic [2:0] free [LANES]);
+    bit accepted;
+    logic [31:0] data;
+    @(negedge clk);
+    for (int k = 0; k < LANES; k++) begin
+      int sum_i = 0;
+      int sum_q = 0;
+      for (int j = 0; j < 3; j++) begin
+        int last_i = tone_i[k][j];
+        if (!off[k][j]) begin
+          sum_i += tone_i[k][j];
+          sum_q += tone_q[k][j];
+        end
+        case (j)
+          0: begin tone_i[k][j] = -tone_q[k][j]; tone_q[k][j] = last_i; end
+          1: begin tone_i[k][j] = tone_q[k][j]; tone_q[k][j] = -last_i; end
+          default: begin tone_i[k][j] = -last_i; tone_q[k][j] = -tone_q[k][j]; end
+        endcase
+      end
+      drive_sample(k, {16'(sum_i), 16'(sum_q)}, -1, CHECK_ANY, '0, accepted);
+      if (!accepted) fail($sformatf("bench: lane %0d refused a tone sample", k));
+    end
+    repeat (SPACING + 2) @(negedge clk);
+    for (int k = 0; k < LANES; k++) begin
+      apb_read(lane_addr(k, OFF_STATUS), data);
+      tone_fell[k] |= tone_lock[k] & ~data[2:0];
+      if (data[14:12] != tone_fell[k])
+        fail($sformatf("lane %0d STATUS %s: LOST %b, but LOCK fell on trackers %b since LOST was cleared",
+                       k, hex32(data), data[14:12], tone_fell[k]));
+      if ((data[2:0] | free[k]) != 3'b111)
+        fail($sformatf("lane %0d STATUS %s: a tracker lost lock with its tone on, off tones %b", k, hex32(data), off[k]));
+      tone_lock[k] = data[2:0];
+    end
+  endtask
+
+  // rounds until every lane reads LOCK want
+  task automatic tone_phase(logic [2:0] off [LANES], logic [2:0] free [LANES], logic [2:0] want [LANES], string what);
+    for (int round = 1; round <= TONE_ROUNDS; round++) begin
+      bit reached = 1'b1;
+      tone_round(off, free);
+      for (int k = 0; k < LANES; k++) reached &= (tone_lock[k] == want[k]);
+      if (reached) return;
+    end
+    for (int k = 0; k < LANES; k++)
+      if (tone_lock[k] != want[k]) fail($sformatf("lane %0d: LOCK %b after %0d samples %s, expected %b", k, tone_lock[k], TONE_ROUNDS, what, want[k]));
+  endtask
+
+  task automatic lost_tone_checks();
+    logic [2:0] off [LANES];
+    logic [2:0] free [LANES];
+    logic [2:0] want [LANES];
+
+    // tones and lock settings
+    for (int k = 0; k < LANES; k++) begin
+      apb_write(lane_addr(k, OFF_STEP), 32'h0000_0C06);
+      apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h400);
+      apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h4);
+      for (int j = 0; j < 3; j++) apb_write(lane_addr(k, OFF_FREQ0 + 8'(16 * j)), 32'(tone_freq(j)));
+      apb_write(lane_addr(k, OFF_CTRL), 32'h7);
+
+      // each tone starts (k + j) quarter turns round
+      for (int j = 0; j < 3; j++) begin
+        tone_i[k][j] = TONE_LEVEL;
+        tone_q[k][j] = 0;
+        for (int turn = 0; turn < (k + j) % 4; turn++) begin
+          int last_i = tone_i[k][j];
+          tone_i[k][j] = -tone_q[k][j];
+          tone_q[k][j] = last_i;
+        end
+      end
+      tone_lock[k] = '0;
+      tone_fell[k] = '0;
+    end
+
+    // every tone on, then each tone off and on again
+    for (int phase = 0; phase < 7; phase++) begin
+      for (int k = 0; k < LANES; k++) begin
+        logic [2:0] tone = 3'b001 << ((k + (phase - 1) / 2) % 3);
+        off[k] = (phase % 2 == 1) ? tone : 3'b000;
+        free[k] = (phase == 0) ? 3'b111 : tone;
+        want[k] = ~off[k];
+      end
+      tone_phase(off, free, want, (phase == 0) ? "with every tone on" : (phase % 2 == 1) ? "with one tone off" : "with the tone back");
+
+      // LOST from the first locking cleared
+      if (phase == 0)
+        for (int k = 0; k < LANES; k++) begin
+          apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+          tone_fell[k] = '0;
+        end
+    end
+
+    // every LOST set, then cleared
+    for (int k = 0; k < LANES; k++) begin
+      expect_lock_lost(k, 3'b111, 3'b111, "after each tone off and on again");
+      apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+      expect_lock_lost(k, 3'b111, 3'b000, "after the tones");
+    end
   endtask
 
   // From shortly after the start until each lane has taken one, every lane is offered a sample at every
@@ -1671,6 +2410,9 @@
       last_accept[k] = -1000;
       outputs_seen[k] = 0;
       held_known[k] = 1'b0;
+      lock_seen[k] = '0;
+      lost_seen[k] = '0;
+      lost_falls_seen[k] = 0;
     end
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (STATUS_FAIL_LSB + MACROS > STATUS_BITS) fail($sformatf("bench: %0d fail bits do not fit MBIST_STATUS", MACROS));
