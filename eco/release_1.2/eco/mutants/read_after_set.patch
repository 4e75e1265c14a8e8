A STATUS read in the set cycle returns the flag after the set. Applied on top of
eco/rtl/lock_lost.patch by the eco-mutants target.

--- a/rtl/link_registers.sv
+++ b/rtl/link_registers.sv
@@ -120,7 +120,10 @@ module link_registers
           CONFIG_REGISTER:    read_value = link_config[index];
           CONTROL_REGISTER:   read_value = {24'd0, link_control[index]};
           EQ_CYCLES_REGISTER: read_value = {16'd0, eq_cycles[index]};
-          STATUS_REGISTER:    read_value = {28'd0, lock_lost[index], lock_synchronized[index],
+          STATUS_REGISTER:    read_value = {28'd0,
+                                            lock_lost[index] | ((training_state[index] == DATA_STATE)
+                                                                && !lock_synchronized[index]),
+                                            lock_synchronized[index],
                                             training_state[index]};
           default:            read_value = '0;
         endcase
