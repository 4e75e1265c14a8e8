A clear of LOCK_LOST wins over a set in the same cycle. Applied on top of
eco/rtl/lock_lost.patch by the eco-mutants target.

--- a/rtl/link_registers.sv
+++ b/rtl/link_registers.sv
@@ -99,10 +99,10 @@ module link_registers
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         lock_lost[index] <= 1'b0;
-      end else if (lock_lost_set) begin
-        lock_lost[index] <= 1'b1;
       end else if (lock_lost_clear) begin
         lock_lost[index] <= 1'b0;
+      end else if (lock_lost_set) begin
+        lock_lost[index] <= 1'b1;
       end
     end
   end
