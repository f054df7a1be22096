--- a/rtl/acm_backend.sv
+++ b/rtl/acm_backend.sv
@@ -316,7 +316,6 @@ module acm_backend (
   frame_control u_frame_control (
     .clk          (clk),
     .rst_n        (core_reset_n),
-    .rst_read_n   (core_read_reset_n),
     .sym_valid    (sym_valid),
     .sym_index    (sym_index),
     .sym_tag      (sym_tag),
--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -108,10 +108,8 @@ module axi_slave (
   assign tr_take = s_axi_arready & table_address;
 
   // Control register
-  // The header decoder reads it on clk, so it resets from the delayed AXI
-  // reset and changes only on an axi_clk edge.
-  always_ff @(posedge axi_clk or negedge rst_read_n) begin
-    if (!rst_read_n) begin
+  always_ff @(posedge axi_clk or negedge rst_n) begin
+    if (!rst_n) begin
       hdr_min <= 16'h0400;
     end else if (write_accept & control_address) begin
       hdr_min <= write_data[15:0];
--- a/rtl/frame_control.sv
+++ b/rtl/frame_control.sv
@@ -3,7 +3,6 @@
 module frame_control (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        rst_read_n,
 
   // Symbol input
   input  logic        sym_valid,
@@ -71,12 +70,10 @@ module frame_control (
   logic        result_next;
 
   // Fetch the entry in two beats after symbol 320
-  // The ring table reads both flags on axi_clk, so they reset from the
-  // delayed core reset and clear on a clk edge.
   assign capture_start = sym_valid & (sym_index == 11'd320);
 
-  always_ff @(posedge clk or negedge rst_read_n) begin
-    if (!rst_read_n) begin
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       fetch_hold <= 1'b0;
       fetch_word <= 1'b0;
     end else begin
