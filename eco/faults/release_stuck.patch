deliberate test bug: a bank counts as seen whenever a word is loaded, so outside a core reset its release never ends

--- a/eco/status_loop.patch
+++ b/eco/status_loop.patch
@@ -69,7 +69,7 @@
 +  // ends after its minimum time, as CORE_STATUS reads 0 then.
    logic [1:0] bank_seen;
 -  assign bank_seen = status_sync[3:2] & {2{~core_in_reset}};
-+  assign bank_seen = (status_word[3:2] | {2{~status_loaded}}) & {2{~core_in_reset}};
++  assign bank_seen = (status_word[3:2] | {2{status_loaded}}) & {2{~core_in_reset}};
  
    // address decode
    logic [9:0] word;
