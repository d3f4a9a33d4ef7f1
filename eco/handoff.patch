diff -ruN a/flow/handoff.tcl b/flow/handoff.tcl
--- a/flow/handoff.tcl
+++ b/flow/handoff.tcl
@@ -156,7 +156,7 @@
 # The hand-off files name that register of the final layout at this corner, and
 # propagate the clocks as those procedures do.
 foreach mode {func shift} {
-  set sdc constraints/$mode.sdc
+  set sdc $::env(HANDOFF_CONSTRAINTS)/$mode.sdc
   read_sdc -mode $mode $sdc
   set lines {}
   foreach line [split [string trimright [read_text $sdc] \n] \n] {
