A STATUS write with bit 3 set clears LOCK_LOST of every lane. Applied on top of
eco/rtl/lock_lost.patch by the eco-mutants target.

--- a/rtl/link_registers.sv
+++ b/rtl/link_registers.sv
@@ -93,7 +93,7 @@ module link_registers
     // synchronized lock low, cleared by a STATUS write with bit 3 set; a set
     // in the cycle of the clear wins.
     assign lock_lost_set   = (training_state[index] == DATA_STATE) && !lock_synchronized[index];
-    assign lock_lost_clear = selected && (register_number == STATUS_REGISTER)
+    assign lock_lost_clear = access && write && (register_number == STATUS_REGISTER)
                              && write_data[LOCK_LOST_BIT];
 
     always_ff @(posedge clk or negedge rst_n) begin
