diff --git a/rtl/port/athi_port.sv b/rtl/port/athi_port.sv
index c51e34f..f858deb 100644
--- a/rtl/port/athi_port.sv
+++ b/rtl/port/athi_port.sv
@@ -312,6 +312,7 @@ module athi_port #(
   logic [2:0]   credit_load_pool;
   logic [7:0]   credit_load_count;
   logic         link_up;
+  logic         load_cancel;
 
   xbar_if u_xbar_if (
     .core_clk            (core_clk),
@@ -351,6 +352,7 @@ module athi_port #(
     .xbar_credit_pool    (xbar_credit_pool),
     .xbar_credit_count   (xbar_credit_count),
     .link_up             (link_up),
+    .load_cancel         (load_cancel),
     .xbar_link_up        (xbar_link_up)
   );
 
@@ -411,6 +413,7 @@ module athi_port #(
     .stage_flit        (stage_flit),
     .stage_pop         (stage_pop),
     .credit_load_valid (credit_load_valid),
+    .load_cancel       (load_cancel),
     .credit_load_pool  (credit_load_pool),
     .credit_load_count (credit_load_count),
     .retry_wr_en       (retry_wr_en),
diff --git a/rtl/port/tx_link.sv b/rtl/port/tx_link.sv
index bed2647..7b90289 100644
--- a/rtl/port/tx_link.sv
+++ b/rtl/port/tx_link.sv
@@ -24,6 +24,7 @@ module tx_link (
   input  logic [127:0] stage_flit,
   output logic         stage_pop,
   output logic         credit_load_valid,
+  output logic         load_cancel,
   output logic [2:0]   credit_load_pool,
   output logic [7:0]   credit_load_count,
   output logic         retry_wr_en,
@@ -150,6 +151,22 @@ module tx_link (
 
   assign credit_load_valid = loading;
   assign link_up           = in_up && !loading && up_wait == 5'd0;
+
+  // The top clears its load mark only when link_up falls, so a link-down before link_up rose ends with a
+  // one-cycle pulse of the crossbar's link_up once the last load is out.
+  logic load_open;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      load_open <= 1'b0;
+    end else if (enter_acking) begin
+      load_open <= 1'b1;
+    end else if (link_up || load_cancel) begin
+      load_open <= 1'b0;
+    end
+  end
+
+  assign load_cancel = load_open && in_down && !loading;
   assign credit_load_pool  = load_pool;
   assign credit_load_count = far_sizes[8*load_pool +: 8];
 
diff --git a/rtl/port/xbar_if.sv b/rtl/port/xbar_if.sv
index d000ad2..f949dcf 100644
--- a/rtl/port/xbar_if.sv
+++ b/rtl/port/xbar_if.sv
@@ -36,6 +36,7 @@ module xbar_if (
   output logic [2:0]   xbar_credit_pool,
   output logic [7:0]   xbar_credit_count,
   input  logic         link_up,
+  input  logic         load_cancel,
   output logic         xbar_link_up
 );
 
@@ -201,7 +202,7 @@ module xbar_if (
       xbar_staging_free <= stage_freed;
       xbar_credit_valid <= credit_load_valid || rx_credit_valid;
       xbar_credit_load <= credit_load_valid;
-      xbar_link_up <= link_up;
+      xbar_link_up <= link_up || load_cancel;
       if (credit_load_valid) begin
         xbar_credit_pool <= credit_load_pool;
         xbar_credit_count <= credit_load_count;
diff --git a/rtl/top/reg_port.sv b/rtl/top/reg_port.sv
index fc5f1c5..c131c2e 100644
--- a/rtl/top/reg_port.sv
+++ b/rtl/top/reg_port.sv
@@ -48,9 +48,15 @@ module reg_port (
 
   // request towards core_clk
   // The request rises only after the acknowledge of the last access has
-  // fallen, which also covers an access abandoned by a reg_clk reset.
-  always_ff @(posedge reg_clk) begin
-    if (!reg_rst_n) begin
+  // fallen, which also covers an access abandoned by a reg_clk reset. The
+  // core reset clears it at once, so that the core side, which leaves a
+  // short reset before a synchronous clear would reach it, never repeats an
+  // access acknowledged before the reset.
+  always_ff @(posedge reg_clk or negedge reg_core_rst_n) begin
+    if (!reg_core_rst_n) begin
+      request_in <= 1'b0;
+      request <= 1'b0;
+    end else if (!reg_rst_n) begin
       request_in <= 1'b0;
       request <= 1'b0;
     end else begin
@@ -73,6 +79,8 @@ module reg_port (
     .q   (ack_seen)
   );
 
+  // the acknowledge is cleared at an edge, and the request at once
+  /* verilator lint_off SYNCASYNCNET */
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n || !reg_core_rst_n) begin
       ack <= 1'b0;
@@ -85,6 +93,8 @@ module reg_port (
     end
   end
 
+  /* verilator lint_on SYNCASYNCNET */
+
   assign reg_ack = ack && reg_rst_n && reg_core_rst_n;
 
   // local reset copy
