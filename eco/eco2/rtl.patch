--- a/rtl/gyor_ipu.sv
+++ b/rtl/gyor_ipu.sv
@@ -131,6 +131,7 @@
   logic                                 pairs_sent_valid;
   logic [1:0]                           pairs_sent_count;
   logic                                 last_sent;
+  logic                                 pair_waiting;
 
   // BRIDGE
   logic                                 req_toggle;
@@ -253,7 +254,8 @@
     .sweep_done       (sweep_done),
     .pairs_sent_valid (pairs_sent_valid),
     .pairs_sent_count (pairs_sent_count),
-    .last_sent        (last_sent)
+    .last_sent        (last_sent),
+    .pair_waiting     (pair_waiting)
   );
 
   // INGEST
@@ -424,7 +426,8 @@
     .pair_credit      (pair_credit),
     .pairs_sent_valid (pairs_sent_valid),
     .pairs_sent_count (pairs_sent_count),
-    .last_sent        (last_sent)
+    .last_sent        (last_sent),
+    .waiting          (pair_waiting)
   );
 
 endmodule
--- a/rtl/ipu_pair_out.sv
+++ b/rtl/ipu_pair_out.sv
@@ -16,7 +16,10 @@
 
   output logic                   pairs_sent_valid,
   output logic [1:0]             pairs_sent_count,
-  output logic                   last_sent
+  output logic                   last_sent,
+
+  // A word waits in the queue for a credit
+  output logic                   waiting
 );
 
   localparam int QUEUE_WORDS = 1 << QUEUE_ADDR_BITS;
@@ -47,6 +50,7 @@
   // already on its way counts as taken.
   assign queue_ready = (count + (QUEUE_ADDR_BITS+1)'(queue_write)) < (QUEUE_ADDR_BITS+1)'(QUEUE_WORDS);
   assign read = (count != '0) && (credits != '0);
+  assign waiting = (count != '0) && (credits == '0);
 
   always_ff @(posedge clk) begin
     if (rst) begin
--- a/rtl/ipu_regs.sv
+++ b/rtl/ipu_regs.sv
@@ -63,12 +63,13 @@
   input logic sweep_done,
   input logic pairs_sent_valid,
   input logic [1:0] pairs_sent_count,
-  input logic last_sent
+  input logic last_sent,
+  input logic pair_waiting
 );
 
   localparam logic [23:0] ID_CODE = 24'h495055;
   localparam logic [2:0] WORD_SIZE = 3'd2;
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
   // Error bits
   localparam int ERROR_REPEAT = 0;
@@ -330,6 +331,19 @@
     end
   end
 
+  // PAIR OUTPUT WAIT FLAG
+  // Set at each edge that ends a cycle in which a pair word waits for a credit, and cleared by START, which wins,
+  // and by a compute reset. Like DONE it keeps its value after the timestep until the next START.
+  logic pair_waited;
+
+  always_ff @(posedge clk) begin
+    if (rst || start_accept) begin
+      pair_waited <= 1'b0;
+    end else if (pair_waiting) begin
+      pair_waited <= 1'b1;
+    end
+  end
+
   // COUNTERS
   logic [31:0] tests_issued;
   logic [31:0] sweep_cycles;
@@ -370,7 +384,7 @@
       read_word = {ID_CODE, 8'(ROWS)};
     end
     if (hit_status) begin
-      read_word = {5'd0, slots_used, 9'd0, home_done, import_done, done, 2'd0, phase};
+      read_word = {5'd0, slots_used, 8'd0, pair_waited, home_done, import_done, done, 2'd0, phase};
     end
     if (hit_errors) begin
       read_word = {27'd0, errors};
