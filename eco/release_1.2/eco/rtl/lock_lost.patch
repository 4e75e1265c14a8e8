LOCK_LOST, STATUS bit 3 of each lane (release 1.2, a metal-only change of
release 1.1's link partition). The interface specification gives the flag in
the sections Registers, Where requests meet and Ports of link_partition.
Applied by eco/sources.mk to a copy of rtl/ under build/eco/rtl.

--- a/rtl/link_registers.sv
+++ b/rtl/link_registers.sv
@@ -28,11 +28,19 @@
   localparam logic [3:0]  STATUS_REGISTER    = 4'd3;
   localparam logic [15:0] EQ_CYCLES_RESET    = 16'd1024;
 
+  // Training state in which a lane sends data (interface specification,
+  // section Training)
+  localparam logic [1:0]  DATA_STATE         = 2'd3;
+
+  // STATUS bit 3, LOCK_LOST (new in release 1.2)
+  localparam int          LOCK_LOST_BIT      = 3;
+
   logic                     request_previous;
   logic                     access;
   logic [3:0]               lane;
   logic [3:0]               register_number;
   logic [REG_DATA_BITS-1:0] read_value;
+  logic [LINKS_PER_PARTITION-1:0] lock_lost;
 
   // --------------------------------------------------------------------------
   // Handshake
@@ -61,6 +69,8 @@
 
   for (genvar index = 0; index < LINKS_PER_PARTITION; index++) begin : g_lane
     logic selected;
+    logic lock_lost_set;
+    logic lock_lost_clear;
 
     assign selected = access && write && (lane == 4'(index));
 
@@ -78,6 +88,23 @@
         endcase
       end
     end
+
+    // LOCK_LOST: set in the cycle in which the lane in DATA sees its
+    // synchronized lock low, cleared by a STATUS write with bit 3 set; a set
+    // in the cycle of the clear wins.
+    assign lock_lost_set   = (training_state[index] == DATA_STATE) && !lock_synchronized[index];
+    assign lock_lost_clear = selected && (register_number == STATUS_REGISTER)
+                             && write_data[LOCK_LOST_BIT];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        lock_lost[index] <= 1'b0;
+      end else if (lock_lost_set) begin
+        lock_lost[index] <= 1'b1;
+      end else if (lock_lost_clear) begin
+        lock_lost[index] <= 1'b0;
+      end
+    end
   end
 
   // --------------------------------------------------------------------------
@@ -93,7 +120,8 @@
           CONFIG_REGISTER:    read_value = link_config[index];
           CONTROL_REGISTER:   read_value = {24'd0, link_control[index]};
           EQ_CYCLES_REGISTER: read_value = {16'd0, eq_cycles[index]};
-          STATUS_REGISTER:    read_value = {29'd0, lock_synchronized[index], training_state[index]};
+          STATUS_REGISTER:    read_value = {28'd0, lock_lost[index], lock_synchronized[index],
+                                            training_state[index]};
           default:            read_value = '0;
         endcase
       end
