LOCK_LOST is set by lock seen low in any training state. Applied on top of
eco/rtl/lock_lost.patch by the eco-mutants target.

--- a/rtl/link_registers.sv
+++ b/rtl/link_registers.sv
@@ -92,7 +92,7 @@ module link_registers
     // LOCK_LOST: set in the cycle in which the lane in DATA sees its
     // synchronized lock low, cleared by a STATUS write with bit 3 set; a set
     // in the cycle of the clear wins.
-    assign lock_lost_set   = (training_state[index] == DATA_STATE) && !lock_synchronized[index];
+    assign lock_lost_set   = !lock_synchronized[index];
     assign lock_lost_clear = selected && (register_number == STATUS_REGISTER)
                              && write_data[LOCK_LOST_BIT];
 
