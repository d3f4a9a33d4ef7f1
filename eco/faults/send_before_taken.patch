deliberate test bug: the core sends without waiting for the taken level to match its toggle, so a second send can go while the first is in flight

--- a/eco/status_loop.patch
+++ b/eco/status_loop.patch
@@ -136,7 +136,7 @@
  
    // job framing
    input  logic                            job_accept,
-@@ -127,8 +130,51 @@
+@@ -127,8 +130,50 @@
  
    assign seq_idle = (state == IDLE);
  
@@ -173,8 +173,7 @@
 +    .q   (status_refresh_seen)
 +  );
 +
-+  assign status_send = (status_taken_seen == status_toggle) &&
-+                       ((core_status != status_held) || (status_refresh_seen != status_refreshed));
++  assign status_send = (core_status != status_held) || (status_refresh_seen != status_refreshed);
 +
 +  always_ff @(posedge clk) begin
 +    if (apb_in_reset) begin
