diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -17,7 +17,10 @@
   output logic                         apb_slverr,
   output eldfell_pkg::bank_cfg_t [1:0] bank_cfg,
   output logic [1:0]                   bank_commit,
-  input  logic [3:0]                   core_status
+  input  logic [3:0]                   core_status,
+  output logic                         status_req,
+  input  logic                         status_ack,
+  input  logic [1:0]                   status_held
 );
 
   localparam int RELEASE_CYCLES = 6;
@@ -41,10 +44,10 @@
   localparam logic [31:0] CTRL_COMMIT  = 32'd1;
   localparam logic [31:0] CTRL_RELEASE = 32'd2;
 
-  // core status levels
-  logic [3:0] status_sync;
+  // bank seen levels
+  logic [3:2] status_sync;
 
-  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_status_sync
+  for (genvar bit_index = 2; bit_index < 4; bit_index++) begin : g_status_sync
     sync_2ff u_sync (
       .clk (apb_clk),
       .d   (core_status[bit_index]),
@@ -52,6 +55,46 @@
     );
   end
 
+  // Status loop, APB side
+  // The request changes only once the synchronized acknowledge equals it, so
+  // the core's held pair is static whenever it is loaded here. After either
+  // reset the loop waits three cycles for answers still in flight to settle,
+  // and the first round is discarded, because a short core reset can leave an
+  // answer to a request from before it in flight.
+  logic       status_ack_seen;
+  logic       status_clear;
+  logic       status_done;
+  logic       status_primed;
+  logic [1:0] status_settle;
+  logic [1:0] status_pair;
+
+  sync_2ff u_status_ack_sync (
+    .clk (apb_clk),
+    .d   (status_ack),
+    .q   (status_ack_seen)
+  );
+
+  assign status_clear = apb_rst | core_in_reset;
+  assign status_done  = (status_ack_seen == status_req) && (status_settle == 2'd3);
+
+  always_ff @(posedge apb_clk) begin
+    if (status_clear) begin
+      status_req    <= 1'b0;
+      status_primed <= 1'b0;
+      status_settle <= '0;
+      status_pair   <= '0;
+    end else begin
+      if (status_settle != 2'd3)
+        status_settle <= status_settle + 2'd1;
+      if (status_done) begin
+        status_req    <= ~status_req;
+        status_primed <= 1'b1;
+        if (status_primed)
+          status_pair <= status_held;
+      end
+    end
+  end
+
   // A bank counts as seen by the core only outside a core reset, so a release
   // during that reset ends after its minimum time, as CORE_STATUS reads 0 then.
   logic [1:0] bank_seen;
@@ -291,7 +334,7 @@
       else if (status_hit)
         apb_rdata = {31'd0, core_in_reset};
       else if (core_status_hit)
-        apb_rdata = {28'd0, status_sync};
+        apb_rdata = {28'd0, status_sync, status_pair};
       else if (params_hit)
         apb_rdata = 32'(LANES);
     end
diff -ruN a/rtl/eldfell_ce.sv b/rtl/eldfell_ce.sv
--- a/rtl/eldfell_ce.sv
+++ b/rtl/eldfell_ce.sv
@@ -101,6 +101,9 @@
   bank_cfg_t [1:0] bank_cfg;
   logic [1:0]      bank_commit;
   logic [3:0]      core_status;
+  logic            status_req;
+  logic            status_ack;
+  logic [1:0]      status_held;
 
   apb_regs #(
     .LANES (LANES)
@@ -119,7 +122,10 @@
     .apb_slverr    (apb_slverr),
     .bank_cfg      (bank_cfg),
     .bank_commit   (bank_commit),
-    .core_status   (core_status)
+    .core_status   (core_status),
+    .status_req    (status_req),
+    .status_ack    (status_ack),
+    .status_held   (status_held)
   );
 
   // Pass-through
@@ -189,6 +195,9 @@
     .bank_cfg           (bank_cfg),
     .bank_commit        (bank_commit),
     .core_status        (core_status),
+    .status_req         (status_req),
+    .status_ack         (status_ack),
+    .status_held        (status_held),
     .job_accept         (job_accept),
     .pilot_chunk        (pilot_chunk),
     .pilot_bank         (pilot_bank),
diff -ruN a/rtl/seq_ctrl.sv b/rtl/seq_ctrl.sv
--- a/rtl/seq_ctrl.sv
+++ b/rtl/seq_ctrl.sv
@@ -12,6 +12,9 @@
   input  eldfell_pkg::bank_cfg_t [1:0]    bank_cfg,
   input  logic [1:0]                      bank_commit,
   output logic [3:0]                      core_status,
+  input  logic                            status_req,
+  output logic                            status_ack,
+  output logic [1:0]                      status_held,
 
   // job framing
   input  logic                            job_accept,
@@ -131,6 +134,29 @@
     core_status <= {commit_seen, seq_idle & accept_allowed & ~rst, ~seq_idle & ~rst};
   end
 
+  // Status loop, core side
+  // Each request level that arrives is answered once: the held pair takes
+  // BUSY and READY and the acknowledge echoes the level served. A core reset
+  // only pauses the answers. Clearing the acknowledge there would send the APB
+  // side, which learns of a short core reset later, an answer to a request that
+  // it may take before it clears, while the held pair changes under it.
+  logic status_req_seen;
+
+  sync_2ff u_status_req_sync (
+    .clk (clk),
+    .d   (status_req),
+    .q   (status_req_seen)
+  );
+
+  always_ff @(posedge clk) begin
+    if (apb_in_reset) begin
+      status_ack <= 1'b0;
+    end else if (!rst && (status_req_seen != status_ack)) begin
+      status_ack  <= status_req_seen;
+      status_held <= core_status[1:0];
+    end
+  end
+
   // Copy the bank in the cycle of the job's first beat. The bank is static while
   // its synchronized commit level is high, so only then is it copied.
   logic copy_enable;
