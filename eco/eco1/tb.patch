--- a/tb/acr_tb.sv
+++ b/tb/acr_tb.sv
@@ -14,6 +14,8 @@
   localparam int FILL = 2200;
   localparam int BIST_CYCLES = 5200;
   localparam int STOP_CYCLES = 900;
+  // every tracker locked from this sample on, cases nominal and bist
+  localparam int LOCKED_FROM = 600;
   localparam int APB_TIMEOUT = 200;
   localparam real APB_READY_NS = 100.0;
   localparam real WATCHDOG_NS = 1.0e6;
@@ -28,9 +30,11 @@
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
@@ -40,6 +44,7 @@
   localparam logic [31:0] STATUS_LOCK = 32'h0000_0007;
   localparam logic [31:0] STATUS_STOPPED = 32'h0000_0010;
   localparam logic [31:0] STATUS_OVERRUN = 32'h0000_0100;
+  localparam logic [31:0] STATUS_LOST = 32'h0000_7000;
 
   localparam logic [31:0] BIST_BUSY = 32'h1;
   localparam logic [31:0] BIST_DONE = 32'h2;
@@ -162,6 +167,11 @@
   real apb_setup_time = 0.0;
   real apb_done_time = 0.0;
 
+  // STATUS reads since LOST was last cleared
+  logic [2:0] lock_seen [LANES];
+  logic [2:0] lost_seen [LANES];
+  int lost_falls_seen [LANES];
+
   // TAP bookkeeping
   tap_state_t tap_state = TLR;
 
@@ -265,6 +275,8 @@
     reset_count++;
     lanes_default = 1'b1;
     for (int k = 0; k < LANES; k++) begin
+      lock_seen[k] = '0;
+      lost_seen[k] = '0;
       expected_q[k].delete();
       last_accept[k] = -1000;
       held_known[k] = 1'b0;
@@ -548,11 +560,56 @@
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
@@ -863,7 +920,7 @@
   // test cases
 
   task automatic load_case(string name);
-    string dir = {"tests/cases/", name, "/"};
+    string dir = {"build/eco1/src/tests/cases/", name, "/"};
     case_name = name;
     foreach (meta_mem[i]) meta_mem[i] = '1;
     foreach (in_mem[i]) in_mem[i] = '1;
@@ -952,6 +1009,214 @@
     if (latency_seen >= 0) $display("FIGURE latency_cycles %0d", latency_seen);
   endtask
 
+  // STATUS.LOST_k
+
+  function automatic logic [31:0] lost_bits(logic [2:0] trackers);
+    return 32'(trackers) << 12;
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
+  // before and 20 ns after it race a clk edge, and the lane takes the request the same number of clk edges
+  // after it every time. The sample is captured offset edges after the first clk edge that follows it.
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
+  // Each trial starts and ends with LOCK 7 and LOST 0 after lost_setup. LOCK_AMP 1 drops every LOCK_k at the
+  // next sample, since the level stays 0. The trackers fall in different cycles of the frame, so a trial gives
+  // one bit per tracker.
+
+  // STATUS read against the falls
+  task automatic lost_read_trial(int k, int offset, output logic [2:0] fallen);
+    logic [31:0] data;
+    apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h1);
+    aligned_access(1'b0, lane_addr(k, OFF_STATUS), '0, k, offset, data);
+    fallen = ~data[2:0];
+    if (data[14:12] != fallen)
+      fail($sformatf("lane %0d STATUS %s read with the sample at edge %0d: LOST is not the fall of LOCK of the same cycle",
+                     k, hex32(data), offset));
+    apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h0);
+    lost_sample(k, 1'b1);
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+  endtask
+
+  // LOCK_CNT 3 written against the rises of a second counted sample. LOST_k is set when the rise comes before
+  // LOCK_CNT 3 acts, which must be in the cycle after the write's register cycle.
+  task automatic lost_count_trial(int k, int offset, output logic [2:0] fallen);
+    logic [31:0] data;
+    apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h1);
+    lost_sample(k, 1'b1);
+    apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h0);
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h2);
+    lost_sample(k, 1'b1);
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+    expect_lock_lost(k, 3'b000, 3'b000, "with one sample of two counted");
+    aligned_access(1'b1, lane_addr(k, OFF_LOCK_CNT), 32'h3, k, offset, data);
+    apb_read(lane_addr(k, OFF_STATUS), data);
+    fallen = data[14:12];
+    if (data[2:0] != 3'b000)
+      fail($sformatf("lane %0d STATUS %s after LOCK_CNT 3 against the second sample", k, hex32(data)));
+    apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h1);
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+    expect_lock_lost(k, 3'b111, 3'b000, "with LOCK_CNT 1 again");
+  endtask
+
+  // write of 1 to LOST against the falls
+  task automatic lost_race_trial(int k, logic [2:0] cleared, int offset, output logic [2:0] kept);
+    logic [31:0] data;
+    apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h1);
+    aligned_access(1'b1, lane_addr(k, OFF_STATUS), lost_bits(cleared), k, offset, data);
+    apb_read(lane_addr(k, OFF_STATUS), data);
+    kept = data[14:12];
+    if (data[2:0] != 3'b000 || (kept | cleared) != 3'b111)
+      fail($sformatf("lane %0d STATUS %s after a write of %s against the falls", k, hex32(data), hex32(lost_bits(cleared))));
+    apb_write(lane_addr(k, OFF_LOCK_AMP), 32'h0);
+    lost_sample(k, 1'b1);
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+  endtask
+
+  // trial results by offset
+  localparam int SWEEP_MAX = 16;
+  typedef logic [2:0] sweep_t [SWEEP_MAX];
+
+  // last offset at which tracker j still gives first, with a single step inside the sweep
+  function automatic int sweep_edge(sweep_t results, int from, int count, int j, bit first, string what);
+    int last = -1;
+    for (int i = 0; i < count; i++)
+      if (results[i][j] == first) begin
+        if (last != i - 1) fail($sformatf("%s: tracker %0d gives %b again at offset %0d after the other value", what, j, first, from + i));
+        last = i;
+      end
+    if (last < 0 || last == count - 1)
+      fail($sformatf("%s: tracker %0d gives one value at all offsets %0d to %0d", what, j, from, from + count - 1));
+    return from + last;
+  endfunction
+
+  // Cycle rules of LOST on lane k, from sweeps of the sample's edge against aligned accesses. A fall from the
+  // last edge whose fall a read still shows lies in the read's register cycle. Reads and writes are taken to
+  // reach the lane the same number of clk edges after an aligned setup edge, so a rise from that edge must
+  // still be caught by LOCK_CNT 3, and a fall from it must keep LOST through a write of 1. The first lane
+  // searches offsets -14 to 0, the others only around the edges it found, which fell carries.
+  task automatic lost_cycles(int k, inout int fell [3]);
+    sweep_t fallen, counted, kept;
+    int from, count, margin;
+    int lo = 1000;
+    int hi = -1000;
+    bit found = fell[0] > -1000;
+    if (found) begin
+      for (int j = 0; j < 3; j++) begin
+        lo = (fell[j] < lo) ? fell[j] : lo;
+        hi = (fell[j] > hi) ? fell[j] : hi;
+      end
+      from = lo - 1;
+      count = hi - lo + 3;
+    end else begin
+      from = -14;
+      count = 15;
+    end
+    for (int i = 0; i < count; i++) lost_read_trial(k, from + i, fallen[i]);
+    for (int j = 0; j < 3; j++) begin
+      int edge_at = sweep_edge(fallen, from, count, j, 1'b1, $sformatf("lane %0d LOCK read against the falls", k));
+      if (found && edge_at != fell[j])
+        fail($sformatf("lane %0d: tracker %0d's fall first read with the sample at edge %0d, on another lane at %0d", k, j, edge_at, fell[j]));
+      fell[j] = edge_at;
+      lo = (edge_at < lo) ? edge_at : lo;
+      hi = (edge_at > hi) ? edge_at : hi;
+    end
+    note($sformatf("lane %0d: each read that first shows LOCK_k = 0 shows LOST_k = 1, trackers 0, 1, 2 fall with the sample at edge %0d, %0d, %0d or before",
+                   k, fell[0], fell[1], fell[2]));
+
+    margin = found ? 1 : 2;
+    from = lo - margin;
+    count = hi - lo + 2 * margin + 1;
+    if (!found) begin
+      for (int i = 0; i < count; i++) lost_count_trial(k, from + i, counted[i]);
+      for (int j = 0; j < 3; j++) begin
+        int edge_at = sweep_edge(counted, from, count, j, 1'b1, $sformatf("lane %0d LOCK_CNT against the rises", k));
+        if (edge_at != fell[j])
+          fail($sformatf("lane %0d tracker %0d: LOCK_CNT 3 caught the rise up to edge %0d, but a read showed the fall up to edge %0d",
+                         k, j, edge_at, fell[j]));
+      end
+      note($sformatf("lane %0d: LOCK_CNT acts in the cycle after its write's register cycle", k));
+    end
+    for (int i = 0; i < count; i++) lost_race_trial(k, 3'b111, from + i, kept[i]);
+    for (int j = 0; j < 3; j++) begin
+      int edge_at = sweep_edge(kept, from, count, j, 1'b0, $sformatf("lane %0d LOST written 1 against the falls", k));
+      if (edge_at != fell[j] - 1)
+        fail($sformatf("lane %0d LOST_%0d: a write of 1 cleared the fall up to edge %0d, which a fall in its register cycle at edge %0d must survive",
+                       k, j, edge_at, fell[j]));
+    end
+    // one bit at a time
+    for (int j = 0; j < 3; j++) begin
+      logic [2:0] one;
+      lost_race_trial(k, 3'b001 << j, fell[j] - 1, one);
+      if (one != (3'b111 & ~(3'b001 << j))) fail($sformatf("lane %0d: LOST %b after a write of 1 to LOST_%0d after its fall", k, one, j));
+      lost_race_trial(k, 3'b001 << j, fell[j], one);
+      if (one != 3'b111) fail($sformatf("lane %0d: LOST %b after a write of 1 to LOST_%0d in the cycle of its fall", k, one, j));
+    end
+    note($sformatf("lane %0d: a write of 1 clears LOST_k after a fall before its register cycle and keeps it after a fall in that cycle", k));
+  endtask
+
   // runs
 
   task automatic test_workload();
@@ -968,14 +1233,22 @@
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
+      apb_write(lane_addr(k, OFF_STATUS), lost_bits(3'b001 << k));
+      expect_lock_lost(k, 3'b111, 3'b111 & ~(3'b001 << k), $sformatf("after a write of 1 to LOST_%0d", k));
+      apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+      expect_lock_lost(k, 3'b111, 3'b000, "after a write of 1 to every LOST bit");
     end
     check_final();
     note("LOCK reads 0 on every tracker while LOCK_CNT is 0 and returns with the programmed LOCK_CNT");
+    note("LOST set by LOCK_CNT 0, kept through the rise and a write of 0, cleared bit by bit by writes of 1");
   endtask
 
   task automatic test_spacing();
@@ -985,15 +1258,17 @@
 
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
@@ -1035,7 +1310,17 @@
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
+    note($sformatf("falls of LOCK seen in traffic while polling STATUS: %0d, %0d, %0d on lanes 0, 1, 2, each with LOST set",
+                   lost_falls_seen[0], lost_falls_seen[1], lost_falls_seen[2]));
     check_final();
   endtask
 
@@ -1084,6 +1369,17 @@
         end
       join_none
     end
+    // LOST through the BIST, set by LOCK_CNT 0 and back, LOST_k cleared on lane k
+    for (int k = 0; k < LANES; k++)
+      while (lane_progress[k] < LOCKED_FROM) @(negedge clk);
+    for (int k = 0; k < LANES; k++) begin
+      apb_write(lane_addr(k, OFF_LOCK_CNT), 32'h0);
+      apb_write(lane_addr(k, OFF_LOCK_CNT), programmed_value(k, OFF_LOCK_CNT, 32'd64));
+      apb_write(lane_addr(k, OFF_STATUS), lost_bits(3'b001 << k));
+      expect_lock_lost(k, 3'b111, 3'b111 & ~(3'b001 << k), "before BIST");
+    end
+    for (int k = 0; k < LANES; k++)
+      if (lane_progress[k] >= case_event_at - 1) fail("bench: the traffic reached the BIST sample before LOST was set");
     // sample K-1 is driven half a cycle before the edge where this loop ends
     for (int k = 0; k < LANES; k++)
       while (lane_progress[k] != case_event_at - 1) @(posedge clk);
@@ -1092,25 +1388,37 @@
     repeat (200) @(negedge clk);
     apb_expect(REG_BIST, BIST_BUSY, BIST_BUSY, "BIST.BUSY during the run");
     expect_lanes_stopped(1'b1, "during BIST");
+    for (int k = 0; k < LANES; k++) expect_lock_lost(k, 3'b111, 3'b111 & ~(3'b001 << k), "during BIST");
     drain_outputs();
     note($sformatf("case bist: %0d samples match the model around a BIST", case_samples));
-    for (int k = 0; k < LANES; k++)
+    for (int k = 0; k < LANES; k++) begin
       apb_expect(lane_addr(k, OFF_STATUS), STATUS_OVERRUN | STATUS_STOPPED, 32'h0, $sformatf("lane %0d STATUS after BIST", k));
+      expect_lock_lost(k, 3'b111, 3'b111 & ~(3'b001 << k), "after BIST");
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
@@ -1203,6 +1511,38 @@
                    short_pulse ? "10 ns rst_n pulse" : "rst_n", access_name(write), delay, outcome));
   endtask
 
+  // rst_n in mid-traffic with LOCK and LOST set on every lane. The first STATUS access after the release may get
+  // PSLVERR, so the same access is made again once the core must be ready.
+  task automatic lost_reset_trial(bit write);
+    logic [31:0] rdata;
+    bit error, done;
+    int k = write ? 2 : 0;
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
@@ -1227,6 +1567,8 @@
     apb_write(lane_addr(1, OFF_DELAY), 32'd1234);
     core_reset_trial(1'b0, 2, 1'b1, lane_addr(1, OFF_DELAY), '0, 32'd1234);
     core_reset_trial(1'b1, 3, 1'b1, lane_addr(0, OFF_GAIN0), 32'h7654_3210, '0);
+    lost_reset_trial(1'b0);
+    lost_reset_trial(1'b1);
     traffic_stop = 1'b1;
     drain_outputs();
 
@@ -1280,6 +1622,31 @@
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
@@ -1291,6 +1658,22 @@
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
+    lost_preset_trial(2, 1'b1, 3'b001, 3'b110);
+    lost_preset_trial(2, 1'b0, 3'b000, 3'b110);
+    lost_preset_trial(0, 1'b1, 3'b100, 3'b011);
+    expect_lock_lost(1, 3'b111, 3'b101, "after preset_n");
+    note("preset_n leaves LOST; STATUS reads and writes of 1 to LOST in the first pclk cycle after it are served");
     drain_outputs();
     note("case nominal samples 0..1199 match the model through preset_n");
   endtask
@@ -1337,6 +1720,39 @@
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
+          apb_write(lane_addr(k, OFF_STATUS), lost_bits(3'b001 << k));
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
+    expect_lock_lost(2, 3'b111, 3'b011, "after trst_n");
+    drain_outputs();
+    note("trst_n leaves LOST; a STATUS read and a write of 1 to LOST in the first pclk cycle after it are served");
   endtask
 
   // Lane 1 overruns in two windows and the other lanes in one window between them, so that every
@@ -1365,6 +1781,7 @@
 
   task automatic test_overrun();
     int lane = 1 % LANES;
+    int fell [3] = '{-1000, -1000, -1000};
     load_case("nominal");
     program_case();
     for (int k = 0; k < LANES; k++) lane_progress[k] = -1;
@@ -1417,6 +1834,41 @@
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
+    lost_cycles(lane, fell);
+    for (int k = 0; k < LANES; k++)
+      if (k != lane) lost_cycles(k, fell);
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
+    apb_write(lane_addr(k, OFF_STATUS), lost_bits(3'b001 << k));
+    apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK | STATUS_LOST | STATUS_OVERRUN,
+               STATUS_LOCK | lost_bits(3'b111 & ~(3'b001 << k)) | STATUS_OVERRUN,
+               $sformatf("lane %0d STATUS after a write of 1 to LOST_%0d", k, k));
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_OVERRUN);
+    apb_expect(lane_addr(k, OFF_STATUS), STATUS_LOCK | STATUS_LOST | STATUS_OVERRUN, STATUS_LOCK | lost_bits(3'b111 & ~(3'b001 << k)),
+               $sformatf("lane %0d STATUS after a write of 1 to OVERRUN", k));
+    apb_write(lane_addr(k, OFF_STATUS), STATUS_LOST);
+    apb_expect(lane_addr(k, OFF_STATUS), '1, STATUS_LOCK, $sformatf("lane %0d STATUS after a write of 1 to LOST", k));
   endtask
 
   function automatic logic [31:0] rw_pattern(int k, int i, int round);
@@ -1509,6 +1961,67 @@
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
   endtask
 
   // From shortly after the start until each lane has taken one, every lane is offered a sample at every
@@ -1634,6 +2147,9 @@
       last_accept[k] = -1000;
       outputs_seen[k] = 0;
       held_known[k] = 1'b0;
+      lock_seen[k] = '0;
+      lost_seen[k] = '0;
+      lost_falls_seen[k] = 0;
     end
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     power_on();
