--- a/rtl/mdc_regs.sv
+++ b/rtl/mdc_regs.sv
@@ -36,8 +36,9 @@
   localparam logic [7:0] ADDRESS_STALL_BANKS     = 8'h07;
   localparam logic [7:0] ADDRESS_BAD_HANDLE      = 8'h08;
   localparam logic [7:0] ADDRESS_DOUBLE_FREE     = 8'h09;
+  localparam logic [7:0] ADDRESS_PEAK_OCCUPANCY  = 8'h0A;
 
-  localparam logic [31:0] IDENTIFIER = {16'h4D44, 8'h01, 8'(BANKS)};
+  localparam logic [31:0] IDENTIFIER = {16'h4D44, 8'h02, 8'(BANKS)};
 
   // usable capacity with every bank enabled
   localparam logic [11:0] THRESHOLD_RESET = 12'((BANKS - 5) * 251);
@@ -54,6 +55,12 @@
   logic bank_disable_enable;
   logic bank_disable_clock;
 
+  logic        peak_write;
+  logic [11:0] occupancy_seen;
+  logic [11:0] peak;
+  logic        peak_enable;
+  logic        peak_clock;
+
   logic [COUNTERS-1:0] counter_event;
   logic [COUNTERS-1:0] counter_clear;
   logic [COUNTERS-1:0] counter_enable;
@@ -65,6 +72,7 @@
   assign threshold_write = write_access & (access_address == ADDRESS_THRESHOLD);
   assign bank_disable_write = write_access & (access_address == ADDRESS_BANK_DISABLE);
   assign control_write = write_access & (access_address == ADDRESS_CONTROL);
+  assign peak_write = write_access & (access_address == ADDRESS_PEAK_OCCUPANCY);
 
   // load THRESHOLD
   assign threshold_enable = !rst_n | threshold_write;
@@ -138,6 +146,34 @@
     assign counter_value[i] = count;
   end
 
+  // follow the peak occupancy
+  // The compare reads a registered copy of the occupancy, so that the admission path
+  // from the occupancy register gains one flip-flop load and no logic.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      occupancy_seen <= '0;
+    end else begin
+      occupancy_seen <= occupancy;
+    end
+  end
+
+  assign peak_enable = !rst_n | peak_write | (occupancy_seen > peak);
+
+  mdc_clock_gate u_peak_gate (
+    .clk         (clk),
+    .enable      (peak_enable),
+    .test_enable (scan_en),
+    .gated_clk   (peak_clock)
+  );
+
+  always_ff @(posedge peak_clock) begin
+    if (!rst_n) begin
+      peak <= '0;
+    end else begin
+      peak <= occupancy_seen;
+    end
+  end
+
   // select read data and result
   always_comb begin
     access_read_data = '0;
@@ -179,6 +215,9 @@
       ADDRESS_DOUBLE_FREE: begin
         access_read_data = counter_value[3];
       end
+      ADDRESS_PEAK_OCCUPANCY: begin
+        access_read_data[11:0] = peak;
+      end
       default: begin
         access_ok = 1'b0;
       end
