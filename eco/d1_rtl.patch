diff -ruN a/hhd_axi_regs.sv b/hhd_axi_regs.sv
--- a/hhd_axi_regs.sv
+++ b/hhd_axi_regs.sv
@@ -121,6 +121,17 @@
 
   assign accept = !core_reset_held && running && !reload_active && !reload_start;
 
+  // SEED ROW 2
+  // The third seed row of a three-row derivative answers OKAY, so that one driver serves
+  // both. Its reads return 0, and its writes reach no register and send no request.
+  logic reserved_hit;
+  logic write_refused;
+  logic read_refused;
+
+  assign reserved_hit = address[9:1] == REG_SEED2_LO[9:1];
+  assign write_refused = write_error && !reserved_hit;
+  assign read_refused = read_error && !reserved_hit;
+
   hhd_axi_slave u_slave (
     .aclk          (aclk),
     .reset         (axi_reset),
@@ -146,11 +157,11 @@
     .write_data    (write_data),
     .write_strobe  (write_strobe),
     .write_access  (write_access),
-    .write_error   (write_error),
+    .write_error   (write_refused),
     .read_access   (read_access),
     .read_first    (read_first),
     .read_ready    (read_ready),
-    .read_error    (read_error),
+    .read_error    (read_refused),
     .read_data     (read_data),
     .quiet         (quiet)
   );
diff -ruN a/hhd_pkg.sv b/hhd_pkg.sv
--- a/hhd_pkg.sv
+++ b/hhd_pkg.sv
@@ -43,6 +43,8 @@
   localparam logic [9:0] REG_SEED0_HI = 10'h005;
   localparam logic [9:0] REG_SEED1_LO = 10'h006;
   localparam logic [9:0] REG_SEED1_HI = 10'h007;
+  localparam logic [9:0] REG_SEED2_LO = 10'h008;   // read as zero, writes ignored
+  localparam logic [9:0] REG_SEED2_HI = 10'h009;
   localparam logic [9:0] REG_THRESHOLD = 10'h010;   // 25 words, node order
   localparam logic [9:0] REG_HEADERS = 10'h040;
   localparam logic [9:0] REG_WINDOWS = 10'h041;
@@ -54,7 +56,7 @@
   localparam logic [9:0] REG_RECORDS = 10'h0C3;
 
   // REGISTER RESET VALUES
-  localparam logic [31:0] ID_VALUE = 32'h4844_0D00;
+  localparam logic [31:0] ID_VALUE = 32'h4844_0D01;
   localparam logic [31:0] WINDOW_LENGTH_RESET = 32'h0010_0000;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0010_0000;
   localparam logic [63:0] SEED0_RESET = 64'h7F4A_7C15_9E37_79B9;
diff -ruN a/hhd_record_out.sv b/hhd_record_out.sv
--- a/hhd_record_out.sv
+++ b/hhd_record_out.sv
@@ -57,7 +57,9 @@
   assign any_saturated = |(member_valid & member_saturated);
   assign offer_member = active;
   assign offer_owed = !active && owed != '0;
-  assign owe = walk_lost && owed != '1;
+  // Windows are owed up to 15. The limit reads the low four bits alone, as the
+  // count never passes 15.
+  assign owe = walk_lost && !(&owed[3:0]);
   assign load = !rpt_valid;
   assign report_busy = active || owed != '0 || rpt_valid;
   assign reading = active;
@@ -81,7 +83,7 @@
     end
   end
 
-  // A loss at saturation with an owed record leaving in the same cycle keeps the count at 255.
+  // A loss at the limit with an owed record leaving in the same cycle keeps the count at 15.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       owed <= '0;
