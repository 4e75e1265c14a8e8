LOCK_LOST of a lane is set by the next lane's lock. Applied on top of
eco/rtl/lock_lost.patch by the eco-mutants target.

--- a/rtl/link_registers.sv
+++ b/rtl/link_registers.sv
@@ -92,7 +92,8 @@ module link_registers
     // LOCK_LOST: set in the cycle in which the lane in DATA sees its
     // synchronized lock low, cleared by a STATUS write with bit 3 set; a set
     // in the cycle of the clear wins.
-    assign lock_lost_set   = (training_state[index] == DATA_STATE) && !lock_synchronized[index];
+    assign lock_lost_set   = (training_state[index] == DATA_STATE)
+                             && !lock_synchronized[(index + 1) % LINKS_PER_PARTITION];
     assign lock_lost_clear = selected && (register_number == STATUS_REGISTER)
                              && write_data[LOCK_LOST_BIT];
 
