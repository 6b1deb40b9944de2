--- a/rtl/lane_trim.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/lane_trim.sv	2026-12-23 00:00:36.929775746 +0000
@@ -0,0 +1,63 @@
+// Block rate up to the last nonzero level
+//
+// Every step that charges MORE could turn out to be the block's end: its
+// position is then the trimmed eob, so the sum before the step plus that
+// position's EOB cost is kept. A block whose last level is ZERO, ended by its
+// EOB word or at position N-1, leaves with the kept value instead of its sum.
+
+module lane_trim #(
+    parameter int SUM_BITS = 15
+) (
+    input  logic                clk,
+    input  logic                c_more,
+    input  logic                c_eob,
+    input  logic                c_zero,
+    input  logic [8:0]          eob_cost,
+    input  logic                a_valid,
+    input  logic                a_first,
+    input  logic                a_last,
+    input  logic [SUM_BITS-1:0] sum,
+    output logic                trimmed,
+    output logic [SUM_BITS-1:0] kept
+);
+
+    // stage R
+    logic       r_more;
+    logic       r_eob;
+    logic       r_zero;
+    logic [8:0] r_eob_cost;
+
+    always_ff @(posedge clk) begin
+        r_more <= c_more;
+        r_eob <= c_eob;
+        r_zero <= c_zero;
+        r_eob_cost <= eob_cost;
+    end
+
+    // stage A
+    logic       a_more;
+    logic       a_eob;
+    logic       a_zero;
+    logic [8:0] a_eob_cost;
+
+    always_ff @(posedge clk) begin
+        a_more <= r_more;
+        a_eob <= r_eob;
+        a_zero <= r_zero;
+        a_eob_cost <= r_eob_cost;
+    end
+
+    // stage S
+    logic previous_zero;
+
+    always_ff @(posedge clk) begin
+        if (a_valid) begin
+            previous_zero <= a_zero;
+            trimmed <= a_last && (a_zero || (a_eob && !a_first && previous_zero));
+            if (a_more) begin
+                kept <= (a_first ? '0 : sum) + SUM_BITS'(a_eob_cost);
+            end
+        end
+    end
+
+endmodule
--- a/rtl/rate_lane.sv	2026-12-23 00:00:36.925665241 +0000
+++ b/rtl/rate_lane.sv	2026-12-23 00:00:37.064573658 +0000
@@ -4,7 +4,8 @@
 // take them straight from the input register. F issues one step a cycle, a
 // level or a block's EOB, at the position the scan walker gives, and each step
 // runs through P (energy map), C (cost address), R (cost table), A (step cost)
-// and S (block sum). A block's rate leaves through the output register.
+// and S (block sum). A block's rate leaves through the output register, cut
+// back to its last nonzero level when it ends in zeros.
 
 module rate_lane #(
     parameter int SIZE_LOG2 = 2,
@@ -567,6 +568,26 @@
         end
     end
 
+    // trailing zeros
+    logic                trimmed;
+    logic [SUM_BITS-1:0] kept;
+
+    lane_trim #(
+        .SUM_BITS(SUM_BITS)
+    ) u_trim (
+        .clk     (clk),
+        .c_more  (c_more),
+        .c_eob   (c_eob),
+        .c_zero  (c_token[0]),
+        .eob_cost(cost_word[8:0]),
+        .a_valid (a_valid),
+        .a_first (a_first),
+        .a_last  (a_last),
+        .sum     (sum),
+        .trimmed (trimmed),
+        .kept    (kept)
+    );
+
     // output register
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -578,7 +599,7 @@
 
     always_ff @(posedge clk) begin
         if (sum_done) begin
-            blk_data <= {sum_label.tag, sum_label.mask, sum_label.last, 23'(sum)};
+            blk_data <= {sum_label.tag, sum_label.mask, sum_label.last, 23'(trimmed ? kept : sum)};
         end
     end
 
