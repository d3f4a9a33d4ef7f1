deliberate test bug: a CORE_STATUS read during a core reset completes without apb_slverr

--- a/eco/status_loop.patch
+++ b/eco/status_loop.patch
@@ -73,6 +73,15 @@
  
    // address decode
    logic [9:0] word;
+@@ -277,7 +306,7 @@
+   logic error;
+ 
+   assign mapped = (|bank_hit) | status_hit | core_status_hit | params_hit;
+-  assign error  = !mapped || (|bank_error) || (!apb_write && core_status_hit && core_in_reset);
++  assign error  = !mapped || (|bank_error);
+ 
+   assign apb_slverr = access & error;
+ 
 @@ -291,7 +320,7 @@
        else if (status_hit)
          apb_rdata = {31'd0, core_in_reset};
