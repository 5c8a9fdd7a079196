--- a/rtl/isic.sv
+++ b/rtl/isic.sv
@@ -169,6 +169,7 @@
     .clk(clk),
     .rst(rst),
     .ifc_enable(ifc_enable),
+    .reg_rst_n(reg_rst_n),
     .access_valid(access_valid),
     .access_we(access_we),
     .access_addr(access_addr),
--- a/rtl/isic_reg_port.sv
+++ b/rtl/isic_reg_port.sv
@@ -4,7 +4,9 @@
 // host has been answered never repeats the access. The core side performs one access per rising
 // request and holds its read data until the request falls. It also drives a busy level, from the
 // edge that takes a request to the edge at which its acknowledge falls, and the reg_clk side takes a
-// new request only while the synchronized busy level is low.
+// new request only while the synchronized busy level is low. Where the core reset overlaps a
+// register-port reset, the core side takes no request until the register-port reset has ended, so
+// resets may be released in either order.
 module isic_reg_port (
   // reg_clk domain
   input  logic        reg_clk,
@@ -21,6 +23,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        ifc_enable,
+  input  logic        reg_rst_n,
   output logic        access_valid,
   output logic        access_we,
   output logic [7:0]  access_addr,
@@ -56,6 +59,9 @@
   logic        core_busy;
   logic        busy_synced;
   logic [31:0] rdata_held;
+  logic        reg_rst_n_core;
+  logic        reg_reset_hold;
+  logic        core_open;
 
   // The input registers also hold the access, because they load only while the port is idle.
   always_ff @(posedge reg_clk) begin
@@ -143,6 +149,25 @@
     .q(req_synced)
   );
 
+  // Register-port reset seen from the core
+  isic_sync #(.WIDTH(1)) u_reg_reset_sync (
+    .clk(clk),
+    .d(reg_rst_n),
+    .q(reg_rst_n_core)
+  );
+
+  // The hold is set only while the core reset overlaps a register-port reset, so either reset alone, and both
+  // released in the old order, keep the port's cycle behaviour.
+  always_ff @(posedge clk) begin
+    if (rst & ~reg_rst_n_core) begin
+      reg_reset_hold <= 1'b1;
+    end else if (reg_rst_n_core) begin
+      reg_reset_hold <= 1'b0;
+    end
+  end
+
+  assign core_open = ifc_enable & ~reg_reset_hold;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       core_state <= CORE_IDLE;
@@ -151,7 +176,7 @@
     end else begin
       case (core_state)
         CORE_IDLE: begin
-          if (req_synced & ifc_enable) begin
+          if (req_synced & core_open) begin
             core_state <= CORE_ACCESS;
             core_busy <= 1'b1;
           end
@@ -182,7 +207,7 @@
       access_we <= 1'b0;
       access_addr <= 8'h00;
       access_wdata <= 32'h0;
-    end else if (core_state == CORE_IDLE && req_synced && ifc_enable) begin
+    end else if (core_state == CORE_IDLE && req_synced && core_open) begin
       access_we <= we_held;
       access_addr <= addr_held;
       access_wdata <= wdata_held;
