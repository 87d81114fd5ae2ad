diff -ruN a/tb/hhd_tb.sv b/tb/hhd_tb.sv
--- a/tb/hhd_tb.sv
+++ b/tb/hhd_tb.sv
@@ -30,6 +30,8 @@
   localparam logic [11:0] A_SEED0_HI = 12'h014;
   localparam logic [11:0] A_SEED1_LO = 12'h018;
   localparam logic [11:0] A_SEED1_HI = 12'h01C;
+  localparam logic [11:0] A_SEED2_LO = 12'h020;   // read as zero, writes ignored
+  localparam logic [11:0] A_SEED2_HI = 12'h024;
   localparam logic [11:0] A_THRESHOLD = 12'h040;
   localparam logic [11:0] A_HEADERS = 12'h100;
   localparam logic [11:0] A_WINDOWS = 12'h104;
@@ -40,6 +42,8 @@
   localparam logic [11:0] A_HEAVY_OVERFLOWS = 12'h308;
   localparam logic [11:0] A_RECORDS = 12'h30C;
 
+  localparam logic [31:0] REVISION_ID = 32'h4844_0D01;
+
   // seeds that make two chosen keys share every counter at node 0
   localparam logic [63:0] TEST_SEED0 = 64'h3C6E_F372_FE94_F82B;
   localparam logic [63:0] TEST_SEED1 = 64'hA54F_F53A_5F1D_36F1;
@@ -828,6 +832,10 @@
            (word >= REG_THRESHOLD && word <= REG_THRESHOLD + 10'(ROOT_NODE));
   endfunction
 
+  function automatic bit read_as_zero(input logic [11:0] address);
+    return address[11:3] == A_SEED2_LO[11:3];
+  endfunction
+
   task automatic shadow_defaults();
     for (int i = 0; i < 1024; i++) begin
       shadow[i] = 32'd0;
@@ -873,7 +881,8 @@
     logic [1:0] resp;
     bit lost;
     value = merge(shadow[address[11:2]], data, strobe);
-    expected = writable(address) && !(address[11:2] == REG_WINDOW_LENGTH && value < MIN_WINDOW) ? OKAY : SLVERR;
+    expected = writable(address) && !(address[11:2] == REG_WINDOW_LENGTH && value < MIN_WINDOW) ||
+               read_as_zero(address) ? OKAY : SLVERR;
     axi_write_body(address, data, strobe, random_below(3) == 0 ? random_below(3) : 0,
                    random_below(3) == 0 ? random_below(3) : 0, resp, lost, taken_edge);
     if (lost) begin
@@ -883,7 +892,7 @@
     if (resp !== expected) begin
       fail($sformatf("write of %h (strobes %b) to %h answered %b, expected %b", data, strobe, address, resp, expected));
     end
-    if (expected == OKAY) begin
+    if (expected == OKAY && writable(address)) begin
       shadow[address[11:2]] = value;
     end
   endtask
@@ -1573,6 +1582,7 @@
       "replay": run_cases(cases);
       "registers": test_registers();
       "stall": test_stall();
+      "owed": test_owed();
       "core_reset": test_core_reset();
       "axi_reset": test_axi_reset();
       "reset_mix": test_reset_mix();
@@ -1671,6 +1681,8 @@
     burst_add(A_STATUS, EXACT, status, status);
     burst_add(A_RECORDS, RECORD_COUNT, 0, 0);
     burst_add(12'h2C0, ERROR, 0, 0);
+    burst_add(A_SEED2_LO, EXACT, 0, 0);
+    burst_add(A_SEED2_HI, EXACT, 0, 0);
     burst_add(A_WINDOW_LENGTH, EXACT, shadow[REG_WINDOW_LENGTH], shadow[REG_WINDOW_LENGTH]);
     burst_add(12'h310, ERROR, 0, 0);
     burst_run(what);
@@ -1693,7 +1705,7 @@
     logic [11:0] unmapped [0:18];
     logic [11:0] read_only [0:8];
 
-    unmapped = '{12'h004, 12'h00C, 12'h020, 12'h024, 12'h03C, 12'h0A4, 12'h0FC, 12'h10C, 12'h1FC, 12'h20C,
+    unmapped = '{12'h004, 12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h0A4, 12'h0FC, 12'h10C, 12'h1FC, 12'h20C,
                  12'h21C, 12'h2BC, 12'h2C0, 12'h2FC, 12'h310, 12'h3FC, 12'h400, 12'h7F0, 12'hFFC};
     read_only = '{A_ID, A_HEADERS, A_WINDOWS, A_STATUS, A_SLICE, A_SLICE + 12'h0A8, A_WALKS, A_HEAVY_OVERFLOWS,
                   A_RECORDS};
@@ -1704,6 +1716,7 @@
 
     // defaults, read as soon as the port opens
     read_check(A_ID, ID_VALUE, "ID");
+    read_check(A_ID, REVISION_ID, "ID of the revision");
     for (int i = 0; i < 1024; i++) begin
       if (writable(12'(4 * i))) begin
         read_check(12'(4 * i), shadow[i], "default");
@@ -1725,6 +1738,33 @@
     read_check(A_ID, ID_VALUE, "ID after writes to read-only registers");
     read_check(A_HEADERS, 32'd0, "HEADERS after writes to read-only registers");
 
+    // seed row 2 of a three-row derivative
+    for (int i = 0; i < 2; i++) begin
+      address = i == 0 ? A_SEED2_LO : A_SEED2_HI;
+      read_check(address, 32'd0, "seed row 2");
+      write_register(address, random_word(), 4'hF, taken_edge);
+      read_check(address + 12'(random_below(4)), 32'd0, "seed row 2 after a write");
+      write_register(address + 12'(random_below(4)), random_word(), 4'(random_word()), taken_edge);
+      read_check(address, 32'd0, "seed row 2 after a write with strobes");
+    end
+    read_check(A_ID, REVISION_ID, "ID after writes to seed row 2");
+    for (int i = 0; i < 1024; i++) begin
+      if (writable(12'(4 * i))) begin
+        read_check(12'(4 * i), shadow[i], "RW register after writes to seed row 2");
+      end
+    end
+    read_check(A_HEADERS, 32'd0, "HEADERS after writes to seed row 2");
+    read_check(A_WINDOWS, 32'd1, "WINDOWS after writes to seed row 2");
+    read_check(A_STATUS, 32'h8, "STATUS after writes to seed row 2");
+    for (int s = 0; s < SLICES; s++) begin
+      for (int k = 0; k < 3; k++) begin
+        read_check(A_SLICE + 12'(32 * s + 4 * k), 32'd0, "slice counts after writes to seed row 2");
+      end
+    end
+    for (int k = 0; k < 4; k++) begin
+      read_check(A_WALKS + 12'(4 * k), 32'd0, "reporter counts after writes to seed row 2");
+    end
+
     // byte strobes on every RW register, and the window length's lower bound
     for (int round = 0; round < 2; round++) begin
       for (int i = 0; i < 1024; i++) begin
@@ -1788,6 +1828,11 @@
       write_word(A_THRESHOLD, 32'd3500);
       read_check(A_THRESHOLD, 32'd3500, "THRESHOLD_0 written in window 0");
 
+      // Seed row 2 takes a value that window 1 would show as a threshold or a window length,
+      // had it reached the core.
+      write_word(A_SEED2_LO, 32'h0000_0040);
+      write_word(A_SEED2_HI, 32'h0000_0040);
+
       goto_edge(counted_edge(4096 + 30));
       burst_all(0, 1, 32'hC, "burst during the walk of window 0");
 
@@ -2076,6 +2121,150 @@
     end
   endtask
 
+  // OWED RECORDS AT THEIR LIMIT
+  localparam int OWED_LIMIT = 15;
+  localparam int REPORT_DELAY = 6;         // boundary edge at the ports to the reporter's cycle T
+  localparam int DEADLINE_LEAD = CLEAR_LEAD + 2;   // deadline before T + L
+  localparam int NO_JOIN = 17;             // a walk this close to its deadline reports no pair
+  localparam int WALK_MOST = 2048;         // a walk of one flow, at most
+
+  int unsigned windows_skipped;            // lost without a final record
+  int unsigned overruns_expected;
+  int unsigned walked_window;
+
+  // Final records of the windows after `held`, whose final record the engine takes at counted
+  // cycle `taken` after a stall, for windows of `length` cycles. It stops at the first window
+  // that is walked in full, and leaves the lost windows without traffic. A walk that starts too
+  // late to be sure of its pairs is a fault of the test's timing.
+  task automatic expect_stall(input int unsigned length, input int unsigned held, input int unsigned taken);
+    int unsigned owed;
+    int unsigned next_leave;
+    int unsigned window;
+    int unsigned ready;
+    int unsigned deadline;
+    int unsigned start;
+    bit leaving;
+    owed = 0;
+    next_leave = taken;
+    window = held;
+    forever begin
+      window++;
+      ready = (window + 1) * length + REPORT_DELAY + DRAIN;
+      deadline = (window + 2) * length + REPORT_DELAY - DEADLINE_LEAD;
+      leaving = 1'b0;
+      if (taken <= deadline) begin
+        while (owed > 0 && next_leave < deadline) begin
+          owed--;
+          next_leave += 2;
+        end
+        if (owed == 0) begin
+          start = ready > next_leave ? ready : next_leave;
+          if (start + WALK_MOST <= deadline) begin
+            walked_window = window;
+            return;
+          end
+          if (start < deadline) begin
+            if (start + NO_JOIN < deadline) begin
+              fail($sformatf("owed: the walk of window %0d would start %0d cycles before its deadline", window,
+                             deadline - start));
+            end
+            overruns_expected++;
+            expect_owed(window - windows_skipped, counted_edge(taken));
+            continue;
+          end
+        end
+        leaving = owed > 0 && next_leave == deadline;
+      end
+
+      // A loss at the limit is owed only when an owed record leaves in the same cycle.
+      overruns_expected++;
+      if (owed < OWED_LIMIT || leaving) begin
+        expect_owed(window - windows_skipped, counted_edge(taken));
+        owed++;
+      end else begin
+        windows_skipped++;
+      end
+      if (leaving) begin
+        owed--;
+        next_leave += 2;
+      end
+    end
+  endtask
+
+  task automatic flow_window(input int unsigned length, input int unsigned window);
+    begin_window();
+    add_flow(flow_source(1 + window % 20), flow_destination(1 + window % 20), window * length + 1000, 4, 1000, 1);
+    expect_flows(window - windows_skipped, (window + 1) * length, 32'd2000, SEED0_RESET, SEED1_RESET);
+  endtask
+
+  task automatic stall_from(input int unsigned cycle);
+    goto_edge(counted_edge(cycle));
+    ready_mode = READY_LOW;
+    rpt_ready = 1'b0;
+  endtask
+
+  // The engine takes the held record at the edge of counted cycle `cycle`.
+  task automatic release_at(input int unsigned cycle);
+    goto_edge(counted_edge(cycle));
+    ready_mode = READY_ALWAYS;
+    rpt_ready = 1'b1;
+  endtask
+
+  task automatic check_walk_counts(input int unsigned windows, input int unsigned overruns, input string what);
+    read_check(A_WALK_OVERRUNS, overruns, {what, ", WALK_OVERRUNS"});
+    read_check(A_WALKS, windows - overruns, {what, ", WALKS"});
+    read_check(A_RECORDS, records_taken, {what, ", RECORDS"});
+  endtask
+
+  // Three stalls at the shortest window: released early in a window, a few cycles before the
+  // waiting walk's deadline, and after more than 16 windows in the cycle of a loss at the limit.
+  task automatic test_owed();
+    localparam int unsigned L = MIN_WINDOW;
+    int unsigned releases [0:2];
+    int unsigned overruns [0:2];
+
+    setup(L, 32'd2000, SEED0_RESET, SEED1_RESET, 0);
+    ready_mode = READY_ALWAYS;
+    response_mode = 1;
+    windows_skipped = 0;
+    overruns_expected = 0;
+
+    releases[0] = 3 * L + 40;
+    flow_window(L, 0);
+    expect_stall(L, 0, releases[0]);
+    overruns[0] = overruns_expected;
+    flow_window(L, walked_window);
+    flow_window(L, walked_window + 1);
+
+    releases[1] = 7 * L + REPORT_DELAY - DEADLINE_LEAD - 8;
+    expect_stall(L, 3, releases[1]);
+    overruns[1] = overruns_expected;
+    flow_window(L, walked_window);
+    flow_window(L, walked_window + 1);
+
+    releases[2] = 26 * L + REPORT_DELAY - DEADLINE_LEAD;
+    expect_stall(L, 7, releases[2]);
+    overruns[2] = overruns_expected;
+    flow_window(L, walked_window);
+    tail_window = walked_window - windows_skipped + 1;
+
+    stall_from(L);
+    release_at(releases[0]);
+    goto_edge(counted_edge(3 * L + 3000));
+    check_walk_counts(3, overruns[0], "after a stall released early in a window");
+
+    stall_from(4 * L);
+    release_at(releases[1]);
+    goto_edge(counted_edge(7 * L + 3000));
+    check_walk_counts(7, overruns[1], "after a stall released before a deadline");
+
+    stall_from(8 * L);
+    release_at(releases[2]);
+    wait_records(counted_edge(26 * L + 3000), "owed");
+    wait_edge(counted_edge(26 * L + 3000));
+    check_walk_counts(26, overruns[2], "after a stall at the owed limit");
+  endtask
+
   // A key that shares both of K1's counters at node 0 under the given seeds, and none of its
   // nodes' counter pairs otherwise, found with the package's hash so that it follows the hash.
   task automatic find_partner(input logic [31:0] k1_src, input logic [31:0] k1_dst, input logic [63:0] seed0,
