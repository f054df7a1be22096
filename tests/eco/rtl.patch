--- a/rtl/axi_slave.sv
+++ b/rtl/axi_slave.sv
@@ -51,6 +51,8 @@
 
   logic        write_accept;
   logic        idle;
+  logic        write_waiting;
+  logic        read_turn;
   logic        start_write;
   logic        start_read;
   logic [9:0]  word_address;
@@ -60,10 +62,11 @@
   logic        counter_address;
   logic [31:0] read_value;
 
-  // Take one transaction at a time, writes first
+  // Take one transaction at a time, reads and writes in turn
   assign idle = ~(write_accept | counter_request | tw_valid | s_axi_bvalid | s_axi_arready | s_axi_rvalid);
-  assign start_write = idle & s_axi_awvalid & s_axi_wvalid;
-  assign start_read = idle & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
+  assign write_waiting = s_axi_awvalid & s_axi_wvalid;
+  assign start_write = idle & write_waiting & ~(s_axi_arvalid & read_turn);
+  assign start_read = idle & s_axi_arvalid & (read_turn | ~write_waiting);
 
   // Decode the word address
   assign table_address = (word_address[9:8] == 2'b00);
@@ -87,6 +90,19 @@
     end
   end
 
+  // Give a waiting read the next turn after each write
+  // With writes first alone, a master that keeps a write waiting holds
+  // every read off.
+  always_ff @(posedge axi_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_turn <= 1'b0;
+    end else if (start_write) begin
+      read_turn <= 1'b1;
+    end else if (start_read) begin
+      read_turn <= 1'b0;
+    end
+  end
+
   assign s_axi_awready = write_accept;
   assign s_axi_wready = write_accept;
   assign s_axi_bresp = 2'b00;
