diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -17,7 +17,10 @@
   output logic                         apb_slverr,
   output eldfell_pkg::bank_cfg_t [1:0] bank_cfg,
   output logic [1:0]                   bank_commit,
-  input  logic [3:0]                   core_status
+  input  logic                         status_toggle,
+  input  logic [3:0]                   status_held,
+  output logic                         status_taken,
+  output logic                         status_refresh
 );
 
   localparam int RELEASE_CYCLES = 6;
@@ -41,21 +44,47 @@
   localparam logic [31:0] CTRL_COMMIT  = 32'd1;
   localparam logic [31:0] CTRL_RELEASE = 32'd2;
 
-  // core status levels
-  logic [3:0] status_sync;
-
-  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_status_sync
-    sync_2ff u_sync (
-      .clk (apb_clk),
-      .d   (core_status[bit_index]),
-      .q   (status_sync[bit_index])
-    );
+  // Status loop, APB side
+  // The core sends its CORE_STATUS word by inverting its toggle and holds the
+  // word until the toggle level taken here has crossed back, so the held word
+  // is static whenever it is loaded. While either reset is seen the word reads
+  // 0 and every toggle level is passed on unloaded; one cycle after the clear
+  // the refresh is inverted, and the core answers it with its current word.
+  logic       status_toggle_seen;
+  logic       status_clear;
+  logic       status_cleared;
+  logic       status_loaded;
+  logic [3:0] status_word;
+
+  sync_2ff u_status_toggle_sync (
+    .clk (apb_clk),
+    .d   (status_toggle),
+    .q   (status_toggle_seen)
+  );
+
+  assign status_clear = apb_rst | core_in_reset;
+
+  always_ff @(posedge apb_clk) begin
+    status_taken   <= status_toggle_seen;
+    status_cleared <= status_clear;
+    if (status_clear) begin
+      status_loaded <= 1'b0;
+      status_word   <= '0;
+    end else if (status_toggle_seen != status_taken) begin
+      status_loaded <= 1'b1;
+      status_word   <= status_held;
+    end
+    if (apb_rst)
+      status_refresh <= 1'b0;
+    else if (status_cleared && !status_clear)
+      status_refresh <= ~status_refresh;
   end
 
-  // A bank counts as seen by the core only outside a core reset, so a release
-  // during that reset ends after its minimum time, as CORE_STATUS reads 0 then.
+  // A bank counts as seen by the core until a word loaded from the core shows
+  // it free, and never during a core reset, so a release during that reset
+  // ends after its minimum time, as CORE_STATUS reads 0 then.
   logic [1:0] bank_seen;
-  assign bank_seen = status_sync[3:2] & {2{~core_in_reset}};
+  assign bank_seen = (status_word[3:2] | {2{~status_loaded}}) & {2{~core_in_reset}};
 
   // address decode
   logic [9:0] word;
@@ -291,7 +320,7 @@
       else if (status_hit)
         apb_rdata = {31'd0, core_in_reset};
       else if (core_status_hit)
-        apb_rdata = {28'd0, status_sync};
+        apb_rdata = {28'd0, status_word};
       else if (params_hit)
         apb_rdata = 32'(LANES);
     end
diff -ruN a/rtl/eldfell_ce.sv b/rtl/eldfell_ce.sv
--- a/rtl/eldfell_ce.sv
+++ b/rtl/eldfell_ce.sv
@@ -100,7 +100,10 @@
   // APB registers
   bank_cfg_t [1:0] bank_cfg;
   logic [1:0]      bank_commit;
-  logic [3:0]      core_status;
+  logic            status_toggle;
+  logic [3:0]      status_held;
+  logic            status_taken;
+  logic            status_refresh;
 
   apb_regs #(
     .LANES (LANES)
@@ -119,7 +122,10 @@
     .apb_slverr    (apb_slverr),
     .bank_cfg      (bank_cfg),
     .bank_commit   (bank_commit),
-    .core_status   (core_status)
+    .status_toggle  (status_toggle),
+    .status_held    (status_held),
+    .status_taken   (status_taken),
+    .status_refresh (status_refresh)
   );
 
   // Pass-through
@@ -188,7 +194,10 @@
     .apb_in_reset       (apb_in_reset),
     .bank_cfg           (bank_cfg),
     .bank_commit        (bank_commit),
-    .core_status        (core_status),
+    .status_toggle      (status_toggle),
+    .status_held        (status_held),
+    .status_taken       (status_taken),
+    .status_refresh     (status_refresh),
     .job_accept         (job_accept),
     .pilot_chunk        (pilot_chunk),
     .pilot_bank         (pilot_bank),
diff -ruN a/rtl/seq_ctrl.sv b/rtl/seq_ctrl.sv
--- a/rtl/seq_ctrl.sv
+++ b/rtl/seq_ctrl.sv
@@ -11,7 +11,10 @@
   // banks from the APB domain
   input  eldfell_pkg::bank_cfg_t [1:0]    bank_cfg,
   input  logic [1:0]                      bank_commit,
-  output logic [3:0]                      core_status,
+  output logic                            status_toggle,
+  output logic [3:0]                      status_held,
+  input  logic                            status_taken,
+  input  logic                            status_refresh,
 
   // job framing
   input  logic                            job_accept,
@@ -127,8 +130,51 @@
 
   assign seq_idle = (state == IDLE);
 
+  // CORE_STATUS word: BANKb_SEEN one cycle late, so that every bit of the word
+  // changes in the same cycle and READY is 1 only with a BANKb_SEEN bit 1
+  logic [3:0] core_status;
+  logic [1:0] commit_seen_late;
+
   always_ff @(posedge clk) begin
-    core_status <= {commit_seen, seq_idle & accept_allowed & ~rst, ~seq_idle & ~rst};
+    commit_seen_late <= commit_seen;
+    core_status      <= {commit_seen_late, seq_idle & accept_allowed & ~rst, ~seq_idle & ~rst};
+  end
+
+  // Status loop, core side
+  // A send holds the word and inverts the toggle. One send is in flight until
+  // the APB side's taken level equals the toggle; the next goes when the word
+  // differs from the one held or the APB side has inverted its refresh. The
+  // core's view of the APB reset clears the loop.
+  logic status_taken_seen;
+  logic status_refresh_seen;
+  logic status_refreshed;
+  logic status_send;
+
+  sync_2ff u_status_taken_sync (
+    .clk (clk),
+    .d   (status_taken),
+    .q   (status_taken_seen)
+  );
+
+  sync_2ff u_status_refresh_sync (
+    .clk (clk),
+    .d   (status_refresh),
+    .q   (status_refresh_seen)
+  );
+
+  assign status_send = (status_taken_seen == status_toggle) &&
+                       ((core_status != status_held) || (status_refresh_seen != status_refreshed));
+
+  always_ff @(posedge clk) begin
+    if (apb_in_reset) begin
+      status_toggle    <= 1'b0;
+      status_held      <= '0;
+      status_refreshed <= 1'b0;
+    end else if (status_send) begin
+      status_toggle    <= ~status_toggle;
+      status_held      <= core_status;
+      status_refreshed <= status_refresh_seen;
+    end
   end
 
   // Copy the bank in the cycle of the job's first beat. The bank is static while
