--- a/rtl/ipu_pkg.sv
+++ b/rtl/ipu_pkg.sv
@@ -48,6 +48,7 @@
   localparam logic [11:0] ADDR_TESTS_ISSUED = 12'h020;
   localparam logic [11:0] ADDR_SWEEP_CYCLES = 12'h024;
   localparam logic [11:0] ADDR_PAIRS_OUT = 12'h028;
+  localparam logic [11:0] ADDR_REVISION = 12'h02C;
   localparam logic [11:0] ADDR_BOX_BASE = 12'h100;
 
   // PHASES
--- a/rtl/ipu_regs.sv
+++ b/rtl/ipu_regs.sv
@@ -68,6 +68,7 @@
 
   localparam logic [23:0] ID_CODE = 24'h495055;
   localparam logic [2:0] WORD_SIZE = 3'd2;
+  localparam logic [7:0] REVISION = 8'd1;
 
   // Error bits
   localparam int ERROR_REPEAT = 0;
@@ -88,6 +89,7 @@
   logic hit_tests;
   logic hit_sweep_cycles;
   logic hit_pairs;
+  logic hit_revision;
   logic hit_box;
   logic hit_box_cfg;
   logic hit_box_fill;
@@ -115,6 +117,7 @@
   assign hit_tests = access_addr == ADDR_TESTS_ISSUED;
   assign hit_sweep_cycles = access_addr == ADDR_SWEEP_CYCLES;
   assign hit_pairs = access_addr == ADDR_PAIRS_OUT;
+  assign hit_revision = access_addr == ADDR_REVISION;
 
   // The table spans 0x100 to 0x2FF, so the entry number is address bit 9 above bits 7:4
   assign hit_box = access_addr[11:10] == 2'b00 && access_addr[9] != access_addr[8];
@@ -124,8 +127,8 @@
   assign hit_box_keys = hit_box && access_addr[3:2] == 2'd2;
 
   assign known = hit_id | hit_ctrl | hit_status | hit_errors | hit_cutoff | hit_node_id | hit_home_count
-               | hit_tests | hit_sweep_cycles | hit_pairs | hit_box_cfg | hit_box_fill | hit_box_keys;
-  assign read_only = hit_id | hit_status | hit_errors | hit_tests | hit_sweep_cycles | hit_pairs
+               | hit_tests | hit_sweep_cycles | hit_pairs | hit_revision | hit_box_cfg | hit_box_fill | hit_box_keys;
+  assign read_only = hit_id | hit_status | hit_tests | hit_sweep_cycles | hit_pairs | hit_revision
                    | hit_box_fill | hit_box_keys;
   assign config_write = hit_cutoff | hit_node_id | hit_home_count | hit_box_cfg;
   assign start_request = hit_ctrl & access_wdata[0];
@@ -308,6 +311,10 @@
       errors <= '0;
       errors[ERROR_NODE_EQUAL] <= node_equal;
     end else begin
+      // A flag set in the cycle of its clear stays set
+      if (write_ok && hit_errors) begin
+        errors <= errors & ~access_wdata[4:0];
+      end
       if (repeat_valid) begin
         errors[ERROR_REPEAT] <= 1'b1;
       end
@@ -386,6 +393,9 @@
     if (hit_pairs) begin
       read_word = pairs_out;
     end
+    if (hit_revision) begin
+      read_word = {24'd0, REVISION};
+    end
     if (hit_box_cfg) begin
       read_word = box_cfg_word;
     end
