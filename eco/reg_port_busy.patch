diff -ruN a/rtl/isic_reg_port.sv b/rtl/isic_reg_port.sv
--- a/rtl/isic_reg_port.sv
+++ b/rtl/isic_reg_port.sv
@@ -2,7 +2,9 @@
 // The reg_clk side holds address, write data and we while its request to the core is high, and
 // drops that request as soon as the core's acknowledge arrives, so that a core reset after the
 // host has been answered never repeats the access. The core side performs one access per rising
-// request and holds its read data until the request falls.
+// request and holds its read data until the request falls. It also drives a busy level, from the
+// edge that takes a request to the edge at which its acknowledge falls, and the reg_clk side takes a
+// new request only while the synchronized busy level is low.
 module isic_reg_port (
   // reg_clk domain
   input  logic        reg_clk,
@@ -51,6 +53,8 @@
   logic        ack_synced;
   logic        req_synced;
   logic        ack_to_host;
+  logic        core_busy;
+  logic        busy_synced;
   logic [31:0] rdata_held;
 
   // The input registers also hold the access, because they load only while the port is idle.
@@ -80,6 +84,12 @@
     .q(ack_synced)
   );
 
+  isic_sync #(.WIDTH(1)) u_busy_sync (
+    .clk(reg_clk),
+    .d(core_busy),
+    .q(busy_synced)
+  );
+
   // host side
   always_ff @(posedge reg_clk) begin
     if (reg_rst) begin
@@ -88,8 +98,10 @@
       ack_flop <= 1'b0;
     end else begin
       case (host_state)
+        // The acknowledge is never high without the busy level and falls at the same clk edge, so after a
+        // reset of this side an access still in flight in the core holds the next request back.
         HOST_IDLE: begin
-          if (req_in & reg_ifc_enable & ~ack_synced) begin
+          if (req_in & reg_ifc_enable & ~busy_synced) begin
             host_state <= HOST_WAIT_ACK;
             req_to_core <= 1'b1;
           end
@@ -135,11 +147,13 @@
     if (rst) begin
       core_state <= CORE_IDLE;
       ack_to_host <= 1'b0;
+      core_busy <= 1'b0;
     end else begin
       case (core_state)
         CORE_IDLE: begin
           if (req_synced & ifc_enable) begin
             core_state <= CORE_ACCESS;
+            core_busy <= 1'b1;
           end
         end
         CORE_ACCESS: begin
@@ -152,6 +166,7 @@
           if (~req_synced) begin
             core_state <= CORE_IDLE;
             ack_to_host <= 1'b0;
+            core_busy <= 1'b0;
           end
         end
         default: begin
