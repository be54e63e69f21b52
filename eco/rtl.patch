diff -ruN a/rtl/rdo_cluster.sv b/rtl/rdo_cluster.sv
--- a/rtl/rdo_cluster.sv	2026-12-22 01:15:20.339277759 +0000
+++ b/rtl/rdo_cluster.sv	2026-12-22 01:15:20.486956747 +0000
@@ -72,6 +72,11 @@
   logic [10:0] load_addr_next;
   logic [31:0] load_data_next;
 
+  // SATURATED COST RECORDS
+  logic cost_saturated;
+
+  assign cost_saturated = cost_valid && cost_ready && cost_data[28:0] == 29'h1FFF_FFFF;
+
   rdo_regs u_regs (
     .cfg_clk         (cfg_clk),
     .cfg_rst_n       (cfg_side_rst_n),
@@ -91,6 +96,7 @@
     .drained         (drained),
     .closed          (closed),
     .empty           (empty),
+    .cost_saturated  (cost_saturated),
     .load_valid_next (load_valid_next),
     .load_addr_next  (load_addr_next),
     .load_data_next  (load_data_next)
diff -ruN a/rtl/rdo_regs.sv b/rtl/rdo_regs.sv
--- a/rtl/rdo_regs.sv	2026-12-22 01:15:20.340290268 +0000
+++ b/rtl/rdo_regs.sv	2026-12-22 01:22:30.622294823 +0000
@@ -21,6 +21,7 @@
   input  logic        drained,
   input  logic        closed,
   input  logic        empty,
+  input  logic        cost_saturated,  // a saturated cost record transfers
 
   output logic        load_valid_next,
   output logic [10:0] load_addr_next,
@@ -196,6 +197,38 @@
     end
   end
 
+  // SATURATED
+  // A record that transfers in the cycle of a clearing write wins, so that
+  // no saturation is lost to a clear.
+  logic saturated;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else if (cost_saturated) begin
+      saturated <= 1'b1;
+    end else if (writing && is_status) begin
+      saturated <= 1'b0;
+    end
+  end
+
+`ifndef SYNTHESIS
+  // CHECKS
+  logic set_last;
+  logic clear_last;
+
+  always_ff @(posedge clk) begin
+    set_last   <= rst_n && cost_saturated;
+    clear_last <= rst_n && !cost_saturated && writing && is_status;
+    if (set_last) begin
+      assert (saturated);
+    end
+    if (clear_last) begin
+      assert (!saturated);
+    end
+  end
+`endif
+
   // READ DATA
   always_ff @(posedge clk) begin
     if (state == DECODE && !acc_we) begin
@@ -208,11 +241,11 @@
       end else if (is_mask) begin
         rdata_q <= {25'd0, mask_q, 1'b1};
       end else if (is_status) begin
-        rdata_q <= {30'd0, empty_q, drained_q};
+        rdata_q <= {29'd0, saturated, empty_q, drained_q};
       end else if (is_dropped) begin
         rdata_q <= {16'd0, dropped};
       end else if (is_id) begin
-        rdata_q <= 32'h5244_4F01;
+        rdata_q <= 32'h5244_4F02;
       end else begin
         rdata_q <= 32'd0;
       end
