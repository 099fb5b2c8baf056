B1 stepping of the tile, applied to a copy of rtl/ with patch -p1 from the
repository root.

The dispatcher releases a command's source data banks on the registered
last-read pulse (last_read_q) instead of on completion. The unit, its
destination banks and the twiddle set are still released on done_q, so the
release of tw_read_q now names done_q directly.

ERROR bit 15 is set by a completion of the lane group or of add/subtract that
carries the saturation flag. Its clear needs no change: A0 already holds
error_q[15] and clear_mask_q[15], because synthesis keeps every register, and
its netlist already clears error_q[15] from clear_mask_q[15] in the first core
cycle of the clear pulse. Only the set term is new.

--- a/rtl/vdsp_dispatch.sv
+++ b/rtl/vdsp_dispatch.sv
@@ -275,7 +275,6 @@
   logic             tw_write_q;
   logic [5:0][7:0]  tag_q;
   logic [5:0]       done_q;
-  // kept although A0 reads it only in an assertion, so that the B1 source release is a rewire of spare gates
   (* keep *)
   logic [5:0]       last_read_q;
   logic [5:0]       source_release;
@@ -334,8 +333,8 @@
   assign pop = issue_alone || issue_pair || reject;
   assign pop2 = issue_pair;
 
-  // the B1 stepping takes the source release from last_read_q
-  assign source_release = done_q;
+  // source banks are free once the unit's last read has issued
+  assign source_release = last_read_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -365,7 +364,8 @@
           busy_q[u] <= 1'b0;
         end
       end
-      if (source_release[int'(UNIT_LANES)]) begin
+      // a lane reads its coefficient after its operand, so the twiddle set stays owned until completion
+      if (done_q[int'(UNIT_LANES)]) begin
         tw_read_q <= 1'b0;
       end
       if (done_q[int'(UNIT_SIN)]) begin
--- a/rtl/vdsp_evtq.sv
+++ b/rtl/vdsp_evtq.sv
@@ -25,8 +25,8 @@
   localparam int DEPTH = 16;
   localparam int SOURCES = 7;
 
-  // bits of ERROR that exist in A0
-  localparam logic [15:0] ERROR_USED = 16'h017e;
+  // bits of ERROR in use, bit 15 being the sticky saturation flag
+  localparam logic [15:0] ERROR_USED = 16'h817e;
 
   logic [15:0] entry_q [DEPTH];
   logic [3:0]  read_q;
@@ -105,6 +105,7 @@
       error_set[err_code] = 1'b1;
     end
     error_set[8] = tlast_error;
+    error_set[15] = (unit_done[int'(UNIT_LANES)] && unit_sat[int'(UNIT_LANES)]) || (unit_done[int'(UNIT_ADDSUB)] && unit_sat[int'(UNIT_ADDSUB)]);
     error_set = error_set & ERROR_USED;
     error_clear = (clear_pulse && !clear_seen_q) ? clear_mask : 16'h0000;
   end
