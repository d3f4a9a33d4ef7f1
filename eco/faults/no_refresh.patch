deliberate test bug: the APB side never inverts status_refresh after a clear, so the core does not send its word again after a reset

--- a/eco/status_loop.patch
+++ b/eco/status_loop.patch
@@ -13,7 +13,7 @@
  );
  
    localparam int RELEASE_CYCLES = 6;
-@@ -41,21 +44,47 @@
+@@ -41,21 +44,45 @@
    localparam logic [31:0] CTRL_COMMIT  = 32'd1;
    localparam logic [31:0] CTRL_RELEASE = 32'd2;
  
@@ -58,8 +58,6 @@
 +    end
 +    if (apb_rst)
 +      status_refresh <= 1'b0;
-+    else if (status_cleared && !status_clear)
-+      status_refresh <= ~status_refresh;
    end
  
 -  // A bank counts as seen by the core only outside a core reset, so a release
@@ -73,7 +71,7 @@
  
    // address decode
    logic [9:0] word;
-@@ -291,7 +320,7 @@
+@@ -291,7 +318,7 @@
        else if (status_hit)
          apb_rdata = {31'd0, core_in_reset};
        else if (core_status_hit)
