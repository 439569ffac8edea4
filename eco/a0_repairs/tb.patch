diff --git a/design.json b/design.json
index 2987fff..23db16a 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=reset_clk",
       "+test=reset_ring",
       "+test=reset_both",
-      "+test=abort_load"
+      "+test=abort_load",
+      "+test=reset_both_io"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/ldpc_ring_handshake_tb.sv b/tb/ldpc_ring_handshake_tb.sv
new file mode 100644
index 0000000..09adc98
--- /dev/null
+++ b/tb/ldpc_ring_handshake_tb.sv
@@ -0,0 +1,198 @@
+// Timed check of the counter snapshot crossing against clk resets
+`timescale 1ns/10fs
+
+module ldpc_ring_handshake_tb;
+
+  localparam real CLK_PERIOD_NS = 0.6779;
+  localparam real RING_PERIOD_NS = 5.0;
+  localparam real RING_PHASE_NS = 1.37;
+  localparam int RESET_CYCLES = 4;
+  localparam int STEPS = 600;
+  localparam real STEP_NS = 0.1;
+  localparam real RECOVERY_NS = 120.0;
+
+  // A handshake round is two passes through each synchronizer: at most three
+  // clk and three ring_clk edges each way, about 34 ns. A reset adds its four
+  // clk cycles, the two release edges and at most one more round, so 12
+  // ring_clk cycles between copies means the handshake has stopped.
+  localparam real COPY_GAP_LIMIT_NS = 12 * RING_PERIOD_NS;
+
+  logic clk = 1'b0;
+  logic ring_clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic ring_rst_n = 1'b0;
+  wire rst;
+  wire ring_rst;
+  wire ring_out;
+  wire [1:0] offset_clk;
+
+  // Counters as the tile keeps them: cleared by the clk reset, here counting every cycle
+  logic [15:0] count = 16'd0;
+
+  always @(posedge clk)
+    if (rst)
+      count <= 16'd0;
+    else
+      count <= count + 16'd1;
+
+  ldpc_reset_sync u_rst_sync (
+    .clk      (clk),
+    .rst_n_in (rst_n),
+    .rst_out  (rst)
+  );
+
+  wire ring_rst_n_synced;
+
+  ldpc_sync u_ring_rst_sync (
+    .clk (ring_clk),
+    .d   (ring_rst_n),
+    .q   (ring_rst_n_synced)
+  );
+
+  assign ring_rst = !ring_rst_n_synced;
+
+  ldpc_ring_node #(
+    .CNU_COUNT (4)
+  ) dut (
+    .ring_clk         (ring_clk),
+    .ring_rst         (ring_rst),
+    .ring_in          (1'b0),
+    .ring_out         (ring_out),
+    .clk              (clk),
+    .rst              (rst),
+    .offset_clk       (offset_clk),
+    .frames_decoded   (count),
+    .frames_converged (count ^ 16'h5A5A),
+    .frames_dropped   (count + 16'd3),
+    .beats_dropped    (~count),
+    .hazard_count     ({count[7:0], count[15:8]}),
+    .saturation_count (count ^ 16'hA5A5),
+    .syndrome         (count[13:0]),
+    .last_status      (count ^ 16'h0F0F)
+  );
+
+  // Clocks, asynchronous to each other
+  initial forever #(CLK_PERIOD_NS * 0.5) clk = ~clk;
+
+  initial begin
+    #(RING_PHASE_NS);
+    forever #(RING_PERIOD_NS * 0.5) ring_clk = ~ring_clk;
+  end
+
+  // Snapshot and copy, as the ring side reads them
+  wire [125:0] snapshot = {dut.snap_frames_decoded, dut.snap_frames_converged, dut.snap_frames_dropped,
+                           dut.snap_beats_dropped, dut.snap_hazard_count, dut.snap_saturation_count,
+                           dut.snap_syndrome, dut.snap_last_status};
+  wire [125:0] copy = {dut.copy_frames_decoded, dut.copy_frames_converged, dut.copy_frames_dropped,
+                       dut.copy_beats_dropped, dut.copy_hazard_count, dut.copy_saturation_count,
+                       dut.copy_syndrome, dut.copy_last_status};
+
+  realtime snapshot_change = -1000.0;
+  realtime copy_edge = -1000.0;
+  realtime gap_ns;
+  realtime close_min = 1000.0;
+  realtime close_max = 0.0;
+  realtime copy_gap_max = 0.0;
+  bit monitoring = 1'b0;
+  bit step_close = 1'b0;
+  int close_steps = 0;
+  int close_copies = 0;
+  int stalls = 0;
+  int read_faults = 0;
+  int copies = 0;
+  int steps_run = 0;
+
+  function automatic void close_copy(input realtime gap);
+    close_copies++;
+    step_close = 1'b1;
+    if (gap < close_min)
+      close_min = gap;
+    if (gap > close_max)
+      close_max = gap;
+  endfunction
+
+  // Every load that changes the snapshot, against a copy in the same time step
+  always @(snapshot) begin
+    snapshot_change = $realtime;
+    if (monitoring && copy_edge == $realtime)
+      close_copy(0.0);
+  end
+
+  // Copy edges, with the enable as it stands before the edge
+  always @(posedge ring_clk) begin
+    if (!ring_rst && dut.request && dut.acknowledge_ring) begin
+      if (monitoring) begin
+        gap_ns = $realtime - snapshot_change;
+        if (gap_ns < CLK_PERIOD_NS && snapshot_change != $realtime)
+          close_copy(gap_ns);
+        if ($realtime - copy_edge > copy_gap_max)
+          copy_gap_max = $realtime - copy_edge;
+      end
+      copy_edge = $realtime;
+      copies++;
+    end
+  end
+
+  // Handshake stopped
+  always @(posedge ring_clk)
+    if (monitoring && $realtime - copy_edge > COPY_GAP_LIMIT_NS) begin
+      stalls++;
+      copy_edge = $realtime;
+    end
+
+  // While rst_n is low a copy may only finish the handshake that was open
+  // before the reset, so reads return the snapshot from before it
+  logic [125:0] snapshot_before;
+
+  always @(negedge rst_n)
+    snapshot_before = snapshot;
+
+  always @(posedge ring_clk)
+    if (monitoring && !rst_n && !ring_rst && dut.request && dut.acknowledge_ring && snapshot !== snapshot_before)
+      read_faults++;
+
+  initial begin
+    // Both resets, long enough for both clocks
+    #(RING_PERIOD_NS * 64);
+    ring_rst_n = 1'b1;
+    rst_n = 1'b1;
+    #(RECOVERY_NS);
+    monitoring = 1'b1;
+
+    for (int step = 0; step < STEPS; step++) begin
+      steps_run = step;
+      step_close = 1'b0;
+      fork : request_wait
+        @(posedge dut.request);
+        #(COPY_GAP_LIMIT_NS);
+      join_any
+      disable request_wait;
+      if (!dut.request)
+        break;
+      #(step * STEP_NS);
+      rst_n = 1'b0;
+      #(RESET_CYCLES * CLK_PERIOD_NS);
+      rst_n = 1'b1;
+      #(RECOVERY_NS);
+      if (step_close)
+        close_steps++;
+      steps_run = step + 1;
+    end
+
+    if (steps_run != STEPS)
+      stalls++;
+    if (close_copies == 0)
+      close_min = 0.0;
+    if (close_steps == 0 && stalls == 0 && read_faults == 0)
+      $display("HANDSHAKE PASS: %0d clk resets, no copy within %0.1f ps of a snapshot change, %0d copies, longest gap %0.1f ns",
+               STEPS, CLK_PERIOD_NS * 1000.0, copies, copy_gap_max);
+    else begin
+      $display("HANDSHAKE FAIL: %0d of %0d clk resets run, %0d with a copy %0.0f to %0.0f ps after a snapshot change (%0d copies), %0d stalls over %0.0f ns, %0d reads changed in reset",
+               steps_run, STEPS, close_steps, close_min * 1000.0, close_max * 1000.0, close_copies, stalls,
+               COPY_GAP_LIMIT_NS, read_faults);
+      $error("handshake race");
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tb/ldpc_ring_reset_race_tb.sv b/tb/ldpc_ring_reset_race_tb.sv
new file mode 100644
index 0000000..eeb236a
--- /dev/null
+++ b/tb/ldpc_ring_reset_race_tb.sv
@@ -0,0 +1,274 @@
+// Timed check of the ring reset against the edge that samples a packet's last bit
+`timescale 1ns/10fs
+
+module ldpc_ring_reset_race_tb;
+
+  localparam real CLK_PERIOD_NS = 0.6779;
+  localparam real RING_PERIOD_NS = 5.0;
+  localparam real RING_PHASE_NS = 1.37;
+  localparam int RESET_CYCLES = 60;
+
+  // Setup of the flops that hold out_shift after the scan swap. The largest is
+  // SDFHx1_ASAP7_75t_L, pin D, 59.8 ps at the corner of its rise table in
+  // asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib (the SLVT twins and DFFHQNx1 are
+  // below it), rounded up.
+  localparam longint SETUP_FS = 60_000;
+
+  // Point layout in ring_clk edges, counted from the edge that samples the
+  // written packet's start bit. Its 30th bit is sampled at edge 29 and it
+  // leaves at edges 30 to 59. The reset ends near edge 90, and a read of
+  // CONTROL goes in at edge 100 and comes back at edges 130 to 159.
+  localparam int LAST_BIT_EDGE = 29;
+  localparam int WRITE_OUT_EDGE = 30;
+  localparam int READ_EDGE = 100;
+  localparam int READ_OUT_EDGE = 130;
+  localparam int POINT_EDGES = 170;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic ring_clk = 1'b0;
+  logic ring_rst_n = 1'b0;
+  logic ring_in = 1'b0;
+  wire ring_out;
+  wire [63:0] out_data;
+  wire out_valid;
+  wire out_sof;
+  wire [15:0] out_status;
+  wire [15:0] scan_out;
+
+  ldpc_tile dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .in_data    (64'd0),
+    .in_valid   (1'b0),
+    .in_sof     (1'b0),
+    .out_data   (out_data),
+    .out_valid  (out_valid),
+    .out_sof    (out_sof),
+    .out_status (out_status),
+    .ring_clk   (ring_clk),
+    .ring_rst_n (ring_rst_n),
+    .ring_in    (ring_in),
+    .ring_out   (ring_out),
+    .test_mode  (1'b0),
+    .scan_en    (1'b0),
+    .scan_in    (16'd0),
+    .scan_out   (scan_out)
+  );
+
+  // Clocks, asynchronous to each other. The clk domain stays in reset.
+  initial forever #(CLK_PERIOD_NS * 0.5) clk = ~clk;
+
+  initial begin
+    #(RING_PHASE_NS);
+    forever #(RING_PERIOD_NS * 0.5) ring_clk = ~ring_clk;
+  end
+
+  function automatic longint now_fs();
+    return longint'($realtime * 1.0e6);
+  endfunction
+
+  // Packet fields
+  function automatic logic [29:0] packet(input logic done, input logic [15:0] data, input logic [3:0] address,
+                                         input logic [6:0] hops, input logic write);
+    return {done, data, address, hops, write, 1'b1};
+  endfunction
+
+  localparam logic [3:0] CONTROL = 4'h1;
+  localparam logic [29:0] WRITE_SENT = packet(1'b0, 16'd3, CONTROL, 7'd1, 1'b1);
+  localparam logic [29:0] WRITE_PASSED = packet(1'b0, 16'd3, CONTROL, 7'd0, 1'b1);
+  localparam logic [29:0] READ_SENT = packet(1'b0, 16'd0, CONTROL, 7'd0, 1'b0);
+  localparam logic [29:0] READ_SERVED = packet(1'b1, 16'd1, CONTROL, 7'd0, 1'b0);
+
+  // Input of out_shift
+  wire [29:0] load_value = (dut.u_ring_node.last_bit & !dut.u_ring_node.ring_rst) ? dut.u_ring_node.packet_out
+                                                                                 : {1'b0, dut.u_ring_node.out_shift[29:1]};
+
+  // Every change of each bit. A change at an edge's own time stamp is made by
+  // that edge and belongs to the next cycle, so the change before it is kept too.
+  longint change_fs [30];
+  longint change_before_fs [30];
+  logic [29:0] load_seen = 'x;
+
+  always @(load_value) begin
+    for (int i = 0; i < 30; i++)
+      if (load_value[i] !== load_seen[i] && change_fs[i] != now_fs()) begin
+        change_before_fs[i] = change_fs[i];
+        change_fs[i] = now_fs();
+      end
+    load_seen = load_value;
+  end
+
+  // Setup window at every ring_clk edge
+  bit monitoring = 1'b0;
+  bit point_late = 1'b0;
+  longint point_gap_fs = 0;
+  int late_edges = 0;
+
+  always @(posedge ring_clk) begin
+    longint edge_fs;
+    longint gap_fs;
+    logic [29:0] late;
+    edge_fs = now_fs();
+    late = '0;
+    for (int i = 0; i < 30; i++) begin
+      gap_fs = edge_fs - ((change_fs[i] < edge_fs) ? change_fs[i] : change_before_fs[i]);
+      if (gap_fs < SETUP_FS) begin
+        late[i] = 1'b1;
+        if (monitoring)
+          point_gap_fs = gap_fs;
+      end
+    end
+    if (monitoring && late != '0) begin
+      late_edges++;
+      point_late = 1'b1;
+
+      // A flop whose input changed inside its setup window settles to either
+      // value, each on its own. Set those bits of out_shift at random just
+      // after the edge, so that a mixed packet shows on ring_out.
+      #0.001;
+      for (int i = 0; i < 30; i++)
+        if (late[i])
+          dut.u_ring_node.out_shift[i] = 1'($urandom_range(1, 0));
+    end
+  end
+
+  // Sweep of the ring_rst_n fall against the last-bit edge, in ps
+  localparam int OFFSET_FIRST = -200;
+  localparam int OFFSET_LAST = 200;
+
+  // One point
+  logic stream [POINT_EDGES];
+  logic samples [POINT_EDGES];
+  longint edge_times_fs [POINT_EDGES];
+  longint fall_fs;
+
+  int points = 0;
+  int failed_points = 0;
+  int left = 0;
+  int late_points = 0;
+  int late_first = 0;
+  int late_last = 0;
+  int changed = 0;
+  int lost = 0;
+  int read_errors = 0;
+  int stray_bits = 0;
+
+  function automatic logic [29:0] window(input int first);
+    logic [29:0] bits;
+    for (int i = 0; i < 30; i++)
+      bits[i] = samples[first + i];
+    return bits;
+  endfunction
+
+  task automatic run_point(input int offset_ps);
+    logic [29:0] written;
+    logic [29:0] read;
+    bit must_leave;
+    int strays;
+    string problems;
+
+    for (int k = 0; k < POINT_EDGES; k++)
+      stream[k] = 1'b0;
+    for (int i = 0; i < 30; i++) begin
+      stream[i] = WRITE_SENT[i];
+      stream[READ_EDGE + i] = READ_SENT[i];
+    end
+    point_late = 1'b0;
+
+    // Called at a falling edge, half a cycle before edge 0
+    fork
+      begin : driver
+        for (int k = 0; k < POINT_EDGES; k++) begin
+          ring_in = stream[k];
+          @(negedge ring_clk);
+        end
+      end
+      begin : sampler
+        for (int k = 0; k < POINT_EDGES; k++) begin
+          @(posedge ring_clk);
+          samples[k] = ring_out;
+          edge_times_fs[k] = now_fs();
+        end
+      end
+      begin : ring_reset
+        #(RING_PERIOD_NS * (LAST_BIT_EDGE + 0.5) + offset_ps * 0.001);
+        ring_rst_n = 1'b0;
+        fall_fs = now_fs();
+        repeat (RESET_CYCLES) @(posedge ring_clk);
+        @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+      end
+    join
+
+    // A packet whose 30th bit is sampled at the first or second edge that
+    // samples ring_rst_n low still leaves whole, so here it must leave once
+    // ring_rst_n falls after edge 27.
+    must_leave = (fall_fs > edge_times_fs[LAST_BIT_EDGE - 2]);
+
+    written = window(WRITE_OUT_EDGE);
+    read = window(READ_OUT_EDGE);
+    strays = 0;
+    for (int k = 0; k < POINT_EDGES; k++)
+      if (samples[k] !== 1'b0 && !(k >= WRITE_OUT_EDGE && k < WRITE_OUT_EDGE + 30)
+          && !(k >= READ_OUT_EDGE && k < READ_OUT_EDGE + 30))
+        strays++;
+
+    problems = "";
+    points++;
+    if (point_late) begin
+      late_points++;
+      if (late_points == 1)
+        late_first = offset_ps;
+      late_last = offset_ps;
+      problems = {problems, $sformatf(", out_shift input changed %0.2f ps before an edge", point_gap_fs * 0.001)};
+    end
+    if (written === WRITE_PASSED) begin
+      left++;
+    end else if (written === 30'd0) begin
+      if (must_leave) begin
+        lost++;
+        problems = {problems, ", packet lost"};
+      end
+    end else begin
+      changed++;
+      problems = {problems, $sformatf(", packet left as %08h instead of %08h", written, WRITE_PASSED)};
+    end
+    if (read !== READ_SERVED) begin
+      read_errors++;
+      problems = {problems, $sformatf(", CONTROL read returned %08h instead of %08h", read, READ_SERVED)};
+    end
+    if (strays != 0) begin
+      stray_bits += strays;
+      problems = {problems, $sformatf(", %0d stray bits on ring_out", strays)};
+    end
+    if (problems != "") begin
+      failed_points++;
+      $display("point %0d ps%s", offset_ps, problems);
+    end
+  endtask
+
+  initial begin
+    // Power-up ring reset, long enough to empty out_shift
+    repeat (RESET_CYCLES + 4) @(posedge ring_clk);
+    @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    repeat (40) @(negedge ring_clk);
+    monitoring = 1'b1;
+
+    for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++)
+      run_point(offset);
+
+    if (failed_points == 0 && points == OFFSET_LAST - OFFSET_FIRST + 1)
+      $display("RING RESET RACE PASS: %0d points, ring_rst_n falling %0d to %0d ps from the last-bit edge, packet left at %0d, no input change of out_shift within %0d ps before an edge, CONTROL read 1 after every reset",
+               points, OFFSET_FIRST, OFFSET_LAST, left, SETUP_FS / 1000);
+    else begin
+      $display("RING RESET RACE FAIL: %0d of %0d points failed, packet left at %0d; %0d points with out_shift's input changing within %0d ps before an edge (%0d edges, offsets %0d to %0d ps), %0d changed packets, %0d packets lost, %0d wrong CONTROL reads, %0d stray bits",
+               failed_points, points, left, late_points, SETUP_FS / 1000, late_edges, late_first, late_last,
+               changed, lost, read_errors, stray_bits);
+      $error("ring reset race");
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tb/ldpc_tile_tb.sv b/tb/ldpc_tile_tb.sv
index c8735a8..56c7517 100644
--- a/tb/ldpc_tile_tb.sv
+++ b/tb/ldpc_tile_tb.sv
@@ -16,6 +16,8 @@ module ldpc_tile_tb;
   // No frame finishes before the end of global slot 7
   localparam int EARLIEST_FINISH = FIRST_SWEEP + 8 * SLOT_CYCLES;
   localparam int RESET_CYCLES = 4;
+  localparam int RING_RESET_CYCLES = 60;
+  localparam int RING_DRAIN_EDGES = 30;
   localparam int RING_DELAY = 30;
   localparam int RING_BITS = 30;
   localparam int SNAPSHOT_AGE = 40;
@@ -788,7 +790,8 @@ module ldpc_tile_tb;
   int transmit_id = 0;
   longint transmit_start_edge = 0;
   realtime transmit_start_time = 0;
-  bit ring_reset_seen = 1'b0;
+  int ring_reset_edges = 0;
+  logic raw_bits[$];
 
   function automatic packet_t make_packet(input bit write, input int hops, input int address,
                                           input logic [15:0] data, input bit done = 1'b0);
@@ -855,9 +858,24 @@ module ldpc_tile_tb;
     ring_finished[id % 256] = 1'b1;
   endfunction
 
+  // The ring domain is in reset at every edge whose second edge before sampled
+  // ring_rst_n low, as behind the two-flop synchronizer. ring_reset_due is set
+  // while the coming rising edge is one of them.
+  logic [1:0] ring_rst_n_samples = 2'b00;
+  wire ring_reset_due = !ring_rst_n_samples[1];
+
+  always @(posedge ring_clk) begin : ring_reset_sampling
+    ring_rst_n_samples <= {ring_rst_n_samples[0], ring_rst_n};
+  end
+
   // Node behaviour when the 30th bit arrives
   function automatic void land_packet(input packet_t packet, input int id, input longint start_edge);
     return_t entry;
+    // Still arriving at an edge of the reset
+    if (ring_reset_due) begin
+      finish_packet(id, packet, 1'b1);
+      return;
+    end
     entry.packet = packet;
     entry.due_edge = start_edge + RING_DELAY;
     entry.id = id;
@@ -893,40 +911,26 @@ module ldpc_tile_tb;
     returns.push_back(entry);
   endfunction
 
-  // Ring edges since the reset released; the first two are not sampled
-  int ring_release_edges = 0;
-
-  always @(posedge ring_clk) begin : ring_release_count
-    if (!ring_rst_n)
-      ring_release_edges <= 0;
-    else if (ring_release_edges < 3)
-      ring_release_edges <= ring_release_edges + 1;
-  end
-
+  // Edges of the reset, CONTROL back to 1
   always @(posedge ring_clk) begin : ring_reset_model
-    if (!ring_rst_n) begin
-      ring_reset_seen <= 1'b1;
+    if (ring_reset_due) begin
+      ring_reset_edges <= ring_reset_edges + 1;
       ring_control = 1;
       ring_control_time = $realtime;
       ring_release_time = $realtime;
-      while (returns.size() > 0) begin
-        finish_packet(returns[0].id, returns[0].packet, 1'b1);
-        void'(returns.pop_front());
-      end
     end else begin
-      ring_reset_seen <= 1'b0;
+      ring_reset_edges <= 0;
     end
   end
 
+  // The tile upstream shares the ring reset, so a packet it has begun goes out
+  // whole and none begins at an edge of the reset
   always @(negedge ring_clk) begin : ring_transmitter
     ring_in = 1'b0;
-    if (!ring_rst_n) begin
-      if (transmit_active) begin
-        finish_packet(transmit_id, transmit_packet, 1'b1);
-        transmit_active = 1'b0;
-      end
+    if (raw_bits.size() > 0) begin
+      ring_in = raw_bits.pop_front();
     end else begin
-      if (!transmit_active && transmit_queue.size() > 0 && ring_release_edges >= 2) begin
+      if (!transmit_active && transmit_queue.size() > 0 && !ring_reset_due) begin
         transmit_packet = transmit_queue.pop_front();
         transmit_id = transmit_ids.pop_front();
         transmit_active = 1'b1;
@@ -955,14 +959,10 @@ module ldpc_tile_tb;
 
   always @(negedge ring_clk) begin : ring_monitor
     ring_monitor_edge = ring_edge_count + 1;
+    if (checking && ring_reset_edges >= RING_DRAIN_EDGES && ring_out !== 1'b0)
+      fail($sformatf("ring_out %b at edge %0d of a ring reset", ring_out, ring_reset_edges));
     if (!checking) begin
       receive_active = 1'b0;
-    end else if (ring_reset_seen) begin
-      if (ring_out !== 1'b0)
-        fail("ring_out not 0 in ring reset");
-      receive_active = 1'b0;
-    end else if (!ring_rst_n) begin
-      receive_active = 1'b0;
     end else if (receive_active) begin
       receive_bits[receive_count] = ring_out;
       receive_count++;
@@ -1057,11 +1057,14 @@ module ldpc_tile_tb;
     release_edge = edge_count;
   endtask
 
-  task automatic ring_reset();
-    @(posedge ring_clk);
-    #(ring_period_ns * 0.4ns);
+  // The shortest ring reset, from now or from 0.4 of a period after the next edge
+  task automatic ring_reset(input bit at_once = 1'b0);
+    if (!at_once) begin
+      @(posedge ring_clk);
+      #(ring_period_ns * 0.4ns);
+    end
     ring_rst_n = 1'b0;
-    repeat (RESET_CYCLES) @(posedge ring_clk);
+    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
     #(ring_period_ns * 0.4ns);
     ring_rst_n = 1'b1;
   endtask
@@ -1077,10 +1080,80 @@ module ldpc_tile_tb;
     #(clk_period_ns * RESET_CYCLES * 1ns);
     rst_n = 1'b1;
     release_edge = edge_count;
-    #((ring_period_ns - clk_period_ns) * RESET_CYCLES * 1ns);
+    #((ring_period_ns * RING_RESET_CYCLES - clk_period_ns * RESET_CYCLES) * 1ns);
     ring_rst_n = 1'b1;
   endtask
 
+  // Last rising edges of both clocks, to place a reset ahead of time
+  realtime clk_rise_time = 0;
+  realtime clk_rise_period = 0;
+  realtime ring_rise_time = 0;
+
+  always @(posedge clk) begin : clk_rise_timer
+    clk_rise_period = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+  end
+
+  always @(posedge ring_clk) begin : ring_rise_timer
+    ring_rise_time = $realtime;
+  end
+
+  function automatic real ring_edge_distance(input realtime moment);
+    real phase;
+    phase = moment - ring_rise_time;
+    phase = phase - ring_period_ns * $floor(phase / ring_period_ns);
+    return (phase < ring_period_ns - phase) ? phase : ring_period_ns - phase;
+  endfunction
+
+  // Both resets with rst_n falling in the cycle after clk edge assert_edge and
+  // held for clk_cycles edges. ring_rst_n falls ring_lead ring_clk periods
+  // earlier, or later when ring_lead is negative, and is held for the minimum.
+  // rst_n falls after the falling edge of clk, so the output checker still
+  // judges the beat that the first edge of the reset samples. Of the moments
+  // left in the cycle, the one farthest from a ring_clk rising edge is taken.
+  task automatic both_reset_at(input longint assert_edge, input int ring_lead, input int clk_cycles,
+                               output longint release_edge);
+    real fractions [0:3] = '{0.6, 0.7, 0.8, 0.9};
+    realtime edge_time;
+    realtime clk_fall;
+    realtime ring_fall;
+    realtime moment;
+    longint lead_edges;
+    lead_edges = (ring_lead > 0) ? longint'($ceil(ring_lead * ring_period_ns / clk_period_ns)) : 0;
+    if (edge_count > assert_edge - lead_edges - 2) begin
+      fail($sformatf("bench: both resets for clk cycle %0d placed too late", assert_edge));
+      finish_run();
+    end
+    wait_until(assert_edge - lead_edges - 2);
+    edge_time = clk_rise_time + (assert_edge - edge_count) * clk_rise_period;
+    clk_fall = edge_time + fractions[0] * clk_rise_period;
+    foreach (fractions[i]) begin
+      moment = edge_time + fractions[i] * clk_rise_period;
+      if (ring_edge_distance(moment) > ring_edge_distance(clk_fall))
+        clk_fall = moment;
+    end
+    ring_fall = clk_fall - ring_lead * ring_period_ns;
+    fork
+      begin
+        #((ring_fall - $realtime) * 1ns);
+        ring_rst_n = 1'b0;
+        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
+        #(ring_period_ns * 0.4ns);
+        ring_rst_n = 1'b1;
+      end
+      begin
+        #((clk_fall - $realtime) * 1ns);
+        if (edge_count != assert_edge)
+          fail($sformatf("bench: rst_n falls after clk cycle %0d, not %0d", edge_count, assert_edge));
+        rst_n = 1'b0;
+        repeat (clk_cycles) @(posedge clk);
+        #(clk_period_ns * 0.4ns);
+        rst_n = 1'b1;
+        release_edge = edge_count;
+      end
+    join
+  endtask
+
   // Input, decode and ring traffic finished
   task automatic wait_quiet();
     wait_until(input_end() + 2);
@@ -1362,16 +1435,63 @@ module ldpc_tile_tb;
   // decode normally. After an idle input the loader completes positions 0, 1
   // and 10 six cycles after their last beat, so the gap lands there for those
   // positions.
+  //
+  // That frame then hands over to a chain of frames, each followed by one cut
+  // in the cycle in which the unpacker releases position k of the frame before
+  // (cycle 17,073 + E(k) of its timeline, E(k) = 39 (k + 1) for k < 10, then
+  // 420 and 450), and the frame after the cut must decode normally.
+  // +release_case=N runs the chain's case N alone.
+  localparam int RELEASE_CASES = 4;
+  localparam int RELEASE_CYCLE = 17073;
+
+  function automatic int release_end(input int position);
+    return (position < 10) ? 39 * (position + 1) : (position == 10) ? 420 : 450;
+  endfunction
+
   task automatic test_abort_load();
     longint start;
+    longint decoded;
+    longint cut;
     int position;
+    int only_case;
+    int positions [0:RELEASE_CASES-1] = '{2, 10, 11, 6};
+    int extra_spacing [0:RELEASE_CASES-1] = '{0, 0, 150, 40};
+    bit by_sof [0:RELEASE_CASES-1] = '{1'b0, 1'b1, 1'b0, 1'b1};
+    int frames [0:RELEASE_CASES-1];
+    int beat;
+    string cause;
     position = 1;
+    only_case = -1;
     void'($value$plusargs("position=%d", position));
+    void'($value$plusargs("release_case=%d", only_case));
     load_set(SET_WORKLOAD);
     load_set(SET_SATURATE);
+    load_set(SET_CONVERGE);
+    frames[0] = set_frame(SET_WORKLOAD, 4);
+    frames[1] = set_frame(SET_WORKLOAD, 5);
+    frames[2] = set_frame(SET_CONVERGE, 2);
+    frames[3] = set_frame(SET_SATURATE, 0);
     start = edge_count + 40;
     schedule_frame(set_frame(SET_WORKLOAD, 0), start, POSITION_BEATS * (position + 1) + 6);
-    schedule_frame(set_frame(SET_SATURATE, 1), start + SPACING);
+    decoded = start + SPACING;
+    schedule_frame(set_frame(SET_SATURATE, 1), decoded);
+
+    // Cuts at a position release of the frame before
+    for (int i = 0; i < RELEASE_CASES; i++) begin
+      if (only_case >= 0 && i != only_case)
+        continue;
+      cut = decoded + SPACING + extra_spacing[i];
+      beat = RELEASE_CYCLE + release_end(positions[i]) - int'(cut - decoded);
+      cause = by_sof[i] ? "in_sof" : "gap";
+      note($sformatf("%s at beat %0d of the frame at cycle %0d, as position %0d of the frame at cycle %0d is released",
+                     cause, beat, cut, positions[i], decoded));
+      if (by_sof[i])
+        schedule_frame(set_frame(SET_WORKLOAD, 0), cut, -1, beat);
+      else
+        schedule_frame(set_frame(SET_WORKLOAD, 0), cut, beat);
+      decoded = cut + SPACING;
+      schedule_frame(frames[i], decoded);
+    end
     end_run();
   endtask
 
@@ -1479,7 +1599,7 @@ module ldpc_tile_tb;
     wait_until(start + SPACING + FIRST_SWEEP + pick(300, 9000));
     ring_post(make_packet(1'b1, 0, REG_CONTROL, 16'(other_offset)), id);
     wait (transmit_active && transmit_id == id);
-    wait_ring(pick(3, 27));
+    wait_ring(pick(1, 25));
     ring_reset();
     ring_wait(id, result, lost);
     if (!lost)
@@ -1487,9 +1607,54 @@ module ldpc_tile_tb;
     ring_check(REG_CONTROL);
     wait_ring(SETTLE_RING_CYCLES);
     check_registers();
+    ring_reset_in_passing();
+    ring_reset_while_leaving();
     end_run();
   endtask
 
+  // A read for a tile 53 hops on passes while the node leaves reset. The last
+  // edge to sample ring_rst_n low takes packet bit 3 and the last edge of the
+  // reset bit 5. Its bits 6 to 29 and six zeros would read as write(CONTROL, 3)
+  // with hops 0. The packet is lost, CONTROL stays 1 and nothing comes out.
+  task automatic ring_reset_in_passing();
+    packet_t packet;
+    ring_idle();
+    packet = make_packet(1'b0, 53, REG_ID, 16'd196);
+    fork
+      ring_reset();
+      begin
+        wait (!ring_rst_n);
+        repeat (RING_RESET_CYCLES - 4) @(posedge ring_clk);
+        for (int i = 0; i < RING_BITS; i++)
+          raw_bits.push_back(packet[i]);
+      end
+    join
+    wait (raw_bits.size() == 0);
+    wait_ring(2 * RING_BITS);
+    ring_check(REG_CONTROL);
+    if (ring_control != 1)
+      fail("bench: CONTROL not at its reset value");
+  endtask
+
+  // A write for the next tile is leaving when the ring reset falls between
+  // edges 42 and 43 of its timeline: it must leave whole or not at all.
+  task automatic ring_reset_while_leaving();
+    int id;
+    bit lost;
+    packet_t result;
+    ring_idle();
+    wait_ring(RING_BITS);
+    ring_post(make_packet(1'b1, 1, REG_CONTROL, 16'h0003), id);
+    wait (transmit_active && transmit_id == id);
+    while (ring_edge_count < transmit_start_edge + 42)
+      @(negedge ring_clk);
+    ring_reset(1'b1);
+    ring_wait(id, result, lost);
+    if (lost)
+      fail("ring packet leaving the node lost to a ring reset");
+    ring_check(REG_CONTROL);
+  endtask
+
   task automatic test_reset_both();
     longint start;
     longint assert_edge;
@@ -1514,12 +1679,16 @@ module ldpc_tile_tb;
       both_reset(release_edge);
       begin
         wait (!ring_rst_n);
-        ring_post(make_packet(1'b0, 0, REG_ID, 16'h0), ids[0]);
-        ring_post(make_packet(1'b0, 0, REG_CONTROL, 16'h0), ids[1]);
         wait (rst_n);
         schedule_burst(edge_count + 3, 1, 1'b1);
         schedule_frame(set_frame(SET_SATURATE, 2), edge_count + 4);
       end
+      // Posted once the reset has taken effect, so they go at the first accepted edge after it
+      begin
+        wait (ring_reset_edges > 0);
+        ring_post(make_packet(1'b0, 0, REG_ID, 16'h0), ids[0]);
+        ring_post(make_packet(1'b0, 0, REG_CONTROL, 16'h0), ids[1]);
+      end
     join
     $display("note %s: both resets asserted after cycle %0d of the frame timeline, clk cycle %0d",
              test_name, release_edge - RESET_CYCLES - start, release_edge - RESET_CYCLES);
@@ -1534,6 +1703,174 @@ module ldpc_tile_tb;
     end_run();
   endtask
 
+  // Both resets while frames come in and go out. A case at input beat b
+  // samples beat b at the first edge of the reset, and a case at output beat k
+  // stops beat k, so beat k - 1 is the last to leave. Every case ends with
+  // stray beats inside the reset and in the three edges after it, then a frame
+  // at the fourth edge that must decode normally. That frame has the input of
+  // the frame with the other offset but is decoded with offset 1, so a stale
+  // offset shows in its output. The first two output cases cut a frame decoded
+  // with the other offset, written once the frame before has latched its own.
+  // The last one cuts a frame that does not converge, whose SYNDROME is not 0.
+  // +reset_case=N runs case N alone, with the same drawn points.
+  int io_frame = -1;
+
+  function automatic bit same_input(input int frame, input int other);
+    for (int beat = 0; beat < IN_BEATS; beat++)
+      if (lib_in[frame * IN_BEATS + beat] !== lib_in[other * IN_BEATS + beat])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // first_edge is the first clk edge of the reset; accept returns the edge of the next frame
+  task automatic both_io_reset(input string label, input longint first_edge, input int ring_lead,
+                               input int clk_cycles, output longint accept);
+    longint assert_edge;
+    longint release_due;
+    longint release_edge;
+    int ids [0:1];
+    packet_t result;
+    bit lost;
+    string ring_text;
+    assert_edge = first_edge - 1;
+    release_due = assert_edge + clk_cycles;
+    cut_jobs(assert_edge + 2);
+    schedule_burst(assert_edge + 2, clk_cycles + 1, 1'b1);
+    schedule_burst(release_due + 3, 1, 1'b1);
+    schedule_frame(io_frame, release_due + 4);
+    fork
+      both_reset_at(assert_edge, ring_lead, clk_cycles, release_edge);
+      // Posted once the ring reset has taken effect, so they go at the first accepted edge after it
+      begin
+        wait (ring_reset_edges > 0);
+        ring_post(make_packet(1'b0, 0, REG_ID, 16'h0), ids[0]);
+        ring_post(make_packet(1'b0, 0, REG_CONTROL, 16'h0), ids[1]);
+      end
+    join
+    if (release_edge != release_due)
+      fail($sformatf("bench: rst_n released after clk cycle %0d, not %0d", release_edge, release_due));
+    if (ring_lead > 0)
+      ring_text = $sformatf("ring_rst_n %0d ring_clk cycles before", ring_lead);
+    else if (ring_lead < 0)
+      ring_text = $sformatf("ring_rst_n %0d ring_clk cycles after", -ring_lead);
+    else
+      ring_text = "ring_rst_n with it";
+    $display("note %s: %s, rst_n low at clk cycles %0d to %0d, %s", test_name, label, first_edge,
+             release_edge, ring_text);
+    foreach (ids[i]) begin
+      ring_wait(ids[i], result, lost);
+      if (lost)
+        fail("ring packet at the first accepted edge after the resets lost");
+    end
+
+    // The model leaves these two open from the new frame's first sweep, so they go first
+    ring_check(REG_SATURATION_COUNT);
+    ring_check(REG_SYNDROME);
+    wait_ring(SETTLE_RING_CYCLES);
+    check_registers();
+    accept = release_due + 4;
+  endtask
+
+  // A reset stops output beat k when its first edge is the one that samples beat k - 1
+  function automatic longint output_stop_edge(input longint victim, input int beat);
+    return victim + LATENCY - 1 + beat;
+  endfunction
+
+  // The frame whose output a case cuts, at one spacing after the frame of the case before
+  task automatic io_output_victim(input longint accept, input int frame, output longint victim);
+    if (accept >= 0)
+      wait_until(accept + FIRST_SWEEP + 300);
+    if (ring_control != lib_offset[frame]) begin
+      ring_write(REG_CONTROL, 16'(lib_offset[frame]));
+      wait_ring(SETTLE_RING_CYCLES);
+    end
+    victim = (accept >= 0) ? accept + SPACING : edge_count + 40;
+    schedule_frame(frame, victim);
+  endtask
+
+  task automatic test_reset_both_io();
+    longint start;
+    longint accept;
+    longint victim;
+    int only_case;
+    int cases;
+    int in_beat;
+    int out_beat;
+    int lead;
+    int lag;
+    int lag_edges;
+    int hold;
+    only_case = 0;
+    void'($value$plusargs("reset_case=%d", only_case));
+    pick_other_offset();
+    load_set(SET_CONVERGE);
+    load_set(SET_NOISY);
+    for (int frame = 0; frame < lib_frames; frame++)
+      if (io_frame < 0 && lib_offset[frame] == 1 && same_input(frame, other_frame))
+        io_frame = frame;
+    if (io_frame < 0) begin
+      fail($sformatf("bench: no frame for offset 1 with the input of %s", frame_label(other_frame)));
+      finish_run();
+    end
+
+    in_beat = pick_reset_point(1, IN_BEATS - 1);
+    out_beat = pick_reset_point(1, OUT_BEATS - 2);
+    lead = pick_reset_point(2, 8);
+    lag = pick_reset_point(2, 8);
+    hold = pick_reset_point(RESET_CYCLES, 40);
+    lag_edges = int'($ceil(lag * ring_period_ns / clk_period_ns));
+    $display("note %s: drawn input beat %0d, output beat %0d, ring_rst_n %0d ring_clk cycles before rst_n and %0d after it, rst_n low %0d clk cycles past ring_rst_n",
+             test_name, in_beat, out_beat, lead, lag, hold);
+    $display("note %s: %s after every reset, %s cut with offset %0d", test_name, frame_label(io_frame),
+             frame_label(other_frame), other_offset);
+    accept = -1;
+    cases = 0;
+
+    // Frame input, both resets at once
+    if (only_case == 0 || only_case == 1) begin
+      start = edge_count + 40;
+      schedule_frame(other_frame, start);
+      both_io_reset($sformatf("case 1 at input beat %0d", in_beat), start + in_beat, 0, RESET_CYCLES, accept);
+      cases++;
+    end
+
+    // Frame output with the next frame coming in, ring_rst_n first
+    if (only_case == 0 || only_case == 2) begin
+      io_output_victim(accept, other_frame, victim);
+      schedule_frame(set_frame(SET_WORKLOAD, 1), victim + SPACING);
+      both_io_reset($sformatf("case 2 at output beat %0d and input beat %0d", out_beat,
+                              LATENCY - 1 - SPACING + out_beat),
+                    output_stop_edge(victim, out_beat), lead, RESET_CYCLES, accept);
+      cases++;
+    end
+
+    // First output beat with the next frame's in_sof, ring_rst_n later and
+    // both low together for hold cycles at least
+    if (only_case == 0 || only_case == 3) begin
+      io_output_victim(accept, other_frame, victim);
+      schedule_frame(set_frame(SET_CONVERGE, 0), output_stop_edge(victim, 0));
+      both_io_reset("case 3 at output beat 0 and an in_sof", output_stop_edge(victim, 0), -lag,
+                    lag_edges + hold, accept);
+      cases++;
+    end
+
+    // Last output beat of a frame that does not converge, with the next frame coming in
+    if (only_case == 0 || only_case == 4) begin
+      io_output_victim(accept, set_frame(SET_NOISY, 0), victim);
+      schedule_frame(set_frame(SET_WORKLOAD, 2), victim + SPACING);
+      both_io_reset($sformatf("case 4 at output beat %0d and input beat %0d", OUT_BEATS - 1,
+                              LATENCY - 1 - SPACING + OUT_BEATS - 1),
+                    output_stop_edge(victim, OUT_BEATS - 1), 0, RESET_CYCLES, accept);
+      cases++;
+    end
+
+    // Every frame after a reset out whole, and no other
+    wait_until(accept + LATENCY + OUT_BEATS + 2);
+    if (frames_checked != cases)
+      fail($sformatf("%0d whole frames out after %0d resets", frames_checked, cases));
+    end_run();
+  endtask
+
   // Clk reset swept across the transfer of an offset written over the ring,
   // from 8 cycles before the write reaches the node to 23 cycles after, ending
   // with final_offset on the ring. A dropped-beat count after every reset shows
@@ -1612,15 +1949,17 @@ module ldpc_tile_tb;
       settled_known[i] = 1'b1;
     end
     case (test_name)
-      "sets", "reset_ring", "abort_load": watchdog_ns = 40000;
+      "sets", "reset_ring": watchdog_ns = 40000;
+      "abort_load": watchdog_ns = 120000;
       "workload": watchdog_ns = 50000;
       "reset_clk": watchdog_ns = 80000;
+      "reset_both_io": watchdog_ns = 110000;
       default: watchdog_ns = 60000;
     endcase
     clocks_started = 1'b1;
 
     // Both resets from time 0, long enough for both clocks
-    repeat (6) @(posedge ring_clk);
+    repeat (RING_RESET_CYCLES + 2) @(posedge ring_clk);
     #(ring_period_ns * 0.4ns);
     ring_rst_n = 1'b1;
     @(posedge clk);
@@ -1639,6 +1978,7 @@ module ldpc_tile_tb;
       "reset_clk": test_reset_clk();
       "reset_ring": test_reset_ring();
       "reset_both": test_reset_both();
+      "reset_both_io": test_reset_both_io();
       "abort_load": test_abort_load();
       default: begin
         fail($sformatf("bench: unknown test %s", test_name));
