--- a/tb/rxfe_tb.sv
+++ b/tb/rxfe_tb.sv
@@ -420,6 +420,8 @@
             report($sformatf("APB %h: unknown PSLVERR or PRDATA with PREADY", addr));
           rdata = prdata;
           error = pslverr;
+          if (!write && pslverr === 1'b1 && prdata !== '0)
+            report($sformatf("APB %h: read ended with PSLVERR and returned %h", addr, prdata));
           break;
         end
         if ($isunknown(pready))
@@ -713,6 +715,50 @@
       report("no access after core reset was refused");
   endtask
 
+  // The same for reads. Each starts after a read that returned a non-zero word,
+  // so a refused read that repeats the previous data is seen.
+  task automatic check_read_after_core_reset();
+    logic [15:0] word = lane(1, PRESET_TABLE + 16'h0EC);
+    logic [31:0] data;
+    logic error;
+    logic dropped;
+    realtime released;
+    realtime started;
+    int refused = 0;
+
+    for (int gap = 0; gap < 8; gap++) begin
+      apb_write(word, 32'h0B00_0000 + 32'(gap), 0, "read after core reset setup");
+      apb_check(word, 32'h0B00_0000 + 32'(gap), "read after core reset setup");
+      @(posedge clk);
+      #(drive_ns);
+      rst_n = 0;
+      repeat (8) @(posedge clk);
+      #(drive_ns);
+      rst_n = 1;
+      released = $realtime;
+      repeat (gap) apb_align();
+      apb_align();
+      started = $realtime;
+      apb_transfer(0, word, '0, data, error, dropped);
+
+      if (error) begin
+        refused++;
+        if (data !== '0)
+          report($sformatf("read %0.1f ns after core reset refused, yet returned %h", started - released, data));
+      end else begin
+        if (started - released < 32 * period_ns)
+          report($sformatf("read %0.1f ns after core reset was served", started - released));
+        if (data !== 32'h0B00_0000 + 32'(gap))
+          report($sformatf("read %0.1f ns after core reset served %h", started - released, data));
+      end
+      idle_cycles(64);
+      repeat (4) apb_align();
+    end
+    $display("reads in the 8 pclk cycles after core reset: %0d refused", refused);
+    if (refused == 0)
+      report("no read after core reset was refused");
+  endtask
+
   // ACCESS AT CORE RESET
   bit core_pulse_done = 1;
 
@@ -1218,6 +1264,7 @@
         check_access_at_core_reset(1, lane(0, AGC_TARGET), 32'd256, 32'h0000_0A5C, 1);
         check_access_at_core_reset(1, POWER_FLOOR, 32'd1024, 32'h00C3_5A96, 1);
         check_access_after_core_reset();
+        check_read_after_core_reset();
       end
       "memories": check_hold_during_pass();
       "rst_apb": begin
