deliberate test bug: the APB side clears status_word and status_loaded only in an APB reset, not in a core reset

--- a/eco/status_loop.patch
+++ b/eco/status_loop.patch
@@ -49,7 +49,7 @@
 +  always_ff @(posedge apb_clk) begin
 +    status_taken   <= status_toggle_seen;
 +    status_cleared <= status_clear;
-+    if (status_clear) begin
++    if (apb_rst) begin
 +      status_loaded <= 1'b0;
 +      status_word   <= '0;
 +    end else if (status_toggle_seen != status_taken) begin
