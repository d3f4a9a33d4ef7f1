--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -60,5 +60,13 @@
 # first synchronizer stages that read the other clock take nothing in this
 # mode. Their paths keep the setup check and drop the hold check, which the
 # two clock trees' different insertion delays would otherwise fail.
-set synchronizer_inputs [get_pins {u_seq_ctrl.g_commit_sync*.u_commit_sync.stage1*/D u_apb_regs.g_status_sync*.u_sync.stage1*/D}]
+set synchronizer_inputs [get_pins {u_seq_ctrl.g_commit_sync*.u_commit_sync.stage1*/D u_apb_regs.u_status_toggle_sync.stage1*/D}]
 set_false_path -hold -to $synchronizer_inputs
+
+# Status loop inputs in shift
+# The core side's synchronizers of the taken level and the refresh read the
+# APB clock at D, and the status word takes the core's held word only as a
+# qualified crossing. They capture SI in this mode like every scan flop, so
+# their D paths drop the hold check for the same reason.
+set status_loop_inputs [get_pins {u_seq_ctrl.u_status_taken_sync.stage1*/D u_seq_ctrl.u_status_refresh_sync.stage1*/D u_apb_regs.status_word*/D}]
+set_false_path -hold -to $status_loop_inputs
