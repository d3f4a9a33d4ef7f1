deliberate test bug: a bank's release ends on a per-bit synchronized BANKb_SEEN level from core_status, as in release 1.1, instead of on the loaded word

--- a/eco/status_loop.patch
+++ b/eco/status_loop.patch
@@ -1,31 +1,25 @@
 diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
 --- a/rtl/apb_regs.sv
 +++ b/rtl/apb_regs.sv
-@@ -17,7 +17,10 @@
+@@ -17,7 +17,11 @@
    output logic                         apb_slverr,
    output eldfell_pkg::bank_cfg_t [1:0] bank_cfg,
    output logic [1:0]                   bank_commit,
 -  input  logic [3:0]                   core_status
 +  input  logic                         status_toggle,
 +  input  logic [3:0]                   status_held,
++  input  logic [1:0]                   status_seen,
 +  output logic                         status_taken,
 +  output logic                         status_refresh
  );
  
    localparam int RELEASE_CYCLES = 6;
-@@ -41,21 +44,47 @@
+@@ -41,21 +45,57 @@
    localparam logic [31:0] CTRL_COMMIT  = 32'd1;
    localparam logic [31:0] CTRL_RELEASE = 32'd2;
  
 -  // core status levels
 -  logic [3:0] status_sync;
--
--  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_status_sync
--    sync_2ff u_sync (
--      .clk (apb_clk),
--      .d   (core_status[bit_index]),
--      .q   (status_sync[bit_index])
--    );
 +  // Status loop, APB side
 +  // The core sends its CORE_STATUS word by inverting its toggle and holds the
 +  // word until the toggle level taken here has crossed back, so the held word
@@ -60,20 +54,34 @@
 +      status_refresh <= 1'b0;
 +    else if (status_cleared && !status_clear)
 +      status_refresh <= ~status_refresh;
-   end
++  end
  
--  // A bank counts as seen by the core only outside a core reset, so a release
--  // during that reset ends after its minimum time, as CORE_STATUS reads 0 then.
+-  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_status_sync
 +  // A bank counts as seen by the core until a word loaded from the core shows
 +  // it free, and never during a core reset, so a release during that reset
 +  // ends after its minimum time, as CORE_STATUS reads 0 then.
-   logic [1:0] bank_seen;
++  logic [1:0] bank_seen;
++  logic [1:0] seen_sync;
++
++  for (genvar bank = 0; bank < 2; bank++) begin : g_seen_sync
+     sync_2ff u_sync (
+       .clk (apb_clk),
+-      .d   (core_status[bit_index]),
+-      .q   (status_sync[bit_index])
++      .d   (status_seen[bank]),
++      .q   (seen_sync[bank])
+     );
+   end
+ 
+-  // A bank counts as seen by the core only outside a core reset, so a release
+-  // during that reset ends after its minimum time, as CORE_STATUS reads 0 then.
+-  logic [1:0] bank_seen;
 -  assign bank_seen = status_sync[3:2] & {2{~core_in_reset}};
-+  assign bank_seen = (status_word[3:2] | {2{~status_loaded}}) & {2{~core_in_reset}};
++  assign bank_seen = seen_sync & {2{~core_in_reset}};
  
    // address decode
    logic [9:0] word;
-@@ -291,7 +320,7 @@
+@@ -291,7 +331,7 @@
        else if (status_hit)
          apb_rdata = {31'd0, core_in_reset};
        else if (core_status_hit)
@@ -85,37 +93,40 @@
 diff -ruN a/rtl/eldfell_ce.sv b/rtl/eldfell_ce.sv
 --- a/rtl/eldfell_ce.sv
 +++ b/rtl/eldfell_ce.sv
-@@ -100,7 +100,10 @@
+@@ -100,7 +100,11 @@
    // APB registers
    bank_cfg_t [1:0] bank_cfg;
    logic [1:0]      bank_commit;
 -  logic [3:0]      core_status;
 +  logic            status_toggle;
 +  logic [3:0]      status_held;
++  logic [1:0]      status_seen;
 +  logic            status_taken;
 +  logic            status_refresh;
  
    apb_regs #(
      .LANES (LANES)
-@@ -119,7 +122,10 @@
+@@ -119,7 +123,11 @@
      .apb_slverr    (apb_slverr),
      .bank_cfg      (bank_cfg),
      .bank_commit   (bank_commit),
 -    .core_status   (core_status)
 +    .status_toggle  (status_toggle),
 +    .status_held    (status_held),
++    .status_seen    (status_seen),
 +    .status_taken   (status_taken),
 +    .status_refresh (status_refresh)
    );
  
    // Pass-through
-@@ -188,7 +194,10 @@
+@@ -188,7 +196,11 @@
      .apb_in_reset       (apb_in_reset),
      .bank_cfg           (bank_cfg),
      .bank_commit        (bank_commit),
 -    .core_status        (core_status),
 +    .status_toggle      (status_toggle),
 +    .status_held        (status_held),
++    .status_seen        (status_seen),
 +    .status_taken       (status_taken),
 +    .status_refresh     (status_refresh),
      .job_accept         (job_accept),
@@ -124,19 +135,20 @@
 diff -ruN a/rtl/seq_ctrl.sv b/rtl/seq_ctrl.sv
 --- a/rtl/seq_ctrl.sv
 +++ b/rtl/seq_ctrl.sv
-@@ -11,7 +11,10 @@
+@@ -11,7 +11,11 @@
    // banks from the APB domain
    input  eldfell_pkg::bank_cfg_t [1:0]    bank_cfg,
    input  logic [1:0]                      bank_commit,
 -  output logic [3:0]                      core_status,
 +  output logic                            status_toggle,
 +  output logic [3:0]                      status_held,
++  output logic [1:0]                      status_seen,
 +  input  logic                            status_taken,
 +  input  logic                            status_refresh,
  
    // job framing
    input  logic                            job_accept,
-@@ -127,8 +130,51 @@
+@@ -127,8 +131,53 @@
  
    assign seq_idle = (state == IDLE);
  
@@ -145,12 +157,13 @@
 +  logic [3:0] core_status;
 +  logic [1:0] commit_seen_late;
 +
-   always_ff @(posedge clk) begin
--    core_status <= {commit_seen, seq_idle & accept_allowed & ~rst, ~seq_idle & ~rst};
++  always_ff @(posedge clk) begin
 +    commit_seen_late <= commit_seen;
 +    core_status      <= {commit_seen_late, seq_idle & accept_allowed & ~rst, ~seq_idle & ~rst};
 +  end
 +
++  assign status_seen = core_status[3:2];
++
 +  // Status loop, core side
 +  // A send holds the word and inverts the toggle. One send is in flight until
 +  // the APB side's taken level equals the toggle; the next goes when the word
@@ -176,7 +189,8 @@
 +  assign status_send = (status_taken_seen == status_toggle) &&
 +                       ((core_status != status_held) || (status_refresh_seen != status_refreshed));
 +
-+  always_ff @(posedge clk) begin
+   always_ff @(posedge clk) begin
+-    core_status <= {commit_seen, seq_idle & accept_allowed & ~rst, ~seq_idle & ~rst};
 +    if (apb_in_reset) begin
 +      status_toggle    <= 1'b0;
 +      status_held      <= '0;
