diff --git a/rtl/burst_seq.sv b/rtl/burst_seq.sv
index f2ea8e9..1c983a7 100644
--- a/rtl/burst_seq.sv
+++ b/rtl/burst_seq.sv
@@ -274,7 +274,9 @@ module burst_seq
     end
   end
 
-  assign desc_ready = desc_ready_q & core_ready;
+  // The synchronous reset clears desc_ready_q and core_ready only at the edge at which it
+  // takes effect, so the reset itself holds the port low at that edge.
+  assign desc_ready = desc_ready_q & core_ready & ~rst;
   assign stage_onu = held_onu;
 
   // Burst timeline
diff --git a/tb/gusset_llr_tb.sv b/tb/gusset_llr_tb.sv
index 50ea53d..30d5adf 100644
--- a/tb/gusset_llr_tb.sv
+++ b/tb/gusset_llr_tb.sv
@@ -618,11 +618,22 @@ module gusset_llr_tb;
   int           play_index = 0;
   longint       play_first_edge = 0;
   bit           drop_strobe [int];
+  bit           drop_push [int];
 
   // Single-edge injections
   bit           inject_rx_start = 1'b0;
   bit           inject_descriptor = 1'b0;
 
+  // Core reset with one desc_valid pulse at e1, e2 or e3, the first three edges that sample
+  // rst_core_n low. desc_ready at those edges is kept as the driver sampled it and as it stood
+  // at the rising edge itself.
+  bit           reset_trial_on = 1'b0;
+  int           reset_pulse_edge = 0;
+  logic [31:0]  reset_pulse_data = '0;
+  bit           reset_pulse_taken = 1'b0;
+  logic         reset_ready_sampled [1:3];
+  logic         reset_ready_rising [1:3];
+
   // rx_start pulses still to drive, one at every even edge so that a low cycle separates them
   int           rx_start_train = 0;
 
@@ -631,6 +642,7 @@ module gusset_llr_tb;
   int           mac_queue_id [$];
   int           mac_next_id = 0;
   int           push_line_id [int];
+  longint       mac_taken_edge = -1;
 
   // Descriptor and burst reference. It replays the rules of the specification at the pins
   // and predicts desc_ready exactly while traffic runs.
@@ -903,6 +915,8 @@ module gusset_llr_tb;
       core_reset_time = $realtime + 2.5 * core_period;
     if (first_run)
       core_run_edge = edge_number;
+    if (reset_trial_on && core_state.low_run >= 1 && core_state.low_run <= 3)
+      reset_ready_sampled[core_state.low_run] = sampled_desc_ready;
 
     start = 1'b0;
     strobe = 1'b0;
@@ -916,7 +930,7 @@ module gusset_llr_tb;
       start = line[107];
       samples = line[106:35];
       strobe = line[1] && !drop_strobe.exists(play_index);
-      if (line[34]) begin
+      if (line[34] && !drop_push.exists(play_index)) begin
         mac_queue.push_back(line[33:2]);
         mac_queue_id.push_back(mac_next_id);
         push_line_id[play_index] = mac_next_id;
@@ -944,7 +958,11 @@ module gusset_llr_tb;
     end
 
     id = -1;
-    if (inject_descriptor) begin
+    if (reset_trial_on && core_state.low_run == reset_pulse_edge) begin
+      valid = 1'b1;
+      data = reset_pulse_data;
+      reset_pulse_taken = sampled_desc_ready;
+    end else if (inject_descriptor) begin
       valid = 1'b1;
       data = $urandom;
       inject_descriptor = 1'b0;
@@ -970,6 +988,7 @@ module gusset_llr_tb;
     if (valid && sampled_desc_ready && core_mode == RUNNING && id >= 0) begin
       void'(mac_queue.pop_front());
       void'(mac_queue_id.pop_front());
+      mac_taken_edge = edge_number;
     end
     if (reference_on)
       reference_edge(edge_number, start, valid, sampled_desc_ready, data, id);
@@ -985,6 +1004,10 @@ module gusset_llr_tb;
     drive_core_inputs(edge_number);
   end
 
+  always @(posedge clk_core)
+    if (reset_trial_on && core_state.low_run >= 1 && core_state.low_run <= 3)
+      reset_ready_rising[core_state.low_run] <= desc_ready;
+
   // ---------------------------------------------------------------------------
   // Case files
   // ---------------------------------------------------------------------------
@@ -1068,6 +1091,7 @@ module gusset_llr_tb;
     burst_onu.delete();
     burst_first_word.delete();
     drop_strobe.delete();
+    drop_push.delete();
 
     if (load_hex({folder, "stim.hex"}, 27, 1'b1) > 0)
       foreach (loaded[i]) stim.push_back(loaded[i][107:0]);
@@ -1668,9 +1692,59 @@ module gusset_llr_tb;
           $sformatf("LLR_CLIPPED reads %0d in the fourth ring cycle after the core reset took effect", value));
   endtask
 
+  // A core reset from the ready state with no descriptor held, and desc_valid high at edge
+  // e<pulse_edge> only. The core runs up to e3, where the reset takes effect: desc_ready is high
+  // at e1, high at e2 unless it took the descriptor at e1, and low at e3. The rising-edge value
+  // must match what the driver sampled half a cycle earlier. Leaves the core running.
+  task automatic core_reset_pulse(int pulse_edge, logic [31:0] data, output bit taken);
+    logic want;
+    string trial;
+    trial = $sformatf("core reset with desc_valid at e%0d", pulse_edge);
+    for (int e = 1; e <= 3; e++) begin
+      reset_ready_sampled[e] = 1'bx;
+      reset_ready_rising[e] = 1'bx;
+    end
+    stop_traffic();
+    reset_pulse_edge = pulse_edge;
+    reset_pulse_data = data;
+    reset_pulse_taken = 1'b0;
+    reset_trial_on = 1'b1;
+    core_reset_request = 1'b0;
+    while (core_mode != IN_RESET) @(negedge clk_core);
+    llr_expect_on = 1'b0;
+    // The rising edge e3 may still be ahead of this falling edge
+    wait_core_cycles(2);
+    reset_trial_on = 1'b0;
+    taken = reset_pulse_taken;
+
+    for (int e = 1; e <= 3; e++) begin
+      want = (e == 1) || (e == 2 && pulse_edge != 1);
+      check(reset_ready_rising[e] === want,
+            $sformatf("%s: desc_ready %b at e%0d, expected %0b%s", trial, reset_ready_rising[e], e, want,
+                      e == 3 ? ", the edge at which the reset takes effect" : ""));
+      check(reset_ready_sampled[e] === reset_ready_rising[e],
+            $sformatf("%s: desc_ready %b half a cycle before e%0d and %b at e%0d", trial,
+                      reset_ready_sampled[e], e, reset_ready_rising[e], e));
+    end
+    if (taken)
+      $display("%s: desc_ready %b%b%b at e1 to e3, descriptor taken", trial, reset_ready_rising[1],
+               reset_ready_rising[2], reset_ready_rising[3]);
+    else
+      $display("%s: desc_ready %b%b%b at e1 to e3, descriptor not taken", trial, reset_ready_rising[1],
+               reset_ready_rising[2], reset_ready_rising[3]);
+
+    wait_core_cycles(10);
+    core_reset_request = 1'b1;
+    while (core_mode != RUNNING) @(negedge clk_core);
+  endtask
+
   task automatic run_core_reset();
     int line;
     int cut;
+    int id;
+    bit taken;
+    longint start;
+    logic [31:0] descriptor;
     logic [15:0] value;
     logic [63:0] word;
 
@@ -1820,6 +1894,62 @@ module gusset_llr_tb;
     prepare_case();
     start_traffic();
     finish_case(16'hFFFF);
+
+    // Descriptor pulses at e1, e2 and e3
+    load_case("reset_b");
+    line = -1;
+    for (int i = 0; i < stim.size() && line < 0; i++)
+      if (stim[i][34])
+        line = i;
+    if (line < 0) begin
+      fail("case reset_b has no descriptor");
+      return;
+    end
+    descriptor = stim[line][33:2];
+    id = -1;
+    for (int pulse = 1; pulse <= 3; pulse++) begin
+      core_reset_pulse(pulse, descriptor, taken);
+      if (pulse == 3 && !taken)
+        id = mac_push(descriptor);
+      wait_core_ready(1000);
+      if (pulse < 3)
+        check(sampled_desc_ready, $sformatf("desc_ready low with the core ready after a core reset, although the descriptor taken at e%0d was lost to it",
+                                            pulse));
+    end
+
+    // The MAC saw no handshake at e3, so it offers the descriptor again from the end of the
+    // reset. It must be taken once the core is ready and carry reset_b's first burst.
+    if (id < 0) begin
+      fail($sformatf("descriptor of ONU 0x%02h taken at e3 of a core reset is lost to it, so reset_b is not played",
+                     descriptor[7:0]));
+      return;
+    end
+    start = core_edge;
+    while (mac_queue.size() > 0 && core_edge - start < 100) @(negedge clk_core);
+    if (mac_queue.size() > 0) begin
+      fail("descriptor offered again after the core reset was not taken once the core was ready");
+      return;
+    end
+    drop_push[line] = 1'b1;
+    // Held since before the case, so desc_ready stays low up to its burst
+    for (int i = 0; i <= line && i < ready_lines.size(); i++)
+      ready_lines[i] = 1'b0;
+    prepare_case();
+    check(core_edge - mac_taken_edge + find_start_line(0) < config_window,
+          "bench: the descriptor offered again would be stale by the first burst of reset_b");
+    start_traffic();
+    held = 1'b1;
+    held_edge = mac_taken_edge;
+    held_data = descriptor;
+    held_id = id;
+    descriptor_accept_edge[id] = mac_taken_edge;
+    finish_case(16'hFFFF);
+    check(descriptor_fate.exists(id) && descriptor_fate[id] == FATE_FULL,
+          $sformatf("descriptor of ONU 0x%02h offered at e3 of a core reset and again after it did not carry the first burst of reset_b",
+                    descriptor[7:0]));
+    if (descriptor_start_edge.exists(id))
+      $display("descriptor offered at e3 taken at edge %0d, %0d edges after the reset ended, used by the burst at edge %0d",
+               descriptor_accept_edge[id], descriptor_accept_edge[id] - core_run_edge, descriptor_start_edge[id]);
   endtask
 
   // Reads of LLR_CLIPPED and STATUS, back to back, from the ring cycles right after a ring reset
