--- a/rtl/mrc_regs.sv
+++ b/rtl/mrc_regs.sv
@@ -29,6 +29,7 @@
 );
 
   localparam logic [15:0] VERSION = 16'h0001;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   // Word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
@@ -42,6 +43,11 @@
   localparam logic [9:0] ADDR_COUNTER = 10'h020;
 
   logic accept;
+  logic writable;
+  logic mapped;
+  logic error_request;
+  logic error_first;
+  logic error_second;
   logic write_phase;
   logic [9:0] write_address;
 
@@ -109,9 +115,6 @@
   logic [31:0] read_value;
   logic unused;
 
-  assign ahb_hreadyout = 1'b1;
-  assign ahb_hresp = 1'b0;
-
   // Tie off what a word-only slave ignores
   assign unused = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:16], snap_acknowledge_sync};
 
@@ -128,6 +131,49 @@
     end
   end
 
+  // Find the offsets that the map lists
+  always_comb begin
+    case (ahb_haddr[11:2])
+      ADDR_CONTROL, ADDR_STATUS, ADDR_FRAME_ROWS, ADDR_PIXEL_SCALE: writable = 1'b1;
+      default: writable = 1'b0;
+    endcase
+    for (int i = 0; i < 4; i++) begin
+      if (ahb_haddr[11:2] == ADDR_RULE_WIDTH + 10'(i) || ahb_haddr[11:2] == ADDR_RULE_SPACE + 10'(i)) begin
+        writable = 1'b1;
+      end
+    end
+
+    mapped = writable || (ahb_haddr[11:2] == ADDR_ID);
+    for (int i = 0; i < 4; i++) begin
+      if (ahb_haddr[11:2] == ADDR_THRESHOLD + 10'(i)) begin
+        mapped = 1'b1;
+      end
+    end
+    for (int i = 0; i < 7; i++) begin
+      if (ahb_haddr[11:2] == ADDR_COUNTER + 10'(i)) begin
+        mapped = 1'b1;
+      end
+    end
+  end
+
+  // Answer unmapped offsets and writes to read-only registers with ERROR
+  // The response takes two cycles, and the data-phase decode below already ignores
+  // such a write, so no register changes.
+  assign error_request = accept && (ahb_hwrite ? !writable : !mapped);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      error_first <= 1'b0;
+      error_second <= 1'b0;
+    end else begin
+      error_first <= error_request;
+      error_second <= error_first;
+    end
+  end
+
+  assign ahb_hreadyout = !error_first;
+  assign ahb_hresp = error_first || error_second;
+
   // Decode the data phase
   assign write_control = write_phase && (write_address == ADDR_CONTROL);
   assign write_status = write_phase && (write_address == ADDR_STATUS);
@@ -399,7 +445,7 @@
   always_comb begin
     read_value = 32'd0;
     case (ahb_haddr[11:2])
-      ADDR_ID: read_value = {VERSION, 8'd0, 8'(LANES)};
+      ADDR_ID: read_value = {VERSION, METAL_REVISION, 8'(LANES)};
       ADDR_CONTROL: read_value = control_value;
       ADDR_STATUS: read_value = status_value;
       ADDR_FRAME_ROWS: read_value = {19'd0, frame_rows_next};
