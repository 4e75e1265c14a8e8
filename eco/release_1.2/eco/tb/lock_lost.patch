LOCK_LOST checks of the top testbench (release 1.2). The register model
keeps each link's flag, STATUS reads compare it and the bits above it, and
the lock-loss and core-reset runs set, keep and clear it over the ring.
Applied by eco/sources.mk to a copy of tb/ under build/eco/tb.

--- a/tb/panel_tx_tb.sv
+++ b/tb/panel_tx_tb.sv
@@ -109,6 +109,11 @@ module panel_tx_tb;
   logic [7:0]  control_previous[LINKS];
   logic        register_changing[LINKS];
   int          freerun_model;
+  // LOCK_LOST of each link, or LOCK_LOST_OPEN where a short drop may or
+  // may not be seen. Sign-off simulates in two states, where an x reads 0,
+  // so an open flag has a value of its own.
+  localparam int LOCK_LOST_OPEN = -1;
+  int          lock_lost_model[LINKS];
 
   function automatic void reset_register_model();
     for (int n = 0; n < LINKS; n++) begin
@@ -118,6 +123,7 @@ module panel_tx_tb;
       config_previous[n]   = 32'h0;
       control_previous[n]  = 8'h0;
       register_changing[n] = 1'b0;
+      lock_lost_model[n]   = 0;
     end
     freerun_model = 2250;
   endfunction
@@ -568,10 +574,27 @@ module panel_tx_tb;
   task automatic check_all_registers();
     for (int n = 0; n < LINKS; n++) begin
       ring_check(lane_address(n, REG_CONFIG), config_model[n]);
-      ring_check(lane_address(n, REG_CONTROL), {24'h0, control_model[n]}, 32'h0000_00FF);
-      ring_check(lane_address(n, REG_EQ_CYCLES), 32'(eq_model[n]), 32'h0000_FFFF);
+      ring_check(lane_address(n, REG_CONTROL), {24'h0, control_model[n]});
+      ring_check(lane_address(n, REG_EQ_CYCLES), 32'(eq_model[n]));
     end
-    ring_check(FREERUN_LINES, 32'(freerun_model), 32'h0000_0FFF);
+    ring_check(FREERUN_LINES, 32'(freerun_model));
+  endtask
+
+  // STATUS of a link: LOCK_LOST against the model, the bits above it zero
+  // and the state and lock bits under the mask
+  task automatic check_status(input int link, input logic [2:0] expected, input logic [2:0] mask = 3'b111);
+    logic [31:0] value;
+    ring_read(lane_address(link, REG_STATUS), value);
+    if (value[31:4] !== 28'h0
+        || (lock_lost_model[link] != LOCK_LOST_OPEN && value[3] !== 1'(lock_lost_model[link]))
+        || (value[2:0] & mask) !== (expected & mask))
+      report_error($sformatf("link %0d: STATUS reads %08h, expected LOCK_LOST %0d and %03b in bits 2:0 (mask %03b)",
+                             link, value, lock_lost_model[link], expected, mask));
+  endtask
+
+  task automatic clear_lock_lost(input int link);
+    ring_write(lane_address(link, REG_STATUS), 32'h0000_0008);
+    lock_lost_model[link] = 0;
   endtask
 
   // --------------------------------------------------------------------------
@@ -714,13 +737,29 @@ module panel_tx_tb;
     u_pixel_source.next_valid_cycles = 479;
     for (int n = 0; n < LINKS; n++) begin
       ring_check(lane_address(n, REG_CONFIG), config_model[n]);
-      ring_check(lane_address(n, REG_CONTROL), {24'h0, control_model[n]}, 32'h0000_00FF);
-      ring_check(lane_address(n, REG_STATUS), 32'h7, 32'h7);
+      ring_check(lane_address(n, REG_CONTROL), {24'h0, control_model[n]});
+      check_status(n, 3'b111);
     end
     u_pixel_source.wait_lines(3);
     expect_valid_lines(1);
     if (u_scoreboard.blank_lines == blank_mark)
       report_error("no blank line sent after the short line");
+
+    // LOCK_LOST of partition 0's lanes, set by a cut and cleared over the ring
+    for (int n = 0; n < LINKS_PER_PARTITION; n++)
+      lock_request[n] = 1'b0;
+    wait_core(8);
+    for (int n = 0; n < LINKS_PER_PARTITION; n++) begin
+      lock_request[n]    = 1'b1;
+      lock_lost_model[n] = 1;
+    end
+    wait_core(20);
+    for (int n = 0; n < LINKS_PER_PARTITION; n++) begin
+      check_status(n, 3'b000, 3'b000);
+      clear_lock_lost(n);
+      check_status(n, 3'b000, 3'b000);
+    end
+    wait_all_data();
   endtask
 
   // --------------------------------------------------------------------------
@@ -798,6 +837,16 @@ module panel_tx_tb;
     ring_write(lane_address(4, REG_CONTROL), 32'h5A);
     ring_write(FREERUN_LINES, 32'd100);
     wait_all_data();
+
+    // LOCK_LOST of lane 4, back in DATA, and of lane 11, held in CLOCK
+    drop_lock(4, 8);
+    lock_lost_model[4] = 1;
+    wait_all_data();
+    check_status(4, 3'b111);
+    lock_request[11]    = 1'b0;
+    lock_lost_model[11] = 1;
+    wait_core(20);
+    check_status(11, 3'b000);
     mark_lines();
 
     // Reset in mid-payload, with an access whose byte 6 arrives during it
@@ -816,6 +865,11 @@ module panel_tx_tb;
       report_error($sformatf("access in the first cycle after the core reset answered status %0d", status));
     lane_write_end(4, status == STATUS_OK);
 
+    // The reset clears LOCK_LOST: the first STATUS read reads 0
+    check_status(11, 3'b000);
+    check_status(4, 3'b000, 3'b000);
+    lock_request[11] = 1'b1;
+
     // Registers are back at their reset values, apart from the write above
     check_all_registers();
     ring_check(BIST_STATUS, 32'h0);
@@ -835,7 +889,7 @@ module panel_tx_tb;
     repeat (200) @(posedge pixel_clk);
     #(0.37 * pixel_period);
     u_pixel_clock.assert_reset();
-    ring_check(lane_address(0, REG_STATUS), 32'h7, 32'h7);
+    check_status(0, 3'b111);
     u_pixel_clock.wait_cycles(8);
     #(0.41 * pixel_period);
     u_pixel_clock.release_reset();
@@ -1054,7 +1108,9 @@ module panel_tx_tb;
     ring_write(lane_address(3, REG_EQ_CYCLES), 32'd1);
     mark_lines();
 
-    // Cuts at several points of the line, lanes on their own
+    // Cuts at several points of the line, lanes on their own. A drop of
+    // four cycles can last three after the driver's random delays, so it may
+    // or may not set LOCK_LOST, and so may the two-cycle drop.
     fork
       begin wait_line_position(200); drop_lock(0, 10); end
       begin wait_line_position(CONFIG_CYCLE + 1); drop_lock(1, 6);  end
@@ -1063,27 +1119,57 @@ module panel_tx_tb;
       begin wait_line_position(400); drop_lock(5, 2);  end
       begin wait_line_position(5);   drop_lock(9, 4);  end
     join
-    ring_check(lane_address(0, REG_STATUS), 32'h4, 32'h4);
+    foreach (lock_lost_model[n])
+      lock_lost_model[n] = (n <= 3) ? 1 : (n == 5 || n == 9) ? LOCK_LOST_OPEN : 0;
+    check_status(0, 3'b100, 3'b100);
 
-    // Lost again in EQ and in WAIT
+    // LOCK_LOST of the cut lanes alone, kept once they send data again
+    wait_all_data();
+    for (int n = 0; n < LINKS; n++)
+      check_status(n, 3'b111);
+
+    // A write of 0 to bit 3 leaves the flag, a write of 1 clears its own lane
+    ring_write(lane_address(0, REG_STATUS), 32'hFFFF_FFF7);
+    check_status(0, 3'b111);
+    clear_lock_lost(1);
+    check_status(1, 3'b111);
+    check_status(0, 3'b111);
+    check_status(2, 3'b111);
+    foreach (lock_lost_model[n])
+      if (lock_lost_model[n] != 0)
+        clear_lock_lost(n);
+
+    // Lost in DATA and cleared, then lost again in EQ and in WAIT: the flag
+    // stays clear. The cut in WAIT comes early in the line, so the accesses
+    // end before the lane's next line start.
     wait_line_position(100);
     drop_lock(6, 8);
-    wait_core(300);
-    ring_check(lane_address(6, REG_STATUS), 32'h5, 32'h7);
+    lock_lost_model[6] = 1;
+    wait_core(20);
+    clear_lock_lost(6);
+    check_status(6, 3'b101);
     drop_lock(6, 8);
     wait_all_data();
-    wait_line_position(300);
+    wait_line_position(100);
     drop_lock(3, 8);
+    lock_lost_model[3] = 1;
     wait_core(40);
-    ring_check(lane_address(3, REG_STATUS), 32'h6, 32'h7);
+    clear_lock_lost(3);
+    check_status(3, 3'b110);
     drop_lock(3, 6);
 
-    // Held low: the lane stays in CLOCK and reads lock low
+    // Held low: the lane stays in CLOCK, reads lock low and keeps its
+    // flag clear once cleared
     lock_request[8] = 1'b0;
-    wait_core(500);
-    ring_check(lane_address(8, REG_STATUS), 32'h0, 32'h7);
+    lock_lost_model[8] = 1;
+    wait_core(20);
+    clear_lock_lost(8);
+    wait_core(200);
+    check_status(8, 3'b000);
     lock_request[8] = 1'b1;
     wait_all_data();
+    foreach (lock_lost_model[n])
+      check_status(n, 3'b111);
 
     // EQ_CYCLES of every lane with bit 9 set, read back, then every lane
     // trains again and its monitor times the EQ pattern
@@ -1093,8 +1179,16 @@ module panel_tx_tb;
     set_locks(1'b0);
     wait_core(10);
     set_locks(1'b1);
+    foreach (lock_lost_model[n])
+      lock_lost_model[n] = 1;
 
+    // Every flag set, then cleared lane by lane
     wait_all_data();
+    for (int n = 0; n < LINKS; n++) begin
+      check_status(n, 3'b111);
+      clear_lock_lost(n);
+      check_status(n, 3'b111);
+    end
     u_pixel_source.wait_lines(2);
     expect_valid_lines(2);
   endtask
@@ -1453,7 +1547,7 @@ module panel_tx_tb;
 
     // Top registers
     ring_write(FREERUN_LINES, 32'hFFFF_F123);
-    ring_check(FREERUN_LINES, 32'h123, 32'hFFF);
+    ring_check(FREERUN_LINES, 32'h123);
     ring_check(BIST_CONTROL, 32'h0);
     ring_check(BIST_STATUS, 32'h0);
     ring_write(BIST_STATUS, 32'hFFFF_FFFF);
@@ -1472,7 +1566,7 @@ module panel_tx_tb;
       ring_write(lane_address(n, REG_CONFIG), 32'h1000_0001 * 32'(n + 1));
       ring_write(lane_address(n, REG_CONTROL), 32'hFFFF_FF00 | 32'(n * 17));
       ring_write(lane_address(n, REG_STATUS), 32'h0);
-      ring_check(lane_address(n, REG_STATUS), 32'h7, 32'h7);
+      check_status(n, 3'b111);
     end
     ring_write(lane_address(LINKS - 1, REG_EQ_CYCLES), 32'd77);
     // Past the last lane of partition 0, a register past STATUS, the block's end
