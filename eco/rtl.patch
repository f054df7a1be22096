diff -ru a/rtl/acm_backend.sv b/rtl/acm_backend.sv
--- a/rtl/acm_backend.sv
+++ b/rtl/acm_backend.sv
@@ -62,6 +62,11 @@
   logic        axi_read_flop_n;
   logic        axi_read_reset_n;
 
+  // Counter write-back
+  logic        counter_request;
+  logic [1:0]  counter_select;
+  logic [15:0] counter_value;
+
   // Symbol input
   logic        sym_valid;
   logic [11:0] sym_i;
@@ -363,6 +368,7 @@
   axi_slave u_axi_slave (
     .axi_clk         (axi_clk),
     .rst_n           (axi_reset_n),
+    .rst_read_n      (axi_read_reset_n),
     .s_axi_awaddr    (s_axi_awaddr),
     .s_axi_awvalid   (s_axi_awvalid),
     .s_axi_awready   (s_axi_awready),
@@ -388,6 +394,9 @@
     .tr_take         (table_read_take),
     .tr_data         (table_read_data),
     .hdr_min         (hdr_min),
+    .counter_request (counter_request),
+    .counter_select  (counter_select),
+    .counter_value   (counter_value),
     .frames_demapped (frames_demapped),
     .frames_aborted  (frames_aborted),
     .header_errors   (header_errors),
@@ -399,6 +408,9 @@
     .clk                  (clk),
     .rst_n                (core_reset_n),
     .rst_read_n           (core_read_reset_n),
+    .counter_request      (counter_request),
+    .counter_select       (counter_select),
+    .counter_value        (counter_value),
     .res_valid            (res_valid),
     .res_kind             (res_kind),
     .res_data             (res_data),
diff -ru a/rtl/axi_slave.sv b/rtl/axi_slave.sv
--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -3,6 +3,7 @@
 module axi_slave (
   input  logic        axi_clk,
   input  logic        rst_n,
+  input  logic        rst_read_n,
 
   // AXI4-Lite
   input  logic [11:0] s_axi_awaddr,
@@ -35,6 +36,11 @@
   // Control register
   output logic [15:0] hdr_min,
 
+  // Counter write-back
+  output logic        counter_request,
+  output logic [1:0]  counter_select,
+  output logic [15:0] counter_value,
+
   // Status readback
   input  logic [15:0] frames_demapped,
   input  logic [15:0] frames_aborted,
@@ -51,16 +57,18 @@
   logic [31:0] write_data;
   logic        table_address;
   logic        control_address;
+  logic        counter_address;
   logic [31:0] read_value;
 
   // Take one transaction at a time, writes first
-  assign idle = ~(write_accept | tw_valid | s_axi_bvalid | s_axi_arready | s_axi_rvalid);
+  assign idle = ~(write_accept | counter_request | tw_valid | s_axi_bvalid | s_axi_arready | s_axi_rvalid);
   assign start_write = idle & s_axi_awvalid & s_axi_wvalid;
   assign start_read = idle & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
 
   // Decode the word address
   assign table_address = (word_address[9:8] == 2'b00);
   assign control_address = (word_address == 10'h100);
+  assign counter_address = (word_address[9:2] == 8'h40) & (word_address[1:0] != 2'd0);
 
   // Handshakes
   always_ff @(posedge axi_clk or negedge rst_n) begin
@@ -73,7 +81,7 @@
     end else begin
       write_accept <= start_write;
       tw_valid <= (write_accept & table_address) | (tw_valid & ~tw_done);
-      s_axi_bvalid <= (write_accept & ~table_address) | (tw_valid & tw_done) | (s_axi_bvalid & ~s_axi_bready);
+      s_axi_bvalid <= (write_accept & ~table_address & ~counter_address) | counter_request | (tw_valid & tw_done) | (s_axi_bvalid & ~s_axi_bready);
       s_axi_arready <= start_read;
       s_axi_rvalid <= s_axi_arready | (s_axi_rvalid & ~s_axi_rready);
     end
@@ -108,6 +116,22 @@
     end
   end
 
+  // Counter write request
+  // The request is set only once the write handshake is complete, and the
+  // response waits one cycle for it, so the clk domain deducts before
+  // s_axi_bvalid rises. It resets from the delayed AXI reset so that clk
+  // never sees it fall between two axi_clk edges.
+  always_ff @(posedge axi_clk or negedge rst_read_n) begin
+    if (!rst_read_n) begin
+      counter_request <= 1'b0;
+    end else begin
+      counter_request <= write_accept & counter_address;
+    end
+  end
+
+  assign counter_select = word_address[1:0];
+  assign counter_value = write_data[15:0];
+
   // Readback mux
   always_comb begin
     read_value = '0;
diff -ru a/rtl/status_registers.sv b/rtl/status_registers.sv
--- a/rtl/status_registers.sv
+++ b/rtl/status_registers.sv
@@ -5,6 +5,11 @@
   input  logic        rst_n,
   input  logic        rst_read_n,
 
+  // Counter write-back from axi_clk
+  input  logic        counter_request,
+  input  logic [1:0]  counter_select,
+  input  logic [15:0] counter_value,
+
   // Result bus
   input  logic        res_valid,
   input  logic [1:0]  res_kind,
@@ -29,6 +34,32 @@
   logic report;
   logic abort;
   logic factor;
+  logic counter_taken;
+  logic deduct;
+  logic [15:0] value_less_one;
+  logic        demapped_event;
+  logic        errors_event;
+  logic        demapped_deduct;
+  logic        aborted_deduct;
+  logic        errors_deduct;
+  logic [15:0] demapped_operand;
+  logic [15:0] aborted_operand;
+  logic [15:0] errors_operand;
+
+  // Add two words and a carry, the upper byte by carry select
+  // A carry that ripples through all 16 bits takes about 11 ns at the slow
+  // corner with the strip's wires, which the deduction's paths cannot
+  // afford. Each byte is added alone, and the lower byte's carry picks one
+  // of two sums of the upper byte.
+  function automatic logic [15:0] select_add(input logic [15:0] left, input logic [15:0] right, input logic carry);
+    logic [8:0] lower;
+    logic [7:0] upper_without_carry;
+    logic [7:0] upper_with_carry;
+    lower = {1'b0, left[7:0]} + {1'b0, right[7:0]} + {8'd0, carry};
+    upper_without_carry = left[15:8] + right[15:8];
+    upper_with_carry = left[15:8] + right[15:8] + 8'd1;
+    select_add = {lower[8] ? upper_with_carry : upper_without_carry, lower[7:0]};
+  endfunction
 
   // Decode the result kind
   assign report = res_valid & (res_kind == 2'd0);
@@ -54,22 +85,45 @@
     end
   end
 
+  // Take each counter request once
+  // The request is high for two clk cycles. counter_taken resets high so
+  // that a request still high when the core reset ends is ignored.
+  always_ff @(posedge clk or negedge rst_read_n) begin
+    if (!rst_read_n) begin
+      counter_taken <= 1'b1;
+    end else begin
+      counter_taken <= counter_request;
+    end
+  end
+
+  assign deduct = counter_request & ~counter_taken;
+
+  // Operands of the counter adders
+  // A deduction adds the complement of the written value with a carry in,
+  // and an event in the same cycle takes one off the value first. The
+  // written value is held from the write's first cycle, so its decrement
+  // settles long before the deduction.
+  assign value_less_one = select_add(counter_value, 16'hFFFF, 1'b0);
+  assign demapped_event = report & ~res_data[31];
+  assign errors_event = report & res_data[31];
+  assign demapped_deduct = deduct & (counter_select == 2'd1);
+  assign aborted_deduct = deduct & (counter_select == 2'd2);
+  assign errors_deduct = deduct & (counter_select == 2'd3);
+  assign demapped_operand = demapped_deduct ? ~(demapped_event ? value_less_one : counter_value) : 16'd0;
+  assign aborted_operand = aborted_deduct ? ~(abort ? value_less_one : counter_value) : 16'd0;
+  assign errors_operand = errors_deduct ? ~(errors_event ? value_less_one : counter_value) : 16'd0;
+
   // Frame counters
+  // An event in the cycle of a deduction is added in that same cycle.
   always_ff @(posedge clk or negedge rst_read_n) begin
     if (!rst_read_n) begin
       frames_demapped <= '0;
       frames_aborted <= '0;
       header_errors <= '0;
     end else begin
-      if (report & ~res_data[31]) begin
-        frames_demapped <= frames_demapped + 16'd1;
-      end
-      if (report & res_data[31]) begin
-        header_errors <= header_errors + 16'd1;
-      end
-      if (abort) begin
-        frames_aborted <= frames_aborted + 16'd1;
-      end
+      frames_demapped <= select_add(frames_demapped, demapped_operand, demapped_deduct | demapped_event);
+      header_errors <= select_add(header_errors, errors_operand, errors_deduct | errors_event);
+      frames_aborted <= select_add(frames_aborted, aborted_operand, aborted_deduct | abort);
     end
   end
 
