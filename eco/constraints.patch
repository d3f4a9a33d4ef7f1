--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -62,3 +62,11 @@
 # two clock trees' different insertion delays would otherwise fail.
 set synchronizer_inputs [get_pins {u_seq_ctrl.g_commit_sync*.u_commit_sync.stage1*/D u_apb_regs.g_status_sync*.u_sync.stage1*/D}]
 set_false_path -hold -to $synchronizer_inputs
+
+# Status loop inputs in shift
+# The loop's first synchronizer stages and the read pair, which takes the
+# core's held pair only as a qualified crossing, read the other clock at D.
+# They capture SI in this mode like every scan flop, so their D paths drop
+# the hold check for the same reason.
+set status_loop_inputs [get_pins {u_seq_ctrl.u_status_req_sync.stage1*/D u_apb_regs.u_status_ack_sync.stage1*/D u_apb_regs.status_pair*/D}]
+set_false_path -hold -to $status_loop_inputs
