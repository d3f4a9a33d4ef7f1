deliberate test bug: the core's synchronized refresh level reads 1 in every cycle, as the drawn mutant 'u_seq_ctrl.u_status_refresh_sync.stage2 stuck at 1' makes it, so a refresh after a clear goes unanswered

--- a/eco/status_loop.patch
+++ b/eco/status_loop.patch
@@ -174,7 +174,7 @@
 +  );
 +
 +  assign status_send = (status_taken_seen == status_toggle) &&
-+                       ((core_status != status_held) || (status_refresh_seen != status_refreshed));
++                       ((core_status != status_held) || (1'b1 != status_refreshed));
 +
 +  always_ff @(posedge clk) begin
 +    if (apb_in_reset) begin
@@ -184,7 +184,7 @@
 +    end else if (status_send) begin
 +      status_toggle    <= ~status_toggle;
 +      status_held      <= core_status;
-+      status_refreshed <= status_refresh_seen;
++      status_refreshed <= 1'b1;
 +    end
    end
  
