deliberate test bug: status_held follows core_status in every cycle in which a send is in flight, instead of holding the word sent

--- a/eco/status_loop.patch
+++ b/eco/status_loop.patch
@@ -136,7 +136,7 @@
  
    // job framing
    input  logic                            job_accept,
-@@ -127,8 +130,51 @@
+@@ -127,8 +130,53 @@
  
    assign seq_idle = (state == IDLE);
  
@@ -185,6 +185,8 @@
 +      status_toggle    <= ~status_toggle;
 +      status_held      <= core_status;
 +      status_refreshed <= status_refresh_seen;
++    end else if (status_taken_seen != status_toggle) begin
++      status_held      <= core_status;
 +    end
    end
  
