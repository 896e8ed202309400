--- a/rtl/rxfe_apb.sv
+++ b/rtl/rxfe_apb.sv
@@ -64,7 +64,9 @@
   assign request_wdata = pwdata;
   assign request_strobe = pstrb;
 
-  assign prdata = response_rdata;
+  // A refused read returns 0. The response register keeps the previous read's
+  // data when the core refuses a transfer without starting it.
+  assign prdata = (refused | response_error) ? '0 : response_rdata;
   assign pslverr = pready & (refused | response_error);
 
 endmodule
